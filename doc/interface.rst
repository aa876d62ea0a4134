Helicon-GRF interface
=====================

Helicon-GRF walks one tile list in the render pass. It reads draw records
and index buffers from L2, looks every index up in the post-transform
vertex cache, sends the vertices that miss to the shader cores in batches
of up to 16, and sends assembled triangles to setup. This document gives
what you can see at the ports and in the registers. The internal design is
in the plan.

Parameters
----------

================  =======  ==================================================
Parameter         Value    Meaning
================  =======  ==================================================
``TAG_SLOTS``     6        Closed batches kept in the tag window (6 to 10)
``SCAN_CHAINS``   40       Scan chains 0 to 38 on ``clk``, 39 on ``hclk``
================  =======  ==================================================

``TAG_SLOTS`` is a parameter of the top with a default of 6, the value that
sign-off uses. The ``ID`` register then reads ``0x47520006``.

Ports
-----

Every port is synchronous to the clock in the clock column, and sampled
on the rising edge. Valid/ready ports follow the AXI rule: a transfer
happens in a cycle where both are 1, valid never waits for ready, and
payload is held while valid is 1 and ready is 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Interface reset of every ``clk`` port
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``ret_valid``
     - in
     - 1
     - ``clk``
     - Shader return beat valid
   * - ``ret_ready``
     - out
     - 1
     - ``clk``
     - Shader return beat accepted. Driven from a register
   * - ``ret_data``
     - in
     - 512
     - ``clk``
     - Four 128-bit attributes of one vertex, attribute
       *4b+k* in bits ``128k+127:128k`` for ``ret_beat`` *b*
   * - ``ret_handle``
     - in
     - 8
     - ``clk``
     - Vertex handle, ``{ring slot, entry}``
   * - ``ret_beat``
     - in
     - 1
     - ``clk``
     - Beat of the vertex, 0 or 1
   * - ``disp_valid``
     - out
     - 1
     - ``clk``
     - Dispatch beat valid
   * - ``disp_ready``
     - in
     - 1
     - ``clk``
     - Dispatch beat accepted by the shader cluster
   * - ``disp_data``
     - out
     - 128
     - ``clk``
     - Header or index beat
   * - ``disp_core``
     - out
     - 2
     - ``clk``
     - Shader core that takes the batch, constant over a packet
   * - ``disp_last``
     - out
     - 1
     - ``clk``
     - Last beat of a packet
   * - ``setup_valid``
     - out
     - 1
     - ``clk``
     - Vertex beat valid
   * - ``setup_ready``
     - in
     - 1
     - ``clk``
     - Vertex beat accepted by setup
   * - ``setup_data``
     - out
     - 1024
     - ``clk``
     - One shaded vertex, attribute *m* in bits ``128m+127:128m``
   * - ``setup_vertex``
     - out
     - 2
     - ``clk``
     - Position of the vertex in its triangle, 0, 1 or 2
   * - ``setup_draw_end``
     - out
     - 1
     - ``clk``
     - Set on vertex 2 of the last triangle of a draw
   * - ``setup_tile_end``
     - out
     - 1
     - ``clk``
     - Set on vertex 2 of the last triangle of a draw that ends a tile
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - AXI4 read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - AXI4 read address ready
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - Byte address, 16-byte aligned
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - AXI4 read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - AXI4 read data ready
   * - ``axi_rdata``
     - in
     - 128
     - ``clk``
     - Read data, little-endian
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - Read response
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - both
     - Scan chain outputs

From the rise of ``rst_n`` until the window in which an access can still
get an ERROR response has ended (see Resets), ``clk`` must run at least as
fast as ``hclk``. At other times either clock can be stopped, and an access
then waits. A pulse on ``rst_n`` reaches the AHB-Lite side whatever its
width, and also while ``hclk`` is stopped. The only bound is the minimum
pulse width of the cell library's clear pins (35 to 50 ps at the slow
corner for input slews up to 40 ps). The ``hclk`` edges of Resets are
then counted from the first edge after ``hclk`` starts again.

The AXI4 read channels have no ID, length, size or burst signals. Every
read uses the AXI4 defaults, a single 16-byte beat with one ID, so read
data returns in request order. A response with ``axi_rlast`` at 0 is
counted in ``AXI_ERRORS`` like an error response.
In the RTL ``scan_out`` is driven low and ``scan_in`` is unused. Chains are
stitched in the flow.

