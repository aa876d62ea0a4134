R23 to R25 The scan head change, and the register bridge's reset mend
======================================================================

R23, R24 and R25 each started as one ``make signoff`` from a clean checkout, with
``build/`` a link to an empty folder, at four and eight threads.

- R23 is commit 677c966: the flow of R22 with the stage guard bands and the
  layer RC table remade from R22, and the tree stage that heads each scan
  chain with a flop that no clock gate clocks (4bd241b), on the RTL of R22.
  It stopped in global route and was not run again, because the RTL changed.
- R24 is commit b28dbc1, which adds the register bridge's reset mend (design
  review CL10 and CL11) to 677c966. Its placement stage stopped on the new
  synchronizer (below). The checkout was brought to commit 4032951, which
  changes only the placement stage's setup check, and ``make signoff`` was
  started again in the same build. Make found the synthesis and floorplan
  inputs unchanged and ran every later stage, the whole sign-off command and
  the project's own checks. Commits that touch only the testbench, the
  documents, the crossing configuration and the pending list (up to c0ef7e7)
  were pulled into the checkout while the flow ran, before the sign-off
  command started. The figures are therefore those of c0ef7e7's flow and RTL.

R23: global route
-----------------

R23 reached the tree stage as R22's trial had: 19 chain heads behind a clock
gate were replaced, and the tree check counting chain ends passed with port
registers within 45.2 ps of the mean on estimated wires. Global route then
stopped::

    Total          3220612       1009605           31.35%             1 /  1 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

The first route left 3 overflows on M4 and M5 (it runs with
``-allow_congestion``), all in two 0.57 um cells at (88.4, 137.0), beside a
vertex store macro's write enable. The stage's later incremental routes do
not allow congestion, so the first of them failed. R24 routed the mended RTL
with no overflow (30.86% use), so the margin of the stage is thin rather than
gone. The stage was not changed in this run.

R24: the placement check
------------------------

The bridge's new synchronizer (``u_ahb.u_core_reset_sync``) samples ``rst_n``
at its first stage's D pin. ``rst_n`` has no input delay and is bounded by
``set_max_delay 1111`` from the port. The installed OpenSTA's ``check_setup``
lists such an endpoint as unconstrained, and the placement stage stopped::

    Warning: There is 1 unconstrained endpoint.
      u_ahb.u_core_reset_sync.stage$_DFF_P_/D
    Error: place.tcl, 12 place: check_setup found unconstrained or unclocked logic

Sign-off's constrained check passed the same netlist (an early run on the
floorplan database: ``timed by set_max_delay alone, with no port budget:
hresetn, rst_n``). Commit 4032951 keeps the stage's check and passes only an
endpoint that a bounded path from a port reaches. It was seen to fail when
the ``rst_n`` maximum delay was removed from the constraints (1 finding).

Stages
------

::

    place: setup WNS 51.2 ps at the slow corner
    place: hold WNS -4.0 ps at the fast corner
    scan_reorder: 40 chains, 17 heads behind a clock gate replaced, 8280 scan inputs moved
    cts: useful skew: mean 417.0 ps; 60 of 60 registers under the 63 ps guard band from input ports delayed by 46 buffers
    cts: 1353 hold buffers added
    cts: setup WNS 63.6 ps at the slow corner
    cts: hold WNS 0.1 ps at the fast corner
    cts: worst clock gate clock pin slew 81.8 ps, estimated
    groute: setup WNS 22.5 ps before repair
    groute: setup WNS 38.4 ps at the slow corner
    groute: hold WNS 11.6 ps at the fast corner
    route: run time 1415 s
    eco: round1_before: setup WNS -7.4 ps, TNS -7.4 ps at the slow corner, hold WNS -3.8 ps at the fast corner, 8 slew misses
    eco: round2_before: setup WNS 29.2 ps, TNS 0.0 ps at the slow corner, hold WNS 9.8 ps at the fast corner, 0 slew misses
    eco: after: setup WNS 29.3 ps, TNS 0.0 ps at the slow corner, hold WNS 10.2 ps at the fast corner, 0 slew misses
    eco_vt: 0 cells swapped to LVT, 0 swapped back for hold under 10.0 ps
    final: setup WNS 29.3 ps at the slow corner
    final: hold WNS 10.2 ps at the fast corner

The global route stage inserted 1,169 hold buffers, and detailed routing
ended with 0 violations and 590,892 um of wire. The flow took 1 h 27 min to
GDS (detailed route 24 min, ECO stage 31 min), against R22's 3 h 15 min. The
ECO stage's first round repaired all that it found, so its second round
changed 2 cells, and the closure stage found no path under +10 ps.

The port window
---------------

R22 failed only the port window at SS, on the head of scan chain 11 behind a
late tag clock gate (+70.7 ps against 55.55). R24's chain heads are flops
that no gate clocks, and the tree check counting chain ends tracked the
worst port register from the tree stage to sign-off:

==================================  ========  ========  ========
Database (wires)                    Mean      Latest    Margin
==================================  ========  ========  ========
Tree stage (estimated)              413.9 ps  460.6 ps  +46.7 ps
Global route (estimated)            415.7 ps  462.0 ps  +46.3 ps
Detailed route (extracted)          408.6 ps  454.0 ps  +45.4 ps
Sign-off                            408.6 ps  454.1 ps  +45.5 ps
==================================  ========  ========  ========

