R26 to R30 The bridge's reset capture, the useful-skew trim and the dispatch pins
================================================================================

The runs take the register bridge's second reset mend (design review CL12
and CL13, commit 241bd40) through the layout. Each started as one ``make
signoff`` at four and eight threads, with ``build/`` a link to an empty
folder unless said otherwise.

- R26 is commit 241bd40: the RTL mend on R24's flow. It was stopped in global
  route.
- R27 is R26's placed database with the tree stage's useful-skew trim
  (commits 4b485c6 to 712d9a6). It was stopped in global route.
- R29 was a trial on a branch that never landed: the dispatch pins above the
  rows west of the macro row. It was stopped after the tree stage.
- R28 is commit c723e2c: the trim and the dispatch pins above pair 0. The
  synthesis and technology results were copied from R26's build, whose
  inputs were the same. It reached GDS, but the machine that ran it was
  replaced before its sign-off figures were read, and nothing of it but the
  figures below was kept.
- R30 is commit 2693db0 from a clean checkout: R28's flow and RTL, with the
  comment above the bridge's view synchronizer, the documents and the
  crossing reason reworded. It is the run that signs off.

R26 to R29 ran on the machine that was replaced, and their folders were not
kept. Their figures below were read from their logs while the runs were
live and are given without the log excerpts and pictures that the other
records carry.

R26: the tree check and global route
------------------------------------

R26 placed with setup +39.6 ps, and the tree stage ended at +42.5 ps and
hold +1.9 ps. The tree check failed: 21 port registers were later than
55.5 ps after the mean, the worst ``u_fetch.beat_data[93]`` at +59.7 ps. It
sits on a useful-skew chain of two BUFx4 with 11 loads. The tree stage had
delayed 177 of the 185 registers under its guard band from input ports, with
84 buffers, and bounded the delay only by the estimate before the chains
were built and placed.

Global route's first pass left 134 overflows (M3 61, M5 61, M4 3, M6 9),
all within x 80 to 110 um and y 130 to 141 um: the mouth of channel 1
between the vertex store pairs, under the M7 corridor. The 133 ``disp_*``
pins stood in x 99.3 to 111.9 um above macro 5, and the 130 output buffers
of ``disp_*`` and the 128 input buffers of ``ret_data`` were placed in that
mouth. Setup before repair was -6.5 ps. The run was stopped in the stage's
repair.

R27: the useful-skew trim
-------------------------

Commits 4b485c6, c55d960 and 712d9a6 add a trim to the tree stage: once the
chains are built and legalized, it times the design again and takes the
last buffer off any chain whose latest register is more than 40 ps after
the mean, for at most three rounds. R27 restarted from R26's placed
database. Its first tree stage stopped with no clock arrival at a delayed
register (the trim read arrivals before the constraints were read again,
mended by c55d960), and its second found no chain to trim (it read
arrivals before timing was updated, mended by 712d9a6). The third trimmed
26 buffers, ended at +43.6 ps and hold +1.9 ps, and the tree check passed
with the latest port register +39.8 ps after the mean. Global route's first
pass then left 140 overflows (M3 55, M5 69, M6 12, M4 3, M2 1) at the same
mouth, with setup at -82.0 ps before repair, and the run was stopped.

R29 and R28: the dispatch pins
------------------------------

The overflows came from the ``disp_*`` pins' buffers in the mouth of
channel 1. Two places for the pins on the north edge were tried, each clear
of the M7 corridor:

- R29 (branch, not landed) put them above the rows west of the macro row,
  x 10.5 to 23.1 um. It placed at +53.0 ps and ended the tree stage at
  +59.3 ps and hold -0.2 ps, but the tree check failed: a tag register
  +81.4 ps after the mean, a spread of 111.1 ps and 1,684 hold buffers. It
  was stopped.
