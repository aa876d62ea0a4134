Core microarchitecture
======================

The core takes indices from the head of the index queue and turns them
into batches for the shader cores and assembled triangles for setup. It
is built from the units below, each in a module of its own. Every unit
runs on ``clk`` and is reset synchronously by ``core_rst_n``, the output
of the core reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - State
   * - tag
     - ``tag``, ``tag_bank``
     - ``TAG_SLOTS + 1`` banks of 16 entries, each a 32-bit index and a
       valid bit. The index of every entry is written through its own
       clock gate.
   * - batch builder
     - ``batch_builder``
     - Open bank and its count of new vertices, triangle count, batch
       number, next ring slot, ring slot of each bank, triangle position,
       the current triangle's indices and handles, replay register, and
       the registered hit vector of the encode stage.
   * - dispatch
     - ``dispatch``
     - Queue of eight built batches with new vertices, the output
       register of the dispatch port, and the number of batches that
       each shader core holds.
   * - return path
     - ``return_path``
     - One return beat with its handle, and the registered
       ``ret_ready``.
   * - commit
     - ``commit``
     - Record of each batch in flight by primitive region, commit and
       retire pointers, and for each ring slot a busy bit, a dispatched
       bit, the vertex count, a returned bit for each entry and beat,
       and a count of returned beats.
   * - primitive store
     - ``primitive_store``
     - Two-row write buffer in front of ``fakeram7_256x32``.
   * - vertex store
     - ``vertex_store``
     - Eight ``fakeram_256x128`` macros with a shared row address.
   * - assembly
     - ``assembly``
     - Read pointer into the committed batches, a queue of six vertex
       reads, the read in flight, and the output register of the setup
       port.

Batch numbers, primitive regions and ring slots all advance in FIFO
order. A batch uses region ``batch number mod 8``, so the commit and
retire pointers count batches and their low three bits give the region.

Lookup pipeline
---------------

The builder looks up one index a cycle in three stages. The lookup
stage holds the loop that cannot be pipelined, because the compare
result of one index decides the valid bits and count that the next
index sees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - L (lookup)
     - The operand is the queue head, or the replay register while a
       replay is active, chosen by a registered select. It is compared
       with every entry of every bank. The open bank's next free entry
       is written with the operand in every cycle in which a lookup
       takes place and the batch has fewer than 16 new vertices. At the
       end of the cycle the compare result sets that entry's valid bit
       on an insert, advances the count, and decides the stall, close
       and replay below. The hit vector is registered together with the
       slot and entry that an insert would take.
   * - E (encode)
     - The handle is encoded from the registered hit vector, or taken
       from the registered slot and entry of the insert. Handles of
       vertices 0 and 1 are kept. At vertex 2 the primitive row (three
       handles, draw end and tile end) is formed and enters the write
       buffer at the end of the cycle. ``count_hit`` or ``count_miss``
       pulses here.
   * - W (write)
     - The row is written to the primitive store, unless assembly reads
       the store in this cycle. It then waits in the buffer for the
       next free cycle.

The handle of a lookup never depends on the open bank or count of the
next cycle, so a draw that ends on a new vertex gets the handle of the
entry it was given, even though its batch has closed.

An index is popped from the queue when it is looked up, whatever the
outcome. The builder keeps the current triangle's three indices, and any
index that must be looked up again comes from the replay register.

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
     - Nothing is recorded. The index moves to the replay register and
       is looked up again every cycle until the slot is free.
   * - full close
     - No entry matches and the batch already has 16 new vertices.
     - Nothing is recorded or counted. The batch closes, and the
       unfinished triangle is replayed from its first index.

A lookup that records a handle for vertex 2 completes a triangle. The
batch closes after that lookup when the triangle is the batch's 32nd or
the index carries draw end. A replay looks up the triangle's indices in
order from the replay register, up to the position at which the close
or stall happened, and then goes back to the queue. A replay of at most
three indices can never fill a new batch, so a full close never happens
during a replay.

Closing a batch
~~~~~~~~~~~~~~~

At a close the batch number advances, and the record of the closed batch
(slot, vertex count, triangle count, bank, draw and the slot that it
releases) is registered. In the next cycle commit stores it under its
region and, if the batch has new vertices, dispatch queues it.

A batch with new vertices rotates the bank ring. The open bank joins the
window, and the oldest window bank becomes the open bank with its valid
bits cleared and no ring slot. The bank that leaves the window releases
its slot against the closing batch. If that bank's own batch has not
sent its last dispatch beat, the rotation waits, and no lookup takes
place until it is done. A batch with no new vertex leaves the ring as it
is.

At a draw end every valid bit of every bank is cleared. The clear is
taken from the lookup of the draw's last index, even when that lookup
stalls for a slot, because that index missed and will miss again. It is
held back only when the lookup closes a full batch.

Lookup stalls
~~~~~~~~~~~~~

A lookup takes place in a cycle only when all of these hold:

