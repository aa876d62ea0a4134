Core microarchitecture
======================

The core takes indices from the head of the index queue and turns them
into batches for the shader cores and assembled triangles for setup. It
is built from the units below, each in a module of its own. Every unit
runs on ``clk`` and is reset synchronously by ``core_rst_n``, the output
of the core reset synchronizer. The five handshake outputs
(``ret_ready``, ``disp_valid``, ``setup_valid``, ``axi_arvalid`` and
``axi_rready``) are gated low by ``core_rst_n`` too, through the name
``port_rst_n``, so they release on the same ``clk`` edge as the core and no
port opens while the logic behind it is in reset. A synchronizer of their
own could resolve a release a cycle earlier, and a second copy of the core
synchronizer's second stage would give its first stage a second load.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - State
   * - tag
     - ``tag``, ``tag_bank``
     - ``TAG_SLOTS + 1`` banks of 16 entries, each a 32-bit index and a
       valid bit, and the valid bits of the open batch, held once for
       whichever bank is open. The index of every entry is written
       through its own clock gate. Each bank keeps its own copy of the
       replay register and two copies of the replay select.
   * - batch builder
     - ``batch_builder``
     - Open bank, triangle count, batch number, region check, next ring
       slot, ring slot of each bank, lookup position, the current triangle's
       indices and handles, replay register, the registered lookup of
       the decision stage, and the handle and row of the encode stage.
   * - dispatch
     - ``dispatch``
     - Queue of eight built batches with new vertices, the beat
       counter, the bank and index group that the next index beat
       reads, a two-beat output queue that drives the dispatch port,
       and the number of batches that each shader core holds.
   * - return path
     - ``return_path``
     - The port register and the write register, each holding one
       return beat with its handle, and the registered ``ret_ready``.
   * - commit
     - ``commit``
     - Record of each batch in flight by primitive region, commit and
       retire pointers, and for each ring slot a busy bit, a dispatched
       bit, the vertex count, a returned bit for each entry and beat,
       a count of written beats and a complete bit.
   * - primitive store
     - ``primitive_store``
     - Two-row write buffer in front of ``fakeram7_256x32``.
   * - vertex store
     - ``vertex_store``
     - Eight ``fakeram_256x128`` macros with a shared row address, and
       the registers that drive every macro control pin.
   * - assembly
     - ``assembly``
     - Read pointer into the committed batches, a queue of six vertex
       reads, the position of the read at the macros and of the read
       coming out of them, and the output register of the setup port,
       loaded through 16 clock gates.

Batch numbers, primitive regions and ring slots all advance in FIFO
order. A batch uses region ``batch number mod 8``, so the commit and
retire pointers count batches and their low three bits give the region.

Lookup pipeline
---------------

The builder looks up one index a cycle in four stages. The lookup stage
holds the only loop, because the compare result of one index sets the
valid bits and the count of new vertices that the next index sees. Every
other decision on a lookup is taken in the next cycle from its registered
result, while the lookup stage already compares the following index.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - L (lookup)
     - The operand is the queue head, or the replay register while a
       replay is active. Each half of each bank chooses between the two
       with its own copy of the registered replay select and compares
       the operand with its eight entries. The open bank's next free
       entry is written with the operand in every cycle in which a
       lookup takes place, unless the batch has 16 new vertices. A miss
       inserts when the insert is allowed, and the insert sets the open
       batch's next valid bit. The hit vector, the hit and the state
       that allowed the insert are registered.
   * - D (decide)
     - The outcome below is decided from the registered hit. A recorded
       lookup advances the triangle, closes the batch at its 32nd
       triangle or at a draw end, and at the batch's first miss gives
       the open bank the next ring slot. The handle is encoded from the
       registered hit vector and the ring slot of the bank that hit, or
       taken from the slot and entry of the insert. A stall, a full
       close and some closes redirect the lookup stage.
   * - E (encode)
     - Handles of vertices 0 and 1 are kept. At vertex 2 the primitive
       row (three handles, draw end and tile end) is formed and enters
       the write buffer at the end of the cycle. ``count_hit`` or
       ``count_miss`` pulses here.
   * - W (write)
     - The row is written to the primitive store, unless assembly reads
       the store in this cycle. It then waits in the buffer for the
       next free cycle.

