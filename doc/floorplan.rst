Floorplan
=========

Helicon-GRF is placed flat in a rectangle 1.5 times as wide as it is tall. The
eight vertex store macros stand in a row along the north edge as four facing
pairs, and the logic fills a band below them. The return data enters from the
north above the channels between the macros of each pair, and the 1,024-bit
read leaves from the east edge. The primitive store stands upright on the
south edge under the fourth pair, 20 um in from the east, next to assembly.

The flow builds the floorplan in three OpenROAD sessions, each of which writes
a database to ``build/flow``:

=====================  ==========================  ==========================================
Script                 Database                    Content
=====================  ==========================  ==========================================
``floorplan.tcl``      ``2_1_floorplan.odb``       Outline, rows, tracks, macros, taps, pins
``scan_swap.tcl``      ``2_2_scan.odb``            Every ``DFFHQN`` flop swapped for ``SDFHx1``
``grid.tcl``           ``2_floorplan.odb``         Power grid and the M7 corridor
=====================  ==========================  ==========================================

Outline
-------

Starting utilization is the synthesized standard-cell area over the area of
the rows, which is the core less the macros and their 2 um keep-out halos. It
is 48%. The die follows from the synthesis at the chosen ``TAG_SLOTS`` and is
fixed in ``floorplan.tcl``. The figures below are for ``TAG_SLOTS`` = 6.

=============================================  ===============
Quantity                                       Value
=============================================  ===============
Synthesized standard-cell area                 6,991 um2
Rows needed at 48%                             14,564 um2
Eight vertex macros with halos                 14,083 um2
Primitive store with halo                      456 um2
Loss to row and site rounding                  67 um2
Core area needed                               29,170 um2
Core margin on each side                       1.08 um
Die (width x height)                           211.95 x 141.30 um
=============================================  ===============

A vertex macro with its halo takes 20.72 x 86 um, because its top edge lies on
the core edge and needs no halo. The east macro is flush with the core edge,
which saves another 172 um2. The die height follows from
(1.5 H - 2.16)(H - 2.16) = 29,170 um2, which gives 141.25 um, and 141.30 um
is used. The floorplan stage prints the result, which is 14,578 um2 of rows
and 48.0% (run R06).

If you change ``TAG_SLOTS`` or the RTL changes the area by more than about
3%, derive the die again in the same way and change ``die_width`` and
``die_height`` in ``floorplan.tcl``. At the first synthesis with
``TAG_SLOTS`` = 8 (7,315 um2) the same derivation gave 214.02 x 142.68 um.

Macros
------

Pair *k* holds macro *k*, mirrored (``MY``) so that its pins face east, and
macro *k* + 4 in ``R0`` with its pins facing west. The two pin edges face each
other across a 10 um channel, and the channel takes ``ret_data[128k +: 128]``
from the pins above it. The pairs stand 4 um apart, so the halos of
neighbouring pairs meet and no short rows are left between them. The row is
flush with the east and north core edges. The scripts find the macros by
master name and take the attribute index from the instance name
(``u_vertex_store.g_attr[m].u_sram.u_macro``).

===================  ======  ===================  ==========================
Macro                Orient  Lower left (um)      Pins face
===================  ======  ===================  ==========================
attribute 0 to 3     MY      25.11, 72.55,        east, into channel 0 to 3
                             119.99, 167.43
                             (y = 56.11)
attribute 4 to 7     R0      51.83, 99.27,        west, into channel 0 to 3
                             146.71, 194.15
                             (y = 56.11)
primitive store      R0      182.51, 1.10         west, into the band
===================  ======  ===================  ==========================

``place_macro`` snaps a macro to the M4 pitch, so the row is rounded down to
stay inside the core. Rows are cut 2 um around every macro by ``tapcell``,
which also places a tap every 25 um in each row, the channels included.

Pins
----