- an operand is present, from the replay register or the queue,
- no rotation is waiting for a dispatch, and
- fewer than eight closed batches are in flight, so the open batch has
  a primitive region of its own.

The slot stall of the table above is the only stall that depends on the
compare result.

Ring slots and regions
----------------------

Commit keeps a busy bit for each of the 16 ring slots. The builder takes
slots in FIFO order at a batch's first miss and stalls there while the
next slot is busy. Taking a slot clears its returned bits, its beat count
and its dispatched bit. When a bank leaves the window its slot is written
into the record of the closing batch, and the busy bit is cleared when
that batch retires. Slots free in the order they were taken.

A batch uses a primitive region from its first lookup to its retirement.
Region ``r`` holds rows ``32r`` to ``32r + 31``, one per triangle in
build order.

Dispatch
--------

Dispatch sends the queued batches in build order, one header beat and
then ``ceil(count / 4)`` index beats. It reads four indices a cycle out of
the batch's bank, so the bank must not be reused until the last index
beat has been taken, which is the rotation rule above. The next beat is
loaded into the output register in any cycle in which the register is
empty or its beat is taken. The core with the fewest held batches is
chosen at the header, lowest number first. Its count rises when the
header is taken and falls when the batch commits.

Returns and commit
------------------

A beat is registered at the port. The register loads ``ret_data`` in
every cycle in which ``ret_ready`` is 1, because a ready port means that
the register is free at the next edge. The held beat is judged in the
cycle after it was taken, by the rules of the interface specification
(dispatched slot, entry below the count, beat not yet received, beat 0
before beat 1). A legal beat is written in the first cycle in which
assembly does not read the vertex store, and an illegal one is dropped
at once and counted. ``ret_ready`` for the next cycle is 1 unless the
register will hold a beat and assembly will read the store in that
cycle.

The oldest closed batch commits when every beat of its new vertices has
been written (its slot's beat count equals twice its vertex count), and
no row of its region is left in the encode stage or in the write buffer.
A batch of hits alone needs only the second condition. At most one batch
commits per cycle.

Assembly
--------

Assembly reads the rows of the committed batches in order, at most one
row every three cycles and only while its vertex queue holds three
vertices or fewer. Each row yields three vertex reads. The vertex store
is read in every cycle in which assembly has a vertex to read, and the
data goes straight from the macros into the 1,024-bit output register.

From a committed batch's first primitive read to its first vertex at
setup takes three cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - Row address and read enable are presented to the primitive store.
   * - 1
     - The row is out. Its first handle addresses the vertex store
       directly, and its three vertices enter the vertex queue.
   * - 2
     - The vertex row is out of the eight macros and is loaded into the
       output register.
   * - 3
     - ``setup_valid`` is 1 with the first vertex.

In steady state the next row is read while the current triangle
streams, so a stream of hits keeps one vertex a cycle across batch
boundaries. A batch retires in the cycle that its last vertex is loaded
into the output register.

When ``setup_ready`` is low with a beat held, the read in flight is lost
and the same vertex is read again in every cycle until the held beat is
taken. The vertex read address therefore depends on ``setup_ready`` in
the same cycle.

When the oldest batch in flight becomes complete while assembly is idle
and setup is ready, its first vertex is at setup five cycles after the
edge that takes its last return beat. The beat is written in the first
cycle, the batch commits in the second, and the three cycles above
follow.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Assembly read and a return beat at the vertex store
     - Assembly reads. The beat waits in the return register, and
       ``ret_ready`` is low in the next cycle.
   * - Assembly read and a row write at the primitive store
     - Assembly reads. The row waits in the write buffer. Rows and reads
       each come at most once in three cycles, so the buffer never holds
       more than one row.
   * - A closing batch and the dispatch of the bank that the ring needs
     - The rotation waits and no index is looked up until the last index
       beat of that bank is taken. The bank is free from the next cycle.
   * - A miss at the first vertex of a batch and a busy next slot
     - The index is looked up again each cycle. Hits recorded before it
       stand.
   * - A miss with 16 new vertices in the batch
     - The batch closes and the triangle is replayed from its first
       index in the next batch.
   * - A retirement that frees a slot and a first miss that needs it
     - The slot is free from the cycle after the retirement.
   * - A header taken and a commit for the same shader core
     - Both are counted in the same cycle.
   * - ``setup_ready`` low with a beat held
     - The beat stays in the output register and the next vertex is
       read again every cycle. Returns wait.
   * - A return beat taken in the cycle that its header is taken
     - The beat is judged after the header has been recorded, so it is
       written.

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
       during a replay.
   * - ``commit``
     - A slot is never taken while busy. No batch retires before it
       commits. No batch closes while eight are in flight.
   * - ``assembly``
     - A batch's first vertex reaches setup at most six cycles after its
       first primitive read, unless setup held a beat in between.
   * - ``primitive_store``
     - The write buffer never overflows.
   * - ``dispatch``
     - The batch queue never overflows.