An insert is allowed when a lookup takes place, the decision stage does
not redirect, the batch has fewer than 16 new vertices, and the batch
has a ring slot already or the next ring slot is free. All of these come
from registers and from the decision stage, so the insert is one gate
after the miss. Each bank ORs its own 16 hits, and the miss is the NOR of
the bank results.

The open batch's valid bits are kept once, beside the miss, and not in
the open bank. The open bank compares with them, and they are copied
into the bank when it joins the window. They fill from entry 0, so they
also give the count of new vertices and the next free entry (the first
clear bit), and an insert loads only these 16 flops. The entries take
their data from a copy of the operand mux of their own, which keeps the
data pins off the compare nets.

The handle of a lookup never depends on the open bank or count of a
later cycle, so a draw that ends on a new vertex gets the handle of the
entry it was given, even though its batch has closed.

Redirects
~~~~~~~~~

When the decision on one index changes what the next lookup must see,
the decision stage redirects. The lookup made in that cycle is dropped.
It neither pops the queue nor inserts, and its data write lands in a
free entry. The lookup stage then starts again from the index that the
decision names.

.. list-table::
   :header-rows: 1

   * - Decision
     - Next index looked up
   * - slot stall
     - The stalled index, again
   * - full close
     - The first index of the unfinished triangle
   * - close of a batch with new vertices, which rotates the ring
     - The next index from the queue, in the new batch
   * - close at a draw end, which clears every valid bit
     - The next index from the queue, in the new batch
   * - close whose lookup saw seven closed batches in flight
     - The next index from the queue, once the new batch has a region

A close of hits alone at the 32nd triangle, with no draw end, does not
redirect. The banks, the count and the next ring slot stay as they are,
so the lookup made meanwhile stands as the first of the new batch, and a
stream of hits keeps one lookup a cycle across batches. Each redirect
costs one lookup cycle, and a stalled index is looked up every second
cycle, because each repeat is decided a cycle after it is made.

The builder keeps the current triangle's three indices and counts how
many of them it has taken from the queue. A replay looks up the held
indices from the redirect position and then goes back to the queue. The
replay register is loaded a cycle ahead with the held index at the next
lookup position, and each bank has a copy of it. The operand select in
each half bank is then a 2:1 mux between two registers, and the long
wires of the lookup end at flops.

Outcome of a lookup
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Condition
     - Outcome
   * - hit
     - Some valid entry matches.
     - The handle of that entry is recorded.
   * - insert
     - No entry matches and the batch has fewer than 16 new vertices.
     - The written entry becomes valid and its handle is recorded. At
       the batch's first miss the open bank takes the next ring slot.
   * - slot stall
     - No entry matches, the batch has no new vertex yet, and the next
       ring slot is busy.
     - Nothing is recorded. The index is looked up again from the
       replay register until the slot is free.
   * - full close
     - No entry matches and the batch already has 16 new vertices.
     - Nothing is recorded or counted. The batch closes, and the
       unfinished triangle is replayed from its first index.

An index is popped from the queue when its lookup is not dropped. A
lookup that records a handle for vertex 2 completes a triangle. The
batch closes after that lookup when the triangle is the batch's 32nd or
the index carries draw end. A replay of at most three indices can never
fill a new batch, so a full close never happens during a replay.

Closing a batch
~~~~~~~~~~~~~~~

A batch closes in the decision stage of its last lookup. The batch
number advances, and the record of the closed batch (slot, vertex count,
triangle count, bank, draw and the slot that it releases) is registered.
In the next cycle commit stores it under its region and, if the batch has
new vertices, dispatch queues it.

A batch with new vertices rotates the bank ring. The open bank joins the
window with a copy of the open batch's valid bits, and the oldest window
bank becomes the open bank with those bits cleared and no ring slot. The
bank that leaves the window releases its slot against the closing batch.
If that bank's own batch has not sent its last dispatch beat, the
rotation waits, and no lookup takes place until it is done. A batch with
no new vertex leaves the ring as it is.

At a draw end every valid bit of every bank is cleared, in the decision
stage of the draw's last index once it is recorded.

Lookup stalls
~~~~~~~~~~~~~