The latest registers are those that the tree stage's useful skew delays by
two stages for their input-port paths (``u_commit.slot_dispatched``,
``u_vertex_store.address[5]``), which it bounds at 40 ps after the mean at
that stage. The pending rows of the port window and of the tree check were
removed before the sign-off command ran, on the extracted figure.

Sign-off
--------

.. image:: images/r24_final_path.png

The final database, drawn by ``make block-image BLOCK_IMAGE_PATH=1`` with the
final SPEF: the worst setup path at SS (+29.3 ps) in red, the clock tree of
``clk`` in black and the cells coloured by unit.

``signoff run signoff/helicon_grf.toml -j 8 --record`` ended::

    SIGNOFF PASS helicon_grf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================================  ===================  ===================
Figure                                      R22                  R24
==========================================  ===================  ===================
Verdict                                     FAIL (clocks)        PASS, 28 passed
Setup WNS at SS                             +13.0 ps             +29.3 ps
Hold WNS at FF                              +9.3 ps              +10.2 ps
Port registers over the window at SS        2 of 2,268, +70.7    0 of 2,269, +45.5
Slew pins over at SS, worst                 0, 284.7 ps          0, 285.4 ps
Clock-pin slew at TT                        27.0 ps              37.1 ps
Static IR drop, VDD and VSS                 1.88% and 1.61%      1.94% and 1.56%
Power on the workload at TT                 69.7 mW              69.6 mW
Wire, vias                                  598,416 um, 699,670  590,952 um, 687,450
Cells at synthesis, placed                  51,698, 60,836       51,289, 60,263
Utilization                                 70.5%                70.3%
Bench runs                                  15 of 15             16 of 16
Coverage, lines and branches                98.4%, 98.5%         98.9%, 98.7%
Mutants, all and control                    29 of 30, 19 of 20   30 of 30, 19 of 20
==========================================  ===================  ===================

The one mutant that survives is 97, which ``make formal`` proves invisible at
the setup port. Survivors 5 and 108 of an earlier draw on the mended RTL,
both in the bridge's new logic, are killed by ``test=shared_bus`` since commit
7d2a3b3.

Own checks and tables
---------------------

``make signoff`` then ran the project's own checks and remade the flow's
tables. It ended ``18 passed, 2 failed``:

- The summary counted the sign-off command as failed, because
  ``scripts/signoff.sh`` compared the whole verdict line with ``SIGNOFF
  PASS`` and the command prints the design and the counts after it. Commit
  d6e7179 matches the start of the line instead. Tried on R24's log, it
  passes, and it fails on R22's FAIL line, a PARTIAL line and an empty one.
- The global-route correlation failed: mean -6.8 ps, sigma 16.2 ps, largest
  76.5 ps and 76 of the worst 1,000 endpoints beyond 30 ps, against R22's
  +0.7, 12.2, 65.1 and 21 (``runs/tables/r24_gr_correlation.txt``). Its row
  stays in ``signoff/pending``. The cause of the change was not traced.

Every other own check passed: the floorplan check, the scan shift
simulation and its broken chain, the reset simulation (with its fifth
phase) and its seven broken copies, the tree check on the tree stage's
database (spread 77.2 ps, port registers within 46.7 ps, 1,353 hold
buffers) and on the final one (spread 97.6 ps, port registers within
45.5 ps, SRAM pins within 10.0 ps) and its broken tree, the views, the
abstract check and its broken abstracts, the Liberty check at both corners
(worst -0.23 ps at SS and -0.19 ps at FF) and its damaged views, the block
picture and the integration figures.

The guard bands remade from R24 are 77, 72 and 46 ps for placement, the
tree stage and global route (R22's, which R24 used: 106, 63 and 38), and
the layer RC table remade from R24 holds every judged layer (M2 to M7)
within 0.2% in R and 3.4% in C on the nets that did not set it
(``runs/tables/r24_guard_bands.txt``, ``r24_layer_rc.txt``).

R25: the tables remade from R24
-------------------------------

R25 is one ``make signoff`` from a clean checkout of bc43781, which carries
those tables on R24's flow and RTL. Setup was +20.8 ps and hold +10.0 ps at
sign-off, and routing, DRC and LVS passed, but it ended::

    SIGNOFF FAIL helicon_grf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
    fail port_skew/func/SS/clk: 0.056708 ns (at most 0.05555), u_assembly.items[54]$_DFFE_PP_/CLK at 0.4572, mean 0.4005; 10 of 2266 port registers over

The tree check had shown it before the ECO stage: port registers within
48.6 ps of the mean at the tree stage, and 10 beyond 55.5 ps on the routed
database with extracted wires (worst ``u_assembly.items[54]`` at +56.6 ps),
all registers that the tree stage's useful skew delays. Commit 9177a65 puts
back the tables that R24 used, so the head's flow is R24's. R25 was stopped
after its sign-off command, so its own checks did not run.

What was not checked
--------------------

- R23's stop in global route was not traced beyond the congestion report,
  and the stage still fails on any overflow left after its repairs.
- The restart replaced the first placement attempt's stage logs. Its lines
  above come from a copy of its flow log, which is not committed.
