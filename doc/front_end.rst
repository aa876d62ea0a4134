Front end and register bridge
=============================

The front end turns a tile list in L2 into a stream of indices for the
batch builder. It consists of fetch, an AXI4 read master on ``clk``, and
the 32-entry index queue. The register bridge connects the AHB-Lite
port on ``hclk`` to the registers and counters on ``clk``. Both halves
of the bridge, the reset synchronizers and the clock gate wrapper are
described here as well.

Fetch
-----

Fetch is idle until ``walk_start``, when it captures ``list_base`` as
the address of the first draw record. It then keeps three things going
at once:

- one draw record read ahead of the draw that it is splitting into
  reads,
- the current draw, whose index range it splits into single-beat reads,
- the return path, which registers each R beat at the port together
  with the descriptor of its read and unpacks it into the queue in the
  next cycle.

Every read is one 16-byte beat, so a response beat always completes
the oldest outstanding read. A record read is issued only when no other
record read is outstanding, the list end record has not been seen and
the decoded-draw register is empty. Index reads have priority, so a
record read takes the AR register only when the current draw cannot
issue. Records are never read past the list end record.

When a record returns, its count is trimmed to a multiple of three.
You can see the result on the count outputs in the next cycle:
``count_trim`` carries the number of indices dropped (0 to 2) and
``count_skip`` is set when fewer than three remain, in which case the
draw is dropped. A skipped list end record still ends the walk.

The walk ends with a one-cycle ``walk_done`` when the list end record
has been decoded, no draw is left to issue, every reserved queue entry
has been popped and ``core_idle`` is 1.

Read splitting
~~~~~~~~~~~~~~

A read takes at most four indices, starting at the current index
address and ending at the next four-index boundary or at the end of the
draw, whichever comes first. The address sent is the index address
rounded down to 16 bytes.

==============  ==========================  ===========================
Index size      Four-index group            Indices in one read
==============  ==========================  ===========================
32-bit          The whole beat              4 less the index position
                                            in the beat (bits 3:2)
16-bit          The lower or upper half     4 less the index position
                of the beat (bit 3)         in the half (bits 2:1)
==============  ==========================  ===========================

A beat of 16-bit indices is therefore read twice, once for each half,
and only the first and last reads of a draw can carry fewer than four
indices. The other parts of the beat are discarded.

Queue reservation
~~~~~~~~~~~~~~~~~

Fetch keeps a credit count of free queue entries, starting at 32. A
read reserves its indices when it is issued and each pop returns one
credit, so the R channel never waits for the queue and ``axi_rready`` is
always 1 outside reset. A read is issued only when all of its indices
fit in the credits. It is never cut to the credits, because a short read
would take a read slot for fewer indices. At most eight reads are
outstanding, records included. A read counts as outstanding from the
cycle it is issued until its R beat.

Fetch holds a read descriptor for each outstanding read, with the
record flag, index size, first index position, index count and whether
the read ends its draw. The descriptor is taken off at the R handshake
and registered beside the beat, so the unpacking logic sees only flops.

L2 round trip
~~~~~~~~~~~~~

Let *L* be the number of cycles from the AR handshake to the R
handshake. Follow the credit of an entry popped at edge *t* while the
queue pops every cycle. The index that it reserves must be popped by
edge *t* + 32, when the other 31 entries have gone. The worst credit is
the first of a four-index read, and its path is shown below.

==================================================  =========
Step                                                Cycles
==================================================  =========
Wait for the other credits of a four-index read     3
Credit register to the AR register                  1
AR register to the AR handshake                     1
L2                                                  *L*
Port register                                       1
Queue head register to the pop                      1
==================================================  =========

The overhead outside L2 and the four-index read is three cycles, two
from a free entry to the AR handshake and one from the R handshake to
the queue head. *L* + 7 must not exceed 32, so one index per cycle
holds for *L* up to 25 cycles. The specification promises 24, and the
spare cycle absorbs a record read that holds the AR register when an
index read becomes ready. Above the limit the rate is 32 / (*L* + 7)
indices per cycle. At 24 cycles a steady stream has six index reads in
flight, which leaves room for a record read under the limit of eight.

The smoke bench pops every cycle and reports the cycles per index from
the first to the last pop of a walk. Long draws are one draw of 3,000
indices. The 150-index walks are 20 draws, each starting at a different
index position.

=====  ===========  ===========  ===============  ===============
*L*    32-bit long  16-bit long  32-bit, 150      16-bit, 150
=====  ===========  ===========  ===============  ===============
20     1.000        1.000        1.000            1.000
24     1.000        1.000        1.000            1.000
25     1.000        1.000        1.012            1.012
26     1.031        1.031        1.044            1.044
28     1.093        1.093        1.109            1.109
=====  ===========  ===========  ===============  ===============

