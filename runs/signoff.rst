Sign-off
========

The whole sign-off command (``signoff run signoff/helicon_grf.toml``, version
1.6d) was run on the GDS, database and netlists of run R09, in both modes
(``func`` and ``shift``) at every corner, with ``--record``. ``runs/signoff.csv``
holds the main figures of that run and is written by the command itself.

That run judged the pending list of the previous landing, which still named
checks that needed a layout. Every check under such a row passed, so each of
those rows failed with "nothing fails under the pending row", and the verdict
line read::

    SIGNOFF FAIL helicon_grf (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, record; open: ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The pending list was then rewritten with one row for each check that failed
on its own items, with its figure. Those four checks are the open work.

============  ======  ===================================================================
Check         Items   Result in R09
============  ======  ===================================================================
lock          2/2     pass
design        14/14   pass
bench         14/14   pass, 3,000 cycles per 1,000 triangles at L2 20 and 24
coverage      3/3     pass, 98.4% of lines and 98.9% of branches
mutants       2/2     pass, 28 of 30 and 20 of 20
gatesim       20/20   pass on the synthesized and the final netlist
size          2/2     pass, 51,624 cells at synthesis
equiv         6/6     pass, with ``scan_en`` at 0
rtl           6/6     pass, with ``scan_en`` at 0
structure     7/7     pass
crossings     8/8     pass
placement     4/4     pass
macros        11/11   pass
grid          7/7     pass
routing       6/6     pass, 752,056 um of wire
antenna       0/0     pass, the kit has no antenna rules
power         4/4     pass, 73.6 mW on the workload run
ir            0/2     open: 36.3% on VDD and 27.2% on VSS against 3%
drc           3/3     pass on 66 of the die's 330 windows, which the command draws
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
corners       11/11   pass, one set of RC rules for both corners
parasitics    3/3     pass
slack         38/42   open: setup -105.8 ps and output setup -25.4 ps in func at SS, hold -7.6 ps in func and shift at FF
clocks        14/16   open: clock-pin slew at TT up to 146 ps against 60 ps on 202 pins
electrical    11/13   open: 163 pins over the slew limit at SS, worst 432 ps
sdc           21/21   pass
constrained   19/19   pass
exceptions    3/3     pass
goals         1/1     pass
record        0/0     figures written, not compared
============  ======  ===================================================================

The item counts leave out the pending row of the earlier list. The drop
figures of ``ir`` count the SRAMs at the power that the specification gives
them (3 mW for each vertex macro and 1 mW for the primitive store), so the
drop near the east vertex macros is an estimate, but its size points at the
SRAM grid rather than at the estimate. The DRC deck runs on windows of the
die that the command draws, so the result covers 20% of the area. The
command's notes say that power leaves out glitches and that paths through the
SRAMs use typical views.

A second whole run on the same build, with the rewritten pending list and
its own output folder, ended::

    SIGNOFF OPEN helicon_grf (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

In it the ``record`` check compared its figures with ``runs/signoff.csv`` and
passed, and ``antenna`` was not applicable, since the kit has no antenna rules.