- R28 (commit c723e2c) put them above vertex store pair 0, west of the M7
  corridor, x 55.9 to 68.5 um. Placement ended at +37.9 ps and hold
  -4.1 ps. The tree stage trimmed 10 buffers and ended at +61.8 ps and hold
  -6.0 ps, with the tree check passed (port registers within +48.7 ps and
  -26.3 ps of the mean, 1,339 hold buffers). Global route left no overflow
  and ended at +38.3 ps and hold +10.2 ps (-16.4 ps before repair) in
  486 s. Detailed routing took 1,383 s for 610,549 um of wire and 695,139
  vias, with no antenna violation. The ECO stage's first round started at
  +5.8 ps, hold -0.1 ps and 4 slew misses, and the final database read
  +23.4 ps and hold +10.1 ps, with no Vt swap and 5,117 of 60,120 cells in
  LVT (8.5%). ``make signoff`` ended ``19 passed, 1 failed
  (gr-correlation)``, which counts the sign-off command's verdict as
  SIGNOFF PASS, but the verdict line's figures were not read. The
  global-route correlation read a largest difference of 48.1 ps, with 22 of
  the worst 1,000 endpoints beyond 30 ps.

R30: sign-off
-------------

R30 repeated R28 from a clean checkout. Every stage line that R28 gave was
the same in R30, and detailed routing ended with the same 695,139 vias, so
the flow repeats at its fixed thread counts across the two machines. It took
2 h 48 min to GDS, where R28's detailed routing alone took 1,383 s against
R30's 2,951 s.

::

    place: setup WNS 37.9 ps at the slow corner
    place: hold WNS -4.1 ps at the fast corner
    scan_reorder: 40 chains, 17 heads behind a clock gate replaced, 8288 scan inputs moved, leaf changes along the chains 8361 before and 1502 after, 10 repair buffers left without a load removed
    cts: useful skew: mean 405.0 ps; 84 of 97 registers under the 63 ps guard band from input ports delayed by 44 buffers
    cts: useful skew: chain 10 from clknet_leaf_166_clk_regs cut to 1 stages, its latest register was 49.8 ps after the mean
    cts: 1339 hold buffers added
    cts: setup WNS 61.8 ps at the slow corner
    cts: hold WNS -6.0 ps at the fast corner
    groute: setup WNS -16.4 ps before repair
    groute: setup WNS 38.3 ps at the slow corner
    groute: hold WNS 10.2 ps at the fast corner
    route: run time 2951 s
    eco: round1_before: setup WNS 5.8 ps, TNS 0.0 ps at the slow corner, hold WNS -0.1 ps at the fast corner, 4 slew misses
    eco: round2_before: setup WNS 23.4 ps, TNS 0.0 ps at the slow corner, hold WNS 10.1 ps at the fast corner, 0 slew misses
    eco_vt: 0 cells swapped to LVT, 0 swapped back for hold under 10.0 ps
    eco_vt: 5117 of 60120 core cells LVT (8.5%)
    final: setup WNS 23.4 ps at the slow corner
    final: hold WNS 10.1 ps at the fast corner

The trim cut 10 of the tree stage's chains to one buffer. Global route used
32.03% of its resources with no overflow. Detailed routing ended with no
violation.

.. image:: images/r30_final_path.png

The final database, drawn by ``make block-image BLOCK_IMAGE_PATH=1`` with the
final SPEF: the worst setup path at SS (+23.4 ps) in red, from dispatch's
``read_group`` to its ``entry_data``, the clock tree of ``clk`` in black and
the cells coloured by unit. The dispatch pins stand above pair 0, at the
north edge west of the hatched corridor.

``signoff run signoff/helicon_grf.toml -j 8 --record`` ended::

    SIGNOFF PASS helicon_grf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ===================  ===================
