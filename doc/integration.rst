Helicon-GRF integration
=======================

Helicon-GRF is delivered as one hard block, ``helicon_grf``, on the ASAP7
PDK. It sits between the L2, the shader cluster and setup of one render
front end, and a GPU carries two copies. The block contains nine SRAM
macros and is planned at about 50,000 placed instances. The behaviour at every port is
specified in `Interface <interface.html>`__, and the design in
`Plan <plan.html>`__.

Every figure below that is measured on a layout names the run that made it.
``make integration-figures`` prints the pin, clock, scan, corridor and supply
figures from the final database and its extraction into
``build/flow/reports/integration_figures.txt``, so you can take them again
from the run whose views you use. The script stops with an error on any
figure that it cannot find. The figures below are from run R30, which
passed sign-off. The few older figures that remain are marked with the run
that made them.

Pins and edges
--------------

Each interface has its pins on one edge, chosen from the data flow. The
shader ports face the shader cluster on the north, and the vertex stream
leaves east to setup, which is placed next to the block. The table gives the
pins of run R30's final database. A span runs from the first pin centre to
the last, measured from the die's west edge on the north and south edges and
from its south edge on the east and west edges.

.. list-table:: Pins of run R30
   :header-rows: 1

   * - Interface
     - Prefix
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - shader return
     - ``ret_``
     - 523
     - north
     - M5
     - 42.35 to 193.64
   * - dispatch
     - ``disp_``
     - 133
     - north
     - M5
     - 55.84 to 68.51
   * - setup, beside the logic
     - ``setup_``
     - 518
     - east
     - M4
     - 1.64 to 55.55
   * - setup, beside the macro row
     - ``setup_``
     - 512
     - east
     - M6
     - 56.72 to 139.54
   * - L2 read (AXI4)
     - ``axi_``
     - 175
     - south
     - M5
     - 93.85 to 110.56
   * - configuration (AHB-Lite)
     - ``ahb_``
     - 86
     - west
     - M4
     - 64.48 to 140.51
   * - scan
     - ``scan_``
     - 81
     - west
     - M4
     - 64.76 to 140.41
   * - clocks
     - ``clk``, ``hclk``
     - 2
     - west
     - M4
     - 68.60 to 139.64
   * - resets
     - ``rst_n``, ``hresetn``
     - 2
     - west
     - M4
     - 67.84 to 70.62

The block has 2,032 signal pins besides its two supply pins.

The 1,030 ``setup_`` pins are spread over the whole east edge, on M6 beside
the macro row and on M4 beside the logic below it. Setup's own pins should
face them over the same length of edge to keep the 445 ps budget.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Clock
     - Budget outside the block
   * - shader return
     - ``ret_``
     - ``clk``
     - 555 ps
   * - dispatch
     - ``disp_``
     - ``clk``
     - 500 ps
   * - setup
     - ``setup_``
     - ``clk``
     - 445 ps
   * - L2 read (AXI4)
     - ``axi_``
     - ``clk``
     - 555 ps
   * - configuration (AHB-Lite)
     - ``ahb_``
     - ``hclk``
     - 1.1 ns
   * - scan
     - ``scan_``
     - ``clk`` for chains 0 to 38, ``hclk`` for chain 39, both for
       ``scan_en``
     - 30% of the period, 3 ns in shift

A budget is the part of the cycle that you may use outside the block, and
it applies to both directions of the interface. For example, ``setup_ready``
has 445 ps to reach the block and ``ret_ready`` has 555 ps to reach the
shader cluster. Budgets are counted from the mean clock arrival at the
block's registers, and their minimum is 0 ps. The block is timed with every
input driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with
10 fF. Each pin must be driven at least as strongly and loaded no more
heavily in the chip.

The resets have no budget. Their release is synchronized inside the block,
so neither removal nor hold is timed from them, and the path from each reset
pin is bounded to one period of its own clock (1,111 ps for ``rst_n`` and
2,500 ps for ``hresetn``).

Clocks
------

You supply two clocks with no phase relation between them:

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Shift
   * - ``clk``
     - Core clock, 900 MHz
     - 100 MHz
   * - ``hclk``
     - AHB-Lite fabric clock, 400 MHz
     - 100 MHz