Memory formats
--------------

The tile list is an array of 16-byte draw records starting at
``LIST_BASE``. Records are read in order until the one with the list end
bit, which is itself a draw. All fields are little-endian.

==========  =====================================================
Bits        Field
==========  =====================================================
39:0        Index buffer byte address, aligned to the index size
47:40       Reserved, zero
71:48       Index count
72          Index size, 0 for 16-bit and 1 for 32-bit indices
73          Tile end, the draw is the last of its tile
74          List end, the draw is the last of the list
95:75       Reserved, zero
127:96      Draw identifier
==========  =====================================================

Index buffers hold packed 16-bit or 32-bit unsigned indices. A 16-bit
index is zero-extended to 32 bits. Every three indices form one triangle.

A draw whose count is not a multiple of three is trimmed to the largest
multiple of three, and the one or two indices past it are neither read
into the queue nor looked up. A draw with fewer than three indices is
skipped. A skipped draw produces nothing at setup, so its tile end and
list end bits are carried by no triangle. The list end still ends the
walk. ``SKIPPED_DRAWS`` and ``TRIMMED_INDICES`` count what was dropped.

Dispatch packets
----------------

A packet is one header beat followed by ``ceil(count / 4)`` index beats.
``disp_last`` is 1 on the final beat and ``disp_core`` is constant over
the packet. Packets are never interleaved, and batches are dispatched in
the order that they were built.

Header beat:

==========  =====================================================
Bits        Field
==========  =====================================================
7:0         Batch number, the count of batches closed since reset,
            modulo 256, at the close of this batch (first batch 0)
11:8        Ring slot. Batches with new vertices take slots 0, 1,
            2 and on from reset, modulo 16
16:12       Vertex count, 1 to 16
63:32       Draw identifier
others      Zero
==========  =====================================================

Index beat *k* (k from 0) carries the indices of vertices ``4k`` to
``4k+3`` in ``disp_data[32l+31:32l]`` for lane *l*. Lanes past the vertex
count are zero.

Vertex *e* of a batch in ring slot *s* has handle ``{s, e}``. The core is
the one that holds the fewest batches, lowest number first. A core holds a
batch from its header beat until the batch commits. Because this depends
on timing, a checker should only hold ``disp_core`` to the range 0 to 3.

Shader returns
--------------

Each vertex comes back as two beats with its handle. A core returns a
vertex only after it has taken the index beat that carries the vertex's
index. Beats of different vertices and batches can arrive in any order
and interleave freely. For one vertex, beat 0 must arrive before beat 1.

An accepted beat is written to the vertex store only when all of these
hold:

- its ring slot belongs to a batch in flight whose header beat has been
  sent,
- its entry is below that batch's vertex count,
- the beat has not already been received for that vertex, and
- for beat 1, beat 0 of the vertex has been received.

Any other beat is dropped and counted in ``RETURN_ERRORS``. A dropped beat
has no other effect. A batch waits for the beats that it lacks, with no
time-out.

A core must never send a beat for a batch once the last beat of that batch
has been accepted. The handle carries no batch number, so a late beat that
arrives after the slot has passed to a newer dispatched batch meets every
rule above and is written as that batch's vertex. The unit cannot detect
it, and ``RETURN_ERRORS`` does not count it.

``ret_ready`` comes from a register and can be low in any cycle. The unit
keeps it high while it has room, and lowers it one cycle before a beat
would have to wait for the vertex store.

Setup stream
------------

Setup receives one vertex per beat, three beats per triangle in the
order of the vertex's index in the triangle. Triangles come out in
exactly the order of the index stream, over every draw of the list. The
data of each vertex is what the shader returned for that index in that
draw. Nothing is sent for a skipped draw or a trimmed index.