A lookup takes place in a cycle only when all of these hold:

- an operand is present, from the replay register or the queue,
- no rotation is waiting for a dispatch, and
- fewer than eight closed batches are in flight, so the open batch has
  a primitive region of its own.

The third condition is registered. It takes the close of the same cycle
into account and sees a retirement a cycle late, which can hold a lookup
back by one cycle at the limit. A close whose lookup saw seven closed
batches in flight redirects, so the first lookup of the next batch waits
for this check too. The slot stall of the table above is the only stall
that depends on the compare result.

Ring slots and regions
----------------------

Commit keeps a busy bit for each of the 16 ring slots. The builder takes
slots in FIFO order at a batch's first miss and stalls there while the
next slot is busy. Taking a slot clears its returned bits, its beat
count, its complete bit and its dispatched bit. Commit registers the
allocation and applies it a cycle later, which keeps the lookup out of
the slot state. This is safe because a slot is taken again only 16
allocations later, and a batch's close reaches commit at least a cycle
after its allocation. The slot's vertex count is written when its batch
closes. When a bank leaves the window its slot is written
into the record of the closing batch, and the busy bit is cleared when
that batch retires. Slots free in the order they were taken.

A batch uses a primitive region from its first lookup to its retirement.
Region ``r`` holds rows ``32r`` to ``32r + 31``, one per triangle in
build order.

Dispatch
--------

Dispatch sends the queued batches in build order, one header beat and
then ``ceil(count / 4)`` index beats. Beats are formatted into a two-beat
output queue, whose selected entry drives ``disp_data``, ``disp_core``
and ``disp_last``. A beat is formatted in any cycle in which the output
queue held fewer than two beats at the start of the cycle, so a beat
taken frees its entry for the cycle after, and the queue still sends one
beat a cycle. Because the write side sees only flops, ``disp_ready``
drives only the read pointer, the beat count, ``disp_valid`` and the
core counts. The read pointer has a copy for each 32-bit lane of
``disp_data``, so each copy drives a small multiplexer beside the pins.

The header beat records the batch's bank, vertex count and core. Each
index beat then reads four indices out of the bank that this register
names, with the index group kept in a register of its own, so the tag's
read multiplexer starts at flops. The bank must not be reused until the
last index beat has been taken, which is the rotation rule above.

The core with the fewest held batches is chosen when the header is
formatted, lowest number first. Its count rises when the header is taken
and falls when the batch commits. A header is formatted only after the
previous header has been taken, so the choice always counts it.

Returns and commit
------------------

A return beat passes two registers, the port register and the write
register, each with its handle and beat number.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - The port register loads ``ret_data``. It loads in every cycle in
       which ``ret_ready`` is 1, because a ready port means that the
       register is free at the next edge.
   * - 1
     - The beat is judged from registered slot state by the rules of
       the interface specification (dispatched slot, entry below the
       count, beat not yet received, beat 0 before beat 1). An illegal
       beat is dropped and counted. A legal beat sets its returned bit
       and moves to the write register if that register is empty or is
       written in this cycle. Otherwise it waits in the port register.
       The write is scheduled for the next cycle unless assembly reads
       the store then.
   * - 2 or later
     - The beat is written from the write register, and its slot's beat
       count advances.

The write register loads the port register in every cycle in which it
is free, so its 512 load enables come from flops, and only an accepted
beat marks it valid. Because the returned bit is set as the beat moves
to the write register,
a beat in the port register sees every earlier beat, and a repeated beat
or a beat 1 whose beat 0 waits in the write register is judged correctly
without a bypass. ``ret_ready`` for the next cycle is 1 when the port
register will be empty, the write register will be empty, or the write
register will be written in that cycle.

Every vertex store pin is driven by a register. The row address, chip
enables and write enables are registered a cycle ahead, and the write
data comes from the write register.

The oldest closed batch commits when every beat of its new vertices has
been written, and no row of its region is left in the encode stage or in
the write buffer. The slot's complete bit is set by the write that brings
its beat count to twice its vertex count. A batch of hits alone needs
only the second condition. At most one batch commits per cycle.

Assembly
--------