================================  =====  =====  ======================================
Pins                              Edge   Layer  Span
================================  =====  =====  ======================================
``ret_data[128k +: 128]``         north  M5     above channel *k*, one track apart
``disp_*``                        north  M5     above pair 0, west of the M7 corridor
``ret_valid``, ``ret_ready``,     north  M5     above pairs 2 and 3
``ret_beat``, ``ret_handle``
``setup_data``, attributes        east   M6     beside the macro row
2, 3, 6 and 7
``setup_data``, attributes        east   M4     beside the band, from the
0, 1, 4 and 5, and the framing                  south edge to the row
``axi_*``                         south  M5     middle half of the edge
``ahb_*``, clocks, resets,        west   M4     whole edge
``scan_*``
================================  =====  =====  ======================================

The dispatch pins stay west of the M7 corridor. Placed above pairs 0 and 1,
as they were up to run R26, they gathered above macro 5 beside the mouth of
channel 1, which has no M7 in the corridor, and their 130 output buffers were
legalized into that mouth beside the 128 ``ret_data`` input buffers. R26's
first global route then left 134 overflows on M3 and M5 there (R23 had
stopped on 3 at the same place). Above pair 0 they gather over macro 4, and
their buffers go to the mouth of channel 0, where M7 is free; runs R28 and
R30 routed globally with no overflow.

The ``setup_data`` pins follow the read path. Pairs 2 and 3 send their 512
bits east over the row on M6, and pairs 0 and 1 send theirs down their channels
and east along the top of the band on M4 and M6.

M7 corridor
-----------

One third of the M7 tracks is left to the L2 return bus, which crosses the
block. The flow keeps it as an M7 routing obstruction over the full height,
centred on the die. The obstruction is added in ``grid.tcl`` after the grid,
because pdngen puts no via stack under a routing obstruction. The single-cut
stacks of the grid touch some M7 tracks inside the corridor, so the corridor
is widened until the tracks that no supply shape touches make up one third of
the M7 tracks of the die. On the die of run R06 it runs from 66.71 to 145.24 um
(37% of the width) and leaves 1,104 free tracks of the 3,312.

The LEF abstract for chip integration must show M7 as an obstruction
everywhere except in the corridor, so that the bus can be routed through it.

Power grid
----------

=========  ==========  ==========  ===========================================
Layer      Width (um)  Pitch (um)  Use
=========  ==========  ==========  ===========================================
M1, M2     0.018       0.54        rails on every row
M8         0.23        0.54        a strap over every rail, on the rail's net
M9         1.6         5.292       VDD and VSS straps over the whole die
M5         0.12        4.32        straps over every vertex macro
M5         0.12        2.16        straps over the primitive store
=========  ==========  ==========  ===========================================

Each rail is joined to every M9 strap that crosses it by a stack of single
cuts, which takes one track on each layer from M3 to M7 at each crossing and
leaves the rest free for signals. The M9 pitch is a ninth of the pair pitch
(47.44 um), rounded to the site width, and starts in the first channel, so
that the short rows of every channel hold one VDD and one VSS strap. The
straps are 1.6 um wide, which leaves the 1.0 um that the kit asks between
straps wider than 1.0 um.

M8 carries a strap of 0.23 um over every rail of the die, the macros
included, on the rail's own net. Rails lie 0.27 um apart, so neighbouring
straps keep the 0.04 um M8 spacing, and the stack of each rail lands inside
its own strap. The M8 straps are tied to every M9 strap that they cross by one
cut at the centre of the crossing, where the rail's own stack puts its V8
cut, so the two coincide. They form the lateral mesh between the M9 straps. Without it, only the M9 straps
fed at the bumps carried current straight down, and a macro whose own M8
straps met no fed strap drew its current along unfed straps and the rails.
Run R09 measured 36% of drop there.

The vertex macros have their supply pins on M4 as horizontal bars. Vertical
M5 straps cross them, and a single-cut stack takes each M5 strap to the M8
mesh. While pdngen builds these stacks, M7 is blocked over each macro except
at every ninth pair of mesh straps, because pdngen puts no stack under a
routing obstruction. The stacks then stand 4.86 um apart on each net and
block no more M6 and M7 tracks over the macros than the former macro straps
did. The blocks are removed once the grid is built. The primitive store
stands upright like the vertex macros, with M5 straps at half their pitch,
since it lies outside the corridor. It must never be turned, because its
signal pins are 24 nm squares on M4 at its edge, which the router can reach
only along M4 (design review SP4).