Every register access is carried across by the block's own handshake, so
you need no synchronizer between the fabric and the block. The ratio that
the two clocks must keep around a core reset, and when either can be
stopped, is given in `Interface <interface.html>`__, Ports. The block's
clock trees start at the two clock pins, and their delay is included in
the arcs of the Liberty view.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the latency from the block's clock pin to the clock
pin of each of its registers, taken midway between the early and late
arrival, in ``func`` with the extracted wires of the final database. The
SRAM clock pins and the clock gates are not counted.

.. list-table:: Insertion delay of run R30 (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Minimum
     - Maximum
     - Spread
   * - ``clk``
     - slow
     - 10,524
     - 398.8
     - 349.1
     - 439.5
     - 90.4
   * - ``clk``
     - fast
     - 10,524
     - 246.0
     - 215.7
     - 284.3
     - 68.6
   * - ``hclk``
     - slow
     - 99
     - 165.2
     - 160.9
     - 168.9
     - 8.0
   * - ``hclk``
     - fast
     - 99
     - 92.2
     - 88.8
     - 94.9
     - 6.2

To balance the block at chip level, treat each clock pin as one sink with
the mean insertion delay of its corner. Your registers that talk to the
block should be clocked at the arrival at the block's pin plus that mean,
because the port budgets count from the same mean. The spread is the
block's own skew and is already in its timing. In run R30 the latest
``clk`` port register at the slow corner is ``u_tag.g_bank[6].u_bank.valid[6]``,
at 439.2 ps against the mean of 398.8 ps. All 2,263 ``clk`` port registers
lie within the sign-off clock check's 55.55 ps window at every corner, and
the worst is 40.4 ps, 38.9 ps and 38.3 ps after the mean at the slow, typical
and fast corners. Run R30's mean at the typical corner was 300.4 ps for
``clk`` and 117.8 ps for ``hclk``.

Resets
------

``rst_n`` and ``hresetn`` are active low and can be asserted at any time,
for any width and with either clock stopped. The block synchronizes each of
them to its own clock through two stages, and releases it on the second
rising edge of that clock after the pin rises. The AHB-Lite slave takes
``rst_n`` through a capture that ``rst_n`` clears at once, so it sees even a
pulse between two ``hclk`` edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - What stays running
   * - ``rst_n`` alone
     - The whole ``clk`` domain, including the registers and counters. The
       handshake outputs of every ``clk`` port go to 0 as it asserts.
     - The AHB-Lite slave, which answers a core register access with an
       ERROR response
   * - ``hresetn`` alone
     - The AHB-Lite slave and its half of the bridge
     - The whole core. An access already taken by the core completes
       there, and its response is lost

The five handshake outputs (``ret_ready``, ``disp_valid``, ``setup_valid``,
``axi_arvalid`` and ``axi_rready``) are gated by the core's synchronized
reset, which ``rst_n`` clears at once, so the outputs are released on the
same ``clk`` edge as the core. A ``clk`` port therefore accepts a transfer in
the first cycle out of reset, and none before. (In release 1.0, run R14, the
gates took a second copy of the synchronizer's second stage, with the same
release edge; see the README.)

While ``hresetn`` is asserted, ``ahb_hreadyout`` is 1 with an OKAY
response. From the rise of ``hresetn`` until the synchronized release it is
0, and it follows ``hresetn`` through logic alone in that window. You must
therefore release ``hresetn`` shortly after a rising edge of ``hclk``, as AHB
resets are, so that the path through the block and the master's input time
fit in the ``hclk`` period. On a bus with other slaves, a transfer whose
address phase is taken in that window is kept and served after the release,
as specified in `Interface <interface.html>`__, Resets.

``rst_n`` is the interface reset of every ``clk`` port, as ARESETn is for
both ends of an AXI link. You must reset the L2 port, the shader cluster's
dispatch and return interfaces, and setup's input with the same signal, so
that neither side keeps a transfer that the other has dropped. The exact
behaviour of each reset, and of an access in the first cycles after it, is
specified in `Interface <interface.html>`__, Resets.

Registers
---------

The configuration registers are reached over the AHB-Lite port with 32-bit
word accesses and live on ``clk``. Each access crosses to ``clk`` through
the block's handshake and takes wait states. The register map, with the
offsets, access types and fields, is given in
`Interface <interface.html>`__, Registers. The ``ID`` register at offset
0x000 reads ``0x47520006`` at ``TAG_SLOTS`` = 6, which you can use to check
the connection.

Scan
----

The block has two modes. In ``func`` mode ``scan_en`` must be held at 0.
In ``shift`` mode ``scan_en`` is 1 and you run both ``clk`` and ``hclk``
at 100 MHz from their own pins. The block has 40 chains of at most 300
flops each. Chains 0 to 38 are on ``clk`` and chain 39 (``scan_in[39]`` to
``scan_out[39]``) is on ``hclk``. No chain mixes the two clocks. Every
port, scan ports included, has a budget of 3 ns in ``shift``, and the scan
ports have 30% of their clock's period in ``func``. Clock gates are
transparent while ``scan_en`` is 1.

Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and ``scan_en`` is
common to all of them. The table gives the chains of run R30's final
database, traced through the scan inputs of the flops.

.. list-table:: Scan chains of run R30
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops in each
     - Flops in all
   * - 0 to 38
     - ``clk``
     - 269 in chains 2, 7, 12, 17, 21, 26, 31 and 36, 270 in the others
     - 10,522
   * - 39
     - ``hclk``
     - 94
     - 94

Every one of the 10,616 scan flops is on exactly one chain. The scan flops
have only an inverting output and the chains hold no other inverter, so a
chain of odd length inverts. In run R30 the chains of 269 flops invert and
the others do not.

M7 corridor
-----------

The GPU's L2 return bus crosses over the block on M7, which runs north to
south. One third of the block's M7 tracks are left to it, in a corridor
over the full height near the middle of the die. The block's signals never
use M7 inside it, but the power grid's single-cut via stacks from M8 down
to the rails pass through M7 there. The corridor is therefore made wider
than one third of the die, so that the tracks clear of those stacks still
number one third of all M7 tracks. A track counts as free when a wire on it
would keep the M7 spacing to every supply shape on M7.

.. list-table:: M7 corridor of run R30
   :header-rows: 1

   * - Quantity
     - Value
   * - West edge
     - x = 66.714 um
   * - East edge
     - x = 145.236 um
   * - Width
     - 78.522 um, 37.0% of the die width
   * - M7 tracks inside, at a 64 nm pitch
     - 1,227
   * - Free tracks inside
     - 1,104
   * - M7 tracks of the die, and one third of them
     - 3,312 and 1,104

The LEF abstract must show M7 as an obstruction everywhere except the free
tracks of the corridor, so that the chip router can use them. The block's
own signals cross under the corridor on M6 and below. If the bus must lie
elsewhere, the corridor has to be moved before the floorplan is fixed,
because the macro row and the routing of the 1,024-bit read are planned
around it.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. They are carried on M1 and M2
rails and M8 and M9 straps, and the macros are strapped to M8 through a
grid of their own. You connect to the block on its M9 straps, which are its
supply pins.

.. list-table:: Supply pins of run R30
   :header-rows: 1

   * - Pin
     - Layer
     - Straps over the full height
     - Strap width
   * - ``VDD``
     - M9
     - 39
     - 1.6 um
   * - ``VSS``
     - M9
     - 40
     - 1.6 um

Feed points
~~~~~~~~~~~

The block's static IR drop is analysed with each rail fed at 15 points on
its M9 straps, which stand for the chip's bumps. The points lie on a 40 um
grid of five columns and three rows centred on the die, and each one is
placed on the rail's strap nearest the grid point. Every point lies on a pin
shape of its own rail in run R30's final database.

.. list-table:: Feed points of the IR analysis (um)
   :header-rows: 1

   * - Rail
     - x
     - y
   * - ``VDD``
     - 25.808, 68.144, 105.188, 147.524, 184.568
     - 30.650, 70.650, 110.650
   * - ``VSS``
     - 28.454, 65.498, 107.834, 144.878, 187.214
     - 30.650, 70.650, 110.650

Each rail is fed at every pairing of its five x and three y positions. Your
grid must reach every one of these points, because the block's figure holds
only for the points that are fed.

IR drop budget
~~~~~~~~~~~~~~

The limit is a static drop of 3% of the supply on each rail, at the power
of the testbench's workload, from the feed points to the cell pins. Each
``fakeram_256x128`` is counted at 3 mW and the ``fakeram7_256x32`` at
1 mW. The 3% is the block's share of the chip's total.

.. list-table:: Power and IR drop of run R30
   :header-rows: 1

   * - Quantity
     - Limit
     - Value
   * - Power on the workload run
     -
     - 69.67 mW
   * - Static IR drop on ``VDD``
     - 3%
     - 1.93% (13.5 mV)
   * - Static IR drop on ``VSS``
     - 3%
     - 1.53% (10.7 mV)

The power counts the SRAMs at the power given above and leaves out
glitches.

The drops of the chip's grid and of the block add. Your grid's drop up to
the feed points comes on top of the block's drop from the feed points to
the cells. Your grid must therefore leave the block its 3% static drop on
each rail, or your budget for each rail must cover the sum of the two.

Hand-off views
--------------

``make views`` builds every view from the final database into
``build/views/``, and ``make abstract-check`` checks the abstract. You should
take all of the views from one run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``helicon_grf.gds``
     - Full layout with the kit's cells. The SRAM macros are empty cells,
       because the kit ships them as abstracts only
   * - LEF
     - ``helicon_grf.lef``
     - Abstract with the pins, the M7 corridor open and the other routing
       layers obstructed
   * - Liberty
     - ``helicon_grf_ss.lib``, ``helicon_grf_ff.lib``
     - Timing model of ``func`` at the slow and fast corners
   * - Netlist
     - ``helicon_grf.v``
     - Final netlist with scan chains and the clock tree
   * - SPEF
     - ``helicon_grf_ss.spef``, ``helicon_grf_ff.spef``
     - Extracted parasitics of the final layout. The platform has one set of
       extraction rules, so both files hold the same extraction
   * - SDC
     - ``helicon_grf_func.sdc``, ``helicon_grf_shift.sdc``
     - Block constraints of each mode

In the LEF abstract, M7 is obstructed over the whole die except in the
corridor. Inside the corridor the only M7 obstructions are the landing pads
of the power grid's via stacks, each extended by the M7 spacing along its
track. This blocks fewer tracks than the count above. In run R30's abstract
1,120 tracks were free over the full height, against 1,104 for one third of
the die's M7 tracks. The block's
own routing obstruction over the corridor is not in the abstract. M1 to M6
and M8 are obstructed over the whole die. The
M9 straps are the ``VDD`` and ``VSS`` pins and the rest of M9 is obstructed,
so you connect to the block only on its straps. ``make abstract-check``
fails an abstract that obstructs the corridor, leaves M7 open outside it, or
misses one of the block's shapes inside it, and ``make abstract-check-broken``
shows each of those three failures.

Each Liberty file is written in a session that loads only its own corner,
because a session with several corners gives every view the slow clock to
output. The arcs leave out the delay of the clock pin's driving cell, so
your own clock driver's delay adds to them, and the constraints' 10 fF
port loads, so your own loads add to them too. Each output table is timed
again on the flat block at seven port loads from 0 to 92 fF, because the
model's own tables leave the route from the port's driving cell out of the
load's delay. ``make liberty-check`` times
every port of the flat block and of each view alone and requires agreement
within 1% or 0.5 ps. On run R30 both views passed. Each agreed on all
5,544 figures of its 2,030 ports, and the worst clock-to-output difference
was -0.19 ps at ``setup_data[793]`` in the slow view and -0.13 ps at
``setup_data[316]`` in the fast view.
The setup figures of ``rst_n`` and ``hresetn`` are not compared: the block
bounds them with a maximum delay that ignores clock latency, which a Liberty
arc cannot carry, so the view is optimistic there by about the clock's
insertion delay; keep each reset within one period of its clock's pin
instead. The SDC files are the block's
own. They take their port budgets from the mean clock arrival through the
sign-off command's SDC helper, so a chip flow without that helper must
replace those lines with fixed latencies.

Estimates
---------

The kit ships the SRAM macros with a typical timing view only. The slow
and fast corners both read it, and the macros' own delays are derated by
10% (0.90 early and 1.10 late). The setup and hold slack of every path that
starts or ends at a macro pin therefore rests on typical macro timing, at
both corners, and is an estimate. So is the block's sign-off slack wherever
such a path is the worst. In run R12 no path from an input port reaches a
macro and no path from a macro reaches an output port, so the arcs of the
Liberty views do not depend on the macros' timing. This is R12's finding
and has not been checked again on run R22.

The power and the IR drop count each macro at the power that the
specification gives it (see IR drop budget), not from a model, so they are
estimates too.