Assembly reads the rows of the committed batches in order, at most one
row every three cycles and only while its vertex queue holds three
vertices or fewer. Each row yields three vertex reads. A vertex stays in
the queue until it is loaded into the 1,024-bit output register. The
vertex store is read in every cycle in which assembly has a vertex to
read, and the data goes straight from the macros into the output
register.

From a committed batch's first primitive read to its first vertex at
setup takes four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Row address and read enable are presented to the primitive store.
   * - 1
     - The row is out. Its three vertices enter the vertex queue and
       its first handle is loaded into the vertex store address
       register.
   * - 2
     - The vertex store is read.
   * - 3
     - The vertex row is out of the eight macros and is loaded into the
       output register.
   * - 4
     - ``setup_valid`` is 1 with the first vertex.

In steady state the next row is read while the current triangle
streams, so a stream of hits keeps one vertex a cycle across batch
boundaries. A batch retires in the cycle that its last vertex is loaded
into the output register.

The address of each read is registered, so it is chosen a cycle before
it is known whether the vertex coming out of the macros will be taken.
Assembly assumes that it will. If the vertex coming out is the oldest in
the queue, the next read is for the vertex behind it. Otherwise, for
example after ``setup_ready`` was low with a beat held, the next read is
for the oldest vertex again. A vertex that comes out while it is not the
oldest is discarded. ``setup_ready`` therefore drives only the final
selects of the queue and the address register, and the 16 clock gate
enables of the output register. Each of those gates has its own pair of
flops holding both outcomes of the take decision, registered a cycle
ahead from the same next values as the flight and output valid
registers, and its own select by ``setup_ready``. The port thus reaches
each enable through one multiplexer, and not through the take signal's
fanout to the item registers. An assertion checks in every cycle out of
reset that each pair equals the take decision's outcomes. A held beat
costs at most one extra cycle after it is taken.

When the oldest batch in flight becomes complete while assembly is idle
and setup is ready, its first vertex is at setup seven cycles after the
edge that takes its last return beat. The beat is judged in the first
cycle, written in the second, the batch commits in the third, and the
four cycles above follow.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Assembly read and a return beat at the vertex store
     - Assembly reads. The beat waits in the write register, and the
       next beat waits in the port register. ``ret_ready`` is low in a
       cycle in which both registers hold a beat and the store is read.
   * - Assembly read and a row write at the primitive store
     - Assembly reads. The row waits in the write buffer. Rows and reads
       each come at most once in three cycles, so the buffer never holds
       more than one row.
   * - A closing batch and the dispatch of the bank that the ring needs
     - The rotation waits and no index is looked up until the last index
       beat of that bank is taken. The bank is free from the next cycle.
   * - A miss at the first vertex of a batch and a busy next slot
     - The index is looked up again every second cycle. Hits recorded
       before it stand.
   * - A miss with 16 new vertices in the batch
     - The batch closes and the triangle is replayed from its first
       index in the next batch.
   * - A retirement that frees a slot and a first miss that needs it
     - The slot is free from the cycle after the retirement.
   * - A header taken and a commit for the same shader core
     - Both are counted in the same cycle.
   * - ``setup_ready`` low with a beat held
     - The beat stays in the output register, and the next vertex and
       the one behind it are read in turn. Returns wait.

Internal checks
---------------

The RTL carries immediate assertions that a simulation of the whole
design checks:

.. list-table::
   :header-rows: 1

   * - Module
     - Check
   * - ``batch_builder``
     - A slot is never taken while busy. A bank never becomes the open
       bank before its batch's last dispatch beat. A recorded hit has
       exactly one bit set in the hit vector. No full close happens
       during a replay. No lookup is recorded for a batch without a
       primitive region. The open batch's valid bits fill from entry 0.
       No insert happens in a cycle that redirects, and every stall,
       full close and close that changes the banks redirects.
   * - ``commit``
     - A slot is never taken while busy. No batch retires before it
       commits. No batch closes while eight are in flight. No batch with
       new vertices closes in the cycle that its slot is taken.
   * - ``assembly``
     - A batch's first vertex reaches setup at most six cycles after its
       first primitive read, unless setup held a beat in between.
   * - ``primitive_store``
     - The write buffer never overflows.
   * - ``dispatch``
     - The batch queue never overflows.