Ordering and conflicts
----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A return beat and an assembly read at the vertex store in one cycle
     - Assembly reads. The beat waits in the return register and is
       written in the next free store cycle
   * - A builder row write and an assembly row read at the primitive
       store in one cycle
     - Assembly reads. The row waits in a two-row write buffer. A batch
       commits only after its last row has left the buffer
   * - An AHB write to a counter in the cycle that the core counts an
       event
     - The written value is kept and that event is not counted
   * - A write of ``CTRL.START`` while ``STATUS.BUSY`` is 1
     - Ignored
   * - A write of ``LIST_BASE`` during a walk
     - Takes effect for the next walk. The current walk uses the value
       captured at its start
   * - Two shader cores return beats for one vertex, both before the
       batch's last beat is accepted
     - The first accepted beat is kept and the second is dropped and
       counted. A copy after that is a late beat (see Shader returns)
   * - A miss when the open batch already holds 16 new vertices
     - The batch closes and the unfinished triangle is looked up again
       from its first index in the next batch
   * - A miss when the next ring slot is not free
     - The builder stalls on that index until the slot is free. Hits
       before it have already been recorded
   * - ``setup_ready`` low while assembly streams
     - The beat is held at the port and the reads behind it are
       issued again

Performance
-----------

While indices hit and setup is ready, the unit sends one triangle every
three cycles, which is at most 3,030 cycles per 1,000 triangles. The
lookup rate is one index per cycle. Fetch reads an index range one
16-byte beat at a time and takes at most four indices from each read,
so a beat of eight 16-bit indices is read twice, once for each half. A
read reserves its queue entries when it is issued, and up to eight reads
can be outstanding. With 32 entries, one index per cycle then holds while
L2 answers within 24 cycles of the read address handshake. This holds
within a draw. Each draw record is a read of its own, and only one record
read is outstanding at a time, so a walk of short draws can run slower.
Each returned vertex takes two vertex store cycles that assembly cannot
use.

When the oldest batch in flight becomes complete while setup is ready
and no older triangle is waiting, its first vertex is at setup within 10
cycles of the handshake of its last return beat. Inside the unit, the
first vertex leaves at most six cycles after the batch's first
primitive read.

Registers
---------

The registers are reached over the AHB-Lite port and live on ``clk``.
Each access crosses to ``clk`` through a request and acknowledge
handshake and back, so it takes wait states. Only 32-bit word accesses
are allowed. Unmapped word addresses read zero. A write to an unmapped
address or to a read-only register, or a write of ``CTRL`` with bit 0 at
0, gets OKAY and has no effect.

=======  ===================  ======  ==================================
Offset   Name                 Access  Description
=======  ===================  ======  ==================================
0x000    ``ID``               RO      ``0x47520000 + TAG_SLOTS``
0x004    ``CTRL``             W       Bit 0 ``START``, write 1 to walk
                                      the tile list. Reads zero
0x008    ``STATUS``           RO      Bit 0 ``BUSY``, bit 1 ``DONE``
0x010    ``LIST_BASE_LO``     RW      Tile list address bits 31:4 in
                                      bits 31:4. Bits 3:0 read zero
0x014    ``LIST_BASE_HI``     RW      Tile list address bits 39:32 in
                                      bits 7:0. Bits 31:8 read zero
0x020    ``INDICES``          RW      Indices entered into the queue
0x024    ``HITS``             RW      Lookups that found the vertex
0x028    ``MISSES``           RW      Lookups that added a vertex
0x02C    ``BATCHES``          RW      Batches closed
0x030    ``DISPATCHED``       RW      Batches dispatched
0x034    ``TRIANGLES``        RW      Triangles sent
0x038    ``SKIPPED_DRAWS``    RW      Draws with fewer than three indices
0x03C    ``TRIMMED_INDICES``  RW      Indices dropped by trimming and
                                      skipping
0x040    ``RETURN_ERRORS``    RW      Return beats dropped
0x044    ``AXI_ERRORS``       RW      Read beats with ``axi_rresp`` not
                                      OKAY or ``axi_rlast`` at 0. Their
                                      data is used as it is
=======  ===================  ======  ==================================

Every register other than ``ID``, and every counter, resets to zero.
``BUSY`` is set by ``START``. It clears once the list end record has been
read, every index has been looked up and the last triangle has been sent,
at most 24 ``clk`` cycles after the last of these. ``DONE`` is set when
``BUSY`` clears and is cleared by ``START``.

Counters are 32 bits, wrap, and are set by a write. A counter counts its
event within 6 ``clk`` cycles of the port transfer that shows it:

- the R beat for ``INDICES``, ``SKIPPED_DRAWS``, ``TRIMMED_INDICES`` and
  ``AXI_ERRORS``,
- the return beat for ``RETURN_ERRORS``,
- the header beat for ``DISPATCHED``, and
- vertex 2 for ``TRIANGLES``.

A batch's lookups and its close (``HITS``, ``MISSES`` and ``BATCHES``) are
counted before its header beat, or before its first vertex for a batch of
hits alone. A lookup that closes a full batch records no handle and is
not counted. The indices of an unfinished triangle that is looked up
again are counted again, so ``HITS + MISSES`` can exceed ``INDICES``.

An AHB transfer with ``ahb_hsize`` other than word or ``ahb_haddr[1:0]``
not zero ends with a two-cycle ERROR response and has no effect. IDLE
and BUSY transfers get a zero-wait OKAY.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously. Each goes
through a two-stage synchronizer and is released on the second rising
edge of its clock after it rises. Logic behind it has a synchronous
reset. The AHB-Lite side takes ``rst_n`` through a capture of its own,
which ``rst_n`` clears at once and which is released on the third rising
edge of ``hclk``, and then through a two-stage synchronizer.

``rst_n`` alone
  Resets the whole ``clk`` domain: fetch, queue, tag, batches in
  flight, ring slots, registers and counters. The synchronized reset
  forces ``disp_valid``, ``ret_ready``, ``setup_valid``,
  ``axi_arvalid`` and ``axi_rready`` to 0 as soon as ``rst_n`` falls,
  before the next edge, and they stay 0 until the reset is released.
  Because ``rst_n`` is the interface reset of every ``clk`` port, the
  L2, the shader cores and setup must drop their own transfers with
  it. No read issued before the reset is waited for after it. The
  AHB-Lite side counts ``hclk`` edges from the fall (F1 is the first
  rising edge after it) as follows. A word access whose data phase ends
  at F3 or earlier ends OKAY. Every other word access, including one whose
  address phase is sampled while the core is in reset, ends with a
  two-cycle ERROR response, and no word access's data phase ends at F4.
  When the synchronizer resolves late, each edge moves one later. An
  access that ends with ERROR for the core reset has no effect after the
  reset. The ``clk`` side either never performed it, or performed it before ``rst_n`` fell,
  and the core reset then cleared the register that it wrote like every
  other register. (A ``START`` performed in this way can have issued L2
  reads before the reset.)

``hresetn`` alone
  Resets the AHB-Lite slave and the ``hclk`` half of the bridge.
  ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is OKAY while it is
  asserted. From the moment ``hresetn`` rises until the synchronized
  reset is released, ``ahb_hreadyout`` is 0. A transfer that the
  master starts in that window is served once the slave is out of
  reset, whoever drives ``ahb_hready``. Where the block's own
  ``ahb_hreadyout`` drives it, the transfer waits in its address phase.
  Where another slave lets the bus take the address phase, the block
  keeps it and holds ``ahb_hreadyout`` at 0 after the release until
  the transfer has been served. ``ahb_hreadyout`` follows
  ``hresetn`` through logic alone in that window, so ``hresetn`` must be
  released shortly after a rising edge of ``hclk``, as AHB resets are,
  leaving the path through the block and the master's input time within
  the ``hclk`` period.
  The core keeps running. The bridge's address, data and direction
  registers have no reset and hold their values until the next access
  loads them. An access that the ``clk`` side has already taken is
  therefore completed there exactly once, with its own address and data,
  and its response is lost. One that it has not taken is never started.
  A write cut by the fall is completed with the data that the master
  drove before the fall, or not at all.

After either reset, the bridge returns to idle before it takes a new
access, so a reset on one side never starts an access on the other, and
an access that the other side has already taken finishes there once.

First access after a reset
  A port accepts a transfer in the first cycle that its synchronized
  reset is released, and none before. The ``clk`` ports hold their
  handshake outputs at 0 until then, and the AHB port holds
  ``ahb_hreadyout`` at 0. An AHB access whose address phase is sampled
  at one of the first seven rising edges of ``hclk`` after ``rst_n``
  rises can get an ERROR response. One sampled later gets OKAY.