At 25 cycles the 150-index draws lose a little, because their partial
first and last reads and the record reads use the spare cycle.

Read errors
~~~~~~~~~~~

A beat with ``axi_rresp`` other than OKAY, or with ``axi_rlast`` at 0,
pulses ``count_axi_error`` in the next cycle. Its data is used as it
is, for records and indices alike, and the beat still completes its
read.

Index queue
-----------

The queue holds 32 entries of index and draw end flag. Fetch writes up
to four entries in one cycle, in order from lane 0, and the end flag
goes to the last entry written. The head is a separate register loaded
either from the entry behind it or, when the queue would otherwise be
empty, straight from lane 0. A pop therefore presents the next entry in
the following cycle with no bubble, and every ``queue_`` output comes
from a flop. ``queue_tile_end`` and ``queue_list_end`` are set only on
the entry that carries ``queue_draw_end``.

The draw identifier, tile end and list end are kept once per draw in a
four-entry draw FIFO beside the queue instead of in every entry, which
saves about 950 flops. Fetch pushes a draw when it becomes the current
draw, before its first read, and the draw is popped together with its
draw end entry. The oldest draw is held in head registers that drive
``queue_draw_id`` and the end flags, loaded in the same way as the
index head. Because a draw is pushed at least *L* cycles before its
first index can reach the head, the head registers always hold the
right draw. Every draw has at least three entries, so the entry behind
a draw end never ends a draw itself and takes no flag from the FIFO in
that cycle. Fetch loads a new draw only when ``draw_room`` is 1. The
FIFO fills only when the queue holds four draws. Such short draws are
limited more by the single record read in flight than by the FIFO.

``count_index`` is 3 bits wide and carries the number of indices
written into the queue in that cycle (0 to 4). ``INDICES`` is therefore
exact in every cycle and equals the indices popped plus those in the
queue.

Register bridge
---------------

Each register access crosses with a four-phase handshake. The ``hclk``
half raises ``bridge_request`` with the address, write flag and write
data already held in flops, and keeps them unchanged until it lowers the
request. The ``clk`` half performs the access, loads
``bridge_read_data`` and raises ``bridge_acknowledge``, and holds the
data until the acknowledge falls. Only the request and the acknowledge
pass through ``bit_sync``. The payload is sampled at least two
destination cycles after it settles, so those paths need only a
datapath-only maximum delay in the constraints.

A read takes four or five wait states with ``clk`` at 900 MHz, depending on
how the two clocks align, and six with ``clk`` at 400 MHz. A write takes one
more, because its request rises one edge after its data is captured. These
counts come from an Icarus run of the bridge alone.

``hclk`` half
~~~~~~~~~~~~~

=========  ======================================================  ==========
State      Action                                                  hreadyout
=========  ======================================================  ==========
IDLE       Samples the address phase, or takes the one kept from   1
           before the release of ``hresetn``. A bad size or
           address, or a core in reset, goes to ERROR. A word
           access goes to ACCESS
ACCESS     Captures ``ahb_hwdata``. A read raises the request if   0
           the bridge is idle, else goes to WAIT. A write always
           goes to WAIT
WAIT       Raises the request once the bridge is idle              0
REQUEST    Waits for the acknowledge, then captures the read data  0
           and lowers the request
ERROR      First cycle of the ERROR response                       0
=========  ======================================================  ==========

The bridge counts as idle only when the request is low, the synchronized
acknowledge is low and the synchronizer has been out of reset for three
cycles. A write raises its request one edge after its data is captured, so
a request that escapes a fall of ``hresetn`` by one edge carries data that
the master drove before the fall. A read needs no such edge, because its
address is captured in its address phase. The step to REQUEST raises the
request only while the capture of ``rst_n`` (see Resets) is high.

``clk`` half
~~~~~~~~~~~~

============  ======================================================
State         Meaning
============  ======================================================
Not armed     After reset, or after an access until the request has
              been seen low
Armed         Serves the next request that it sees high
Acknowledged  The access is done and the acknowledge is high until
              the request is seen low
============  ======================================================

The request is ignored for three cycles after reset, so the reset value
of the synchronizer is never taken for a low request.

Resets
------

Each reset has its own effect on the bridge, as shown below.

=========================  ===============================================
Event                      Effect
=========================  ===============================================
``rst_n`` falls            The capture clears at once, whatever the
                           width of the pulse and whether ``hclk``
                           runs. The ``hclk`` view of the core reset
                           falls at the second ``hclk`` edge after the
                           fall, or the third when its first stage
                           resolves late. At the next edge an access in
                           ACCESS, WAIT or REQUEST ends with ERROR and
                           its request is lowered. No request rises at
                           an edge where the capture reads low. The
                           ``clk`` half, fetch, the queue, the
                           registers and the counters are reset, and
                           the ``clk`` half arms again only once it has
                           seen the request low, so it never performs
                           an access that then ends with ERROR.