Figure                                      R24                  R30
==========================================  ===================  ===================
Verdict                                     PASS, 28 passed      PASS, 28 passed
Setup WNS at SS                             +29.3 ps             +23.4 ps
Hold WNS at FF                              +10.2 ps             +10.1 ps
Port registers over the window at SS        0 of 2,269, +45.5    0 of 2,263, +40.4
Slew pins over at SS, worst                 0, 285.4 ps          0, 287.5 ps
Clock-pin slew at TT                        37.1 ps              37.1 ps
Static IR drop, VDD and VSS                 1.94% and 1.56%      1.93% and 1.53%
Power on the workload at TT                 69.6 mW              69.7 mW
Wire, vias                                  590,952 um, 687,450  610,560 um, 695,302
Cells at synthesis, placed                  51,289, 60,263       51,401, 60,140
Utilization                                 70.3%                70.3%
Bench runs                                  16 of 16             16 of 16
Coverage, lines and branches                98.9%, 98.7%         98.9%, 98.7%
Mutants, all and control                    30 of 30, 19 of 20   29 of 30, 19 of 20
==========================================  ===================  ===================

The sign-off command's gate-level simulation ran the bench's twelfth run,
``test=shared_bus,core_pulse,stopped_hclk``, on the synthesized and the
final netlist, and both passed. The mutant check's survivors are 32 (bit 2
of fetch's push count stuck at 0 in the index queue's compare with 1),
which ``make formal`` proves equivalent, and 97, which it proves invisible
at the setup port.

Own checks and tables
---------------------

``make signoff`` then ran the project's own checks and remade the flow's
tables in 35 minutes. It ended ``19 passed, 1 failed (gr-correlation)``:

- The global-route correlation failed: mean -7.4 ps, sigma 14.3 ps, largest
  48.1 ps and 22 of the worst 1,000 endpoints beyond 30 ps, against R24's
  -6.8, 16.2, 76.5 and 76 with the same tables
  (``runs/tables/r30_gr_correlation.txt``). Its row stays in
  ``signoff/pending``, with R30's figures.
- Every other own check passed: the floorplan check (starting utilization
  48.2%), the scan shift simulation and its broken chain, the reset
  simulation with its fifth and sixth phases and its eight broken copies,
  the tree check on the tree stage's database (spread 96.2 ps, port
  registers within 48.7 ps of the mean, SRAM pins within 32.7 ps, 1,339
  hold buffers) and on the final one (spread 90.4 ps, port registers within
  40.4 ps, SRAM pins within 25.4 ps) and its broken tree, the views, the
  abstract check (1,120 free M7 tracks in the corridor) and its broken
  abstracts, the Liberty check at both corners (worst -0.19 ps at SS and
  -0.13 ps at FF) and its damaged views, the block picture and the
  integration figures.

The guard bands remade from R30 are 92, 69 and 43 ps for placement, the
tree stage and global route. The bands in use (106, 63 and 38 ps, remade
from R22) are each at least R30's WNS loss from its stage (32.0, 55.9 and
32.5 ps), though the tree stage's 95th percentile of loss (68.9 ps) is
above 63. The layer RC table remade from R30 holds every judged layer (M2
to M7) within 0.3% in R and 4.2% in C on the nets that did not set it
(``runs/tables/r30_guard_bands.txt``, ``r30_layer_rc.txt``). Neither is
used, because the tables remade from R24 failed the port window in R25 and
no run has tried the new ones with the trim.

What was not checked
--------------------

- R26 to R29's logs, congestion maps and pictures were lost with their
  machine. Their figures above cannot be checked again, and R28 is not
  counted as signed off.
- The bench cannot hold back the view synchronizer's resolution, so the
  late case of the fall of ``rst_n`` (each edge one later) is covered by
  the reset simulation's deposits and not by a bench run.
- The reset simulation has no phase with a pulse of ``rst_n`` between two
  ``hclk`` edges. The bench's ``test=core_pulse`` covers that case in RTL
  and in the sign-off command's gate-level simulation, without delays.
- The guard bands and layer RC table remade from R30 are kept in
  ``runs/tables/`` and are not used by the flow, which keeps those that R24
  signed off with.