Run R11 tied M8 to M9 by arrays of cuts 0.114 um apart. Their cuts stood
beside the V8 cut of each rail's stack, and the deck found 30,327 V8 spacing
errors (57 nm) in the windows that it drew. On grid-only windows of the same
floorplan the kit's deck found 2,224 such errors in a 30 um square, and none
with the single centred cut. A PSM estimate at the sign-off feed points put
the worst drop at 1.75% (VDD) and 1.54% (VSS) with the single cut, against
1.31% and 1.14% with the arrays, both below the 3% limit.

The M9 straps are the block's supply pins. For static IR drop the sign-off
configuration feeds each rail at 15 points on M9, 40 um apart around the die
centre, which stand for the chip's bumps.

Track budget
------------

The read and return buses meet over the macro row. The macros block M1 to M4,
so M6 is the only horizontal signal layer there. The table gives the tracks in
each region after the global-route adjustment and the longest bus that must
cross it.

=====================  =====  ======  ==========  =========  =========  ======
Region                 Layer  Tracks  Adjustment  Available  Bus        Share
=====================  =====  ======  ==========  =========  =========  ======
Macro row, 84 um tall  M6     1,312   0.10        1,181      512        43%
Band, 51 um tall       M4     1,066   0.25        800        518        34%
(east-bound)           M6     800     0.10        720        (both)
Channel, 10 um wide    M3     277     0.30        194        404        49%
                       M5     208     0.15        177
                       M7     156     0.10        140 [#]_
Over a vertex macro    M5     348     0.15        296        (escape)
=====================  =====  ======  ==========  =========  =========  ======

.. [#] Channels 1 and 2 lie in the M7 corridor and have no M7. Their 404 wires
   (128 return bits, 256 read bits and about 20 controls) use M3 and M5 in the
   channel and M5 over the two macros beside it.

The global route uses these adjustments:

=====  ==========  ============================================================
Layer  Adjustment  Reason
=====  ==========  ============================================================
M2     0.50        rails and pin access of every cell
M3     0.30        pin access and the single-cut supply stacks
M4     0.25        macro pins and the band pins on the east edge
M5     0.15        few cell pins, long vertical buses
M6     0.10        the read bus over the macro row
M7     0.10        the corridor is already an obstruction
=====  ==========  ============================================================

The adjustments are set only in ``groute.tcl``, so the placer does not read
them. At ``TAG_SLOTS`` = 6 the global route of the placed design ended with no
overflow, at 37% of M6, 25% of M5 and 3% of M7. The busiest bins form a column
in the band below channel 1, inside the M7 corridor, where the vertical wires
have only M3 and M5. The macro row itself stays below the band's usage. That route is taken
before the clock tree, so ``clk`` is routed there as one plain net. The map is
written to ``build/flow/reports/4_groute_congestion.png``. OpenROAD cannot save
an image without a display, so the route stage dumps its congestion map and
KLayout draws it.

Scan flops
----------

``scan_swap.tcl`` replaces every ``DFFHQN`` flop by ``SDFHx1_ASAP7_75t_R``
with the same name and nets, and connects its scan enable to ``scan_en``. The
scan input is tied to the flop's own output until the chains are stitched,
which puts a realistic load on it. ``DFFHQx4`` is on the don't-use list because
it has no scan twin. The asynchronous flops of the reset synchronizers keep no
scan.

The placement stage stitches the chains right after global placement
(``scan_stitch.tcl``), before ports are buffered and nets repaired, so the
chain nets get buffers where they need them. The flops of each clock are
ordered along a serpentine of 10.8 um bands and cut into chains of nearly
equal length.

=====  ========  =======  ================================================
Chain  Clock     Flops    Note
=====  ========  =======  ================================================
0-38   ``clk``   269-270  10,522 flops in all (run R24)
39     ``hclk``  94       the AHB-Lite half and the bridge's synchronizers
=====  ========  =======  ================================================

No chain mixes clocks, so none needs a lock-up latch. The first stage of each
``bit_sync`` is followed on its chain by its own second stage, so no chain
ends on a synchronizer's first stage. ``SDFHx1`` has only an inverting
output, so a chain of odd length inverts. The stage removes the constant that
drove each ``scan_out`` port and writes the chain order to
``build/flow/reports/3_scan_chains.csv``. Once the tree is built, the clock
tree stage keeps each chain's members, its first and its last unit, and
orders the units between by clock leaf, the leaves in the order in which the
serpentine first reaches them (``flow/scripts/scan_reorder.tcl``). Where the
first unit is a flop behind a clock gate, the nearest single flop of the
chain that no gate clocks becomes the head instead, since sign-off's port
window counts the head through ``scan_in`` (R22: chain 11's head, behind a
late tag gate, 70.7 ps after the mean at SS; in R24 the stage replaced 17
heads and the worst port register at sign-off was 45.5 ps after the mean).
The last unit is kept. The stage writes
``build/flow/reports/4_scan_chains.csv``, which the scan shift simulation
reads for any database after placement. On R17's placement the leaf changes
along the chains fell from 8,328 to 1,453 and the tree stage's hold buffers
from 3,163 to 1,204, with setup unchanged (a trial of the stage, not yet a
whole run). The clock tree and global route stages release ``scan_en`` from its case
analysis while they repair hold, so the shift paths along the chains are
repaired too.

Checking the floorplan
----------------------

Run ``make check-floorplan`` after placement. It reads
``build/flow/3_place.odb`` and the route settings in ``groute.tcl``, prints
every check, and exits with 1 on a miss. It checks:

- the aspect ratio of the die, within 1%,
- starting utilization, from the synthesized cell area that the floorplan
  stage records in the database, at 48% within 1 point. The outline was
  derived at 48.0% from the RTL freeze and is fixed by the sign-off limits
  since, so the band holds the drift that later RTL changes bring; beyond
  it the freeze has to be reopened. It was 0.5 points until run R14, whose
  synthesis, after the RTL fixes of the closure (design review CL1, CL3
  and CL6) and with synthesis variation, gave 48.5% (7,031.6 um2 over
  14,491.5 um2 of rows; R12 48.2%),
- that no row reaches into the 2 um halo of a macro,
- the pin edge of every port by prefix, the layers of the ``setup_`` pins and
  the ``ret_data`` bits above their channel,
- the orientation of each pair by the side that its pins face, a channel of 9
  to 11 um, and the primitive store at the east end of the band,
- 40 ``scan_in`` and 40 ``scan_out`` ports, and ``scan_en`` on every scan flop,
- each chain, traced through buffers from its ``scan_in`` to its ``scan_out``,
  on its own clock, at most 300 flops long, with every scan flop on exactly one
  chain and each synchronizer's first stage followed by its second,
- at most 25% SLVT cells,
- signal layers within M1 to M7 in the route settings and no signal pin above
  M7,
- the M7 corridor, as described above.

To see it fail, damage a copy of a database or of the settings and point the
check at it with ``FLOORPLAN_DB`` or ``GROUTE_SCRIPT``. It was seen to fail on
a floorplan database with macro 5 mirrored and ``axi_rlast`` moved to the west
edge, and on route settings that allowed M8, with four misses::

    check_floorplan: FAIL pair 1: macro 1 pins east, macro 5 pins east, channel -6.72 um, flush with the north core edge yes
    check_floorplan: FAIL 319 rows reach into a 2.0 um halo around the nine macros
    check_floorplan: FAIL pin edges by prefix (...): 129 misplaced {axi_rlast on west} {ret_data[128] not above channel 1} ...
    check_floorplan: FAIL signal layers M2 to M8 in groute.tcl, allowed M1 to M7
    check_floorplan: FAILED, 4 checks missed

The chain trace fails on the floorplan database, whose chains are not yet
stitched::

    check_floorplan: FAIL 40 chains traced from scan_in to scan_out, longest 0 flops (at most 300), one clock each, 10577 scan flops off the chains
    check_floorplan:   chain 0 forks or stops after 0 flops (0 scan loads)

Clock tree
----------

Run ``make cts`` to build the trees of ``clk`` and ``hclk`` on the placed
design. The stage runs ``flow/scripts/cts.tcl`` on ``build/flow/3_place.odb``
and writes ``build/flow/4_cts.odb``, with its reports in
``build/flow/reports/4_cts_*.rpt``.

The nine SRAM clock pins are taken off ``clk`` before the tree is built,
because the tree builder would put them on a macro tree of their own that is
clocked well ahead of the registers. Once the tree is built, each SRAM gets a
clock buffer of its own beside its clock pin, of the same cell as its nearest
leaf buffer and fed from the net above that leaf. Four of the vertex macros lie
45 to 49 um from their nearest leaf, and without their own buffer they were the
latest ``clk`` sinks (R07). Clock wires are estimated on M5, which has about a
third of the resistance of the platform's default clock wire. The tree uses
the clock buffers of the technology set-up (``BUFx4`` to ``BUFx16f``, LVT)
with ``BUFx12f`` at the root, and no non-default rule, because with one the
later timing repair is known to stop on ODB-0445 on this kit.

Leaf clusters are limited to 40 um across and 20 sinks. Without the limit
the leaves in the channels between the vertex macros spanned up to 112 um,
and the clock pins of the return port registers reached 146 ps of slew at the
typical corner in R09, against the 60 ps that sign-off allows. The clustered
tree, however, puts a branch buffer at a branching point of its H-tree, which
can lie far from the leaves that it drives. On the R11 placement one such
buffer stood 80 um south of its twelve leaves in the north-west channels, and
135 port registers were clocked 85 to 92 ps after the mean, against the 55.6
ps window of sign-off. After the first legalization, every clock buffer with
three loads or more that stands more than 20 um from the centre of its loads,
and is driven by another clock buffer, is moved beside the load nearest that
centre and legalized again. Buffers with two loads are the H-tree's own
branch points, and a buffer that a clock gate drives keeps its short wire to
the gate, so neither is moved.

The clock buffers are then legalized, and ``func.sdc`` is read again with
``clock_tree_built`` set, so that clocks are propagated and the port budgets
count from the mean clock arrival. The mean is taken when the constraints are
read, so the wires are estimated first. Setup is repaired to the stage's
guard band, then hold with a margin of 5 ps and ``scan_en`` released, so the
shift paths get hold repair too. The cells are legalized with a reach of 80 um across and 100 um along the
macros, because the default reach of 27 um left hold buffers in the channels
between the macros of a pair unplaced (DPL-0036). Setup is repaired once more
after legalization and the few cells that this moves are legalized again. The
constraints are read once more before the reports.

Each clock port drives a ``BUFx16f`` of its own, placed at the port, which
then drives the port's loads. In R11 the ``clk`` port drove the roots of both
trees over 49 fF of wire from the die's north-west corner, and the driving
cell of the constraints gave their inputs 465 ps of slew at the slow corner,
against the 320 ps limit.

The tree builder puts every clock pin that is not a register on a tree of its
own, so the 128 clock gates (112 for the tag entries, 16 for assembly's output
register) hang on a gate tree, and each gated net gets a small tree below its
gate. It balances the gate tree against the register tree with a chain of delay
buffers that it sizes from an estimate of the gates' insertion delay. That
estimate is coarse: in R12 the gates' clock pins spread from 280 to 383 ps at
the slow corner and their registers from 359 to 499 ps, against 376 to 431 ps
for the registers behind no gate. The same spread showed as the worst paths
(the lookup compare captured into ``open_valid`` 73 ps ahead of its launch),
as thousands of hold buffers at the tree and at global route, and as port
registers outside the sign-off window. R12 also clocked the 16 output gates
through two delay buffers, which put their port registers 125 ps after the
mean; those buffers are gone.

The stage therefore balances each gate as a stage of the tree, measured by
static timing on the legalized tree (``flow/scripts/clock_gates.tcl``). First
it takes buffers out of the builder's delay chain ahead of the register tree
when the gated registers are late on average, as many as bring the two means
nearest, judged by the arrival after each buffer of the chain. Then, for each
gate, it compares the mean latency of the gate's registers with the mean of
the free registers at the slow corner, and puts one ``BUFx4`` (about 20 ps)
before the gate's clock pin for each 20 ps by which its registers are early,
rounded to the nearest. A second pass adds one where the first fell short.
Before that, each gate whose registers are late by more than half a stage is
tapped one level higher on its branch, in up to three rounds: in R15 the
registers of 8 of assembly's 16 output gates came out 48 to 68 ps after the
free registers' mean, which put 385 port registers outside the window, and on
R15's placement the tapping brought every port register within 51 ps of the
mean at the slow corner on estimated wires. A gate is moved only onto a net
of fewer than 16 loads, the latest gates first, since in R19 and R20 three
rounds put 36 tag gates on one buffer's output and their clock pins over the
slew limit. A gate whose registers are still late is reported. The SRAM clock
pins are hung on their own buffers as before, fed from the net above their
nearest leaf, so they arrive with the registers around them.

Targets
~~~~~~~

The targets below follow from the sign-off window and the data flow, and
``make clock-tree-check`` measures them by group (``scripts/clock_tree_check.tcl``,
targets in ``flow/tables/clock_tree_targets.tcl``) on the tree stage's
database with estimated wires. ``make clock-tree-check-final`` measures the
same groups on the final database with its extracted wires, and
``make clock-tree-check-broken`` puts three delay buffers before one of
assembly's output gates and passes only when the check fails.

==========================================  ===========  =============================================
Target                                      Value        Reason
==========================================  ===========  =============================================
Port registers from the mean, each corner   55.5 ps      sign-off's window, 5% of the 1,111 ps period
SRAM clock pins from the mean, each corner  55.5 ps      the macros' data and address flops are port
                                                         registers of the macros, so they get the
                                                         same window
Spread of all ``clk`` registers, slow       111 ps       twice the window, so that no two registers
                                                         differ by more than two port registers may
Hold buffers at the tree stage              1,500        about two thirds of R12's 2,283, set before
                                                         R13 for a spread of about half of R12's
==========================================  ===========  =============================================

The groups that the check reports are the registers behind a clock gate
(gated) and the others (free), the registers on a path from a data input or
to a data output (port input, port output; the scan chains' inputs and
outputs count, as in sign-off's window, so the chain ends are port registers)
and the others (inner), the SRAM
clock pins and the gates' own clock pins. The mean is that of all registers of
``clk``, as for the port budgets.

Hold buffers are kept off the ``setup_ready`` port net and the net of its
input buffer, which the stage marks as don't-touch before hold repair. In R11
two hold buffers for the output valid and triangle count registers stood
ahead of the fork to the gate enables and the vertex address, and took 61 ps
of those paths. Hold repair now buffers only the branches that need it.

============================================  ==============  ==============  ==============
Quantity                                      R07             R09             R11
============================================  ==============  ==============  ==============
Setup WNS, slow                               -16.7 ps        +1.9 ps         -6.5 ps
Hold WNS, fast                                +0.3 ps         -2.7 ps         +0.5 ps
Hold buffers added                            3,764           3,838           2,412
``clk`` skew, ``report_clock_skew`` setup     231.8 ps        213.2 ps        220.3 ps
Port registers beyond 55.6 ps of the mean                                     0 of 2,170
Clock pins over 60 ps of slew, typical                        202             3 dummy loads
Standard-cell area                            20,497 um2      20,916 um2      20,734 um2
Run time, four threads                        444 s           589 s           523 s
============================================  ==============  ==============  ==============

The R11 column is the tree stage's own report with placement and tree wires
estimated. Its port-register and slew rows come from a probe session on the
tree database, at the slow and fast corners for the port window and at the
typical corner for slew, and are estimates until sign-off measures them.

The skew figure of ``report_clock_skew`` includes the clock uncertainty. R09's
hold miss of 2.7 ps at the tree is left to the repair at global route.

Routing and final views
-----------------------

``make groute`` reads the clock tree database and first disconnects macro
outputs that nothing reads (the primitive store leaves ``rd_out[5:0]``
unread), so the detailed router looks for no access to them and the routed
database keeps the same netlist as the global route. It routes signals on M2 to M7 and
clocks on M4 to M7 with the adjustments above, and repairs slew and
capacitance 10% inside their limits, then setup and hold, on the routed
estimate, and setup once more after the hold buffers are legalized. Slew and
capacitance are repaired again after that, because the later repairs leave
nets over the limit (R12 reached the ECO stage with 217 slew misses of up to
524 ps). Each repair is followed by legalization and an incremental reroute of
the nets that moved. ``scan_en`` is
released for the hold repair, as in the clock tree stage. The stage checks
antennas by the technology LEF's rules, which for this kit have none, and
writes ``build/flow/4_groute.odb``.

``make route`` routes the wires in detail along the global route, on M2 to
M7 and with the M7 corridor still an obstruction, at eight threads. The
number is pinned, so a run repeats exactly. Filler cells then fill every
empty site. Decap cells are not used after routing, because they can break the
spacing to the wires.

``make eco`` repairs what the estimates missed, on the routed database's own
wires. A first session extracts ``5_route.odb`` with the platform's OpenRCX
rules. Extraction runs alone because it drops the router's patches from the
database that it reads. A second session times on that SPEF at both corners,
removes the fill and starts an incremental global route. It then repairs
slew to 10% inside the limit, setup to a 20 ps margin by sizing and threshold
swaps only, and hold with 10 ps, the last with ``scan_en`` free. With 5%, R11
left 12 pins up to 10% over the limit in sign-off's extraction; with 15%, R12
put weak ``BUFx2`` buffers on dispatch's fanout trees and lost 29 ps of setup. Setup repair
that adds or splits nets is left out, because those nets have no wires until
they are routed, and a split that looked better without them came out 260 ps
worse once routed (R10). The 20 ps margin covers the slew buffers' nets,
which are also timed without wires. Every unchanged cell is locked while the new and resized
cells are legalized, so that only they move. The wires of every net whose
pins or cells changed are removed, and those nets are routed globally and in
detail again. A cell swapped to another threshold voltage of the same size
keeps its place and pin shapes, so its nets keep their wires; before R13 every
leaf clock net holding a swapped register was routed again. When the detailed
router stops on a pin that has no access point (DRT-1231), the wires of that
pin's net are removed, never those of a clock net, and the route is run again,
at most three times. The cause of these stops was not found (R12: scan enable
pins of untouched registers beside unchanged cells). Fill goes back in, and the stage writes
``5_eco.odb`` and reports timing on a fresh extraction. Nets that the repair
creates are timed without wires until then, so the result is judged only on
that extraction.

``make eco-vt`` then closes what the ECO stage leaves without touching a wire
(``flow/scripts/eco_vt.tcl``). A resize moves a cell and reroutes its nets, and
on a long net the new route can be slower than the estimate that chose the
resize: in R22 the first round upsized the far load of a 100 um net from the
queue to the tag's lookup compare, and after its reroute that buffer's arc
grew from 89.5 to 125.4 ps (setup -4.8 to -17.9 ps), which the second round's
sizing could not take back. The stage reads ``5_eco.odb`` and the ECO stage's
last extraction, and swaps the combinational RVT cells on the worst path to
each endpoint under +10 ps to the LVT cell of the same outline, pass by pass,
until setup reaches +10 ps or no RVT cell is left on such a path. Registers,
clock gates and clock-net cells are left alone. A swap keeps every pin shape,
so the extraction stays exact. Each swap that leaves hold through the cell
under 10 ps at the fast corner, with the scan enable free, is undone. The
stage writes ``5_eco_vt.odb`` without extracting in its session, so the
router's patches stay.

``make final`` reads ``5_eco_vt.odb`` and writes the final database, DEF and netlist to
``build/flow/final``, extracts the wires with the platform's OpenRCX rules and
reports timing on them, and streams ``helicon_grf.gds`` with KLayout. The
stream reads the DEF with the platform's layer map and absolute LEF paths,
takes every cell's layout from the kit's GDS, and stops on any cell without a
layout but the SRAM macros, which the kit ships as abstracts only.

Helicon-GRF is one flat block, so its sign-off timing is the flat timing of
the whole design, and no timing model of a part of it is used.