``rst_n`` held low         Every access gets a two-cycle ERROR without
                           crossing.
``rst_n`` rises            The capture rises at the third ``hclk`` edge
                           after the rise, or the fourth when its first
                           stage resolves late, and the view two edges
                           later. Accesses still get ERROR until the
                           view has been high for one cycle. The first
                           address phase that gets OKAY is sampled at
                           the seventh ``hclk`` edge after the rise, or
                           the eighth when late. This gives the ``clk``
                           half time to see the request low before the
                           first new request.
``hresetn`` falls          ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
                           OKAY at once and stay so until the release.
                           The request falls at the next ``hclk`` edge.
                           The payload flops keep their values, so an
                           access that the ``clk`` half has already
                           sampled completes with its own address and
                           data, and its response is lost. A request
                           that escapes the fall by one edge carries a
                           payload captured before it.
``hresetn`` rises          An address phase that the bus takes while
                           the synchronized reset still holds (with
                           ``ahb_hready`` high from another slave) is
                           kept in ``early_pending`` with its address,
                           direction and alignment, and IDLE takes it
                           after the release with ``ahb_hreadyout`` at
                           0 until then. Otherwise a new address phase
                           is taken in the first cycle after the
                           release. Either waits until the acknowledge
                           of any earlier access has fallen.
=========================  ===============================================

Reset synchronizers and clock gate
----------------------------------

``reset_sync`` asserts its output as soon as its input falls and
releases it on the second rising edge after the input rises. ``bit_sync``
is two flops with a synchronous reset to 0. The bridge takes ``rst_n``
onto ``hclk`` in two steps. The capture (``u_ahb.core_capture``) is three
flops that ``rst_n`` clears at once and that release on the third
``hclk`` edge after it rises, so every assertion reaches the ``hclk``
half. The view (``u_ahb.u_core_reset_sync``) is a ``bit_sync`` with its
reset tied off and the capture on its input, so it asserts as well as
releases on an ``hclk`` edge, and every state decision of the ``hclk``
half reads it. The request's value at the step to REQUEST is taken from
the capture itself, which ``rst_n`` clears asynchronously. ``reset_sync`` and the capture are the only flops with an
asynchronous reset. ``clock_gate`` contains only the kit cell
``ICGx1_ASAP7_75t_R``, with ``scan_en`` on its test enable.

Ports for integration
---------------------

The top connects ``fetch`` and ``index_queue`` directly by the ``push_``
and ``draw_`` signals and ``entry_free``. It gates ``axi_arvalid`` and
``axi_rready`` with ``port_rst_n``, which is the core's synchronized reset
``core_rst_n`` itself, so the ports open on the same edge as the core. Fetch has no ``axi_arlen`` port. The
bridge signals connect ``ahb_slave`` and ``register_file`` by name, and
``count_index`` is 3 bits wide on both ``fetch`` and ``register_file``.

.. list-table:: Fetch ports other than the AXI4 read channels
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Connection
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk`` and ``core_rst_n``
   * - ``walk_start``, ``list_base``
     - in
     - 1, 36
     - From ``register_file``
   * - ``walk_done``
     - out
     - 1
     - To ``register_file``
   * - ``core_idle``
     - in
     - 1
     - From the core
   * - ``push_count``
     - out
     - 3
     - Entries written this cycle, 0 to 4
   * - ``push_index``
     - out
     - 128
     - Lane *k* in bits ``32k+31:32k``
   * - ``push_draw_end``
     - out
     - 1
     - Applies to the last lane written
   * - ``entry_free``
     - in
     - 1
     - From ``index_queue``, one entry popped
   * - ``draw_push``, ``draw_push_id``, ``draw_push_tile_end``,
       ``draw_push_list_end``
     - out
     - 1, 32, 1, 1
     - To ``index_queue``, one draw entering the draw FIFO
   * - ``draw_room``
     - in
     - 1
     - From ``index_queue``, the draw FIFO has a free entry
   * - ``count_index``, ``count_skip``, ``count_trim``,
       ``count_axi_error``
     - out
     - 3, 1, 2, 1
     - To ``register_file``

.. list-table:: ahb_slave ports other than the AHB-Lite signals
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Connection
   * - ``hclk``
     - in
     - 1
     - ``hclk``
   * - ``fabric_rst_n``
     - in
     - 1
     - ``u_fabric_reset`` output
   * - ``rst_n``
     - in
     - 1
     - ``rst_n`` port, taken onto ``hclk`` by ``u_core_reset_sync``
   * - ``bridge_request``, ``bridge_address``, ``bridge_write``,
       ``bridge_write_data``
     - out
     - 1, 10, 1, 32
     - To ``register_file``
   * - ``bridge_acknowledge``, ``bridge_read_data``
     - in
     - 1, 32
     - From ``register_file``
