R22 The load-capped gate tapping and the threshold-voltage closure
=================================================================

R22 is one ``make signoff`` from a clean checkout of commit 53c1cb2 (the
flow of 19c4856: useful skew at the tree stage and gate tapping capped at
16 loads a net), with ``build/`` a link to an empty folder, on the RTL of
694bbb8. It ran to the end of the ECO stage. There the first ECO round's
reroute had cost 13 ps (below), and the threshold-voltage closure stage
(``make eco-vt``, commit d0bd743) was written and tried on the first round's
database. The run was then stopped as the final stage began, the checkout
brought to commit b59ee26, and ``make signoff`` started again in the same
build. Make found the inputs of every stage up to the ECO stage unchanged
(``flow: inputs of eco_vt changed`` was its first line) and ran the new
stage, the final stage, the whole sign-off command and the project's own
checks. The stages up to the ECO stage are therefore those that a clean run
of b59ee26 makes, at the same thread counts.

Stages
------

::

    place: setup WNS 31.1 ps at the slow corner
    place: hold WNS -4.7 ps at the fast corner
    cts: useful skew: mean 423.2 ps; 101 of 111 registers under the 55 ps guard band from input ports delayed by 36 buffers
    cts: 1356 hold buffers added
    cts: setup WNS 27.7 ps at the slow corner
    cts: hold WNS 1.5 ps at the fast corner
    cts: worst clock gate clock pin slew 108.7 ps, estimated
    groute: setup WNS -19.4 ps before repair
    groute: setup WNS 32.2 ps at the slow corner
    groute: hold WNS 12.5 ps at the fast corner
    route: run time 3527 s
    eco: round1_before: setup WNS -4.8 ps, TNS -9.1 ps at the slow corner, hold WNS -3.6 ps at the fast corner, 26 slew misses
    eco: round2_before: setup WNS -17.9 ps, TNS -118.2 ps at the slow corner, hold WNS -2.3 ps at the fast corner, 0 slew misses
    eco: after: setup WNS 5.2 ps, TNS 0.0 ps at the slow corner, hold WNS 10.0 ps at the fast corner, 0 slew misses
    eco_vt: before: setup WNS 5.2 ps, TNS 0.0 ps at the slow corner, hold WNS 10.0 ps at the fast corner
    eco_vt: pass 1: 10 cells swapped to LVT, setup WNS 13.0 ps, TNS 0.0 ps
    eco_vt: after: setup WNS 13.0 ps, TNS 0.0 ps at the slow corner, hold WNS 10.0 ps at the fast corner (10.0 ps with the scan enable free), 0 slew misses
    final: setup WNS 13.0 ps at the slow corner
    final: hold WNS 10.0 ps at the fast corner

=============================================  ==============  ==============
Figure                                         R20             R22
=============================================  ==============  ==============
Setup WNS, placement                           +31.1 ps        +31.1 ps
Setup WNS, tree stage                          +29.0 ps        +27.7 ps
Worst clock gate clock pin slew, tree stage    303.6 ps        108.7 ps
Hold buffers at the tree                       1,499           1,356
Setup WNS, global route                        +29.8 ps        +32.2 ps
Hold buffers at global route                   559             429
Detailed route, violations and run time        0, 2,116 s      0, 3,527 s
Wire after detailed route                      599,629 um      597,917 um
Slew misses before the ECO stage               43              26
Setup WNS after the ECO stage                  +5.7 ps         +5.2 ps
Slew misses after the ECO stage                23              0
Setup WNS after the closure stage                              +13.0 ps
=============================================  ==============  ==============

The tree
--------

The load cap of 19c4856 holds: the worst clock gate clock pin slew at the
tree stage fell from 303.6 ps (R20, 36 tag gates on one delay buffer) to
108.7 ps, and ``make clock-tree-check`` on the tree stage's database passed
(spread 84.2 ps at the slow corner against 111 ps, port registers 398.1 to
466.7 ps about a mean of 420.2 ps, SRAM clock pins within 11.6 ps, 1,356 hold
buffers against 1,500).

Slew before the ECO stage
-------------------------

The 26 pins over the limit on the routed database were all inputs of the
output port buffers (``output8677/A`` and its neighbours, up to 429.7 ps)
and four placement buffers (up to 333.5 ps): nets from registers deep in
the block to the buffers at the ports, whose routed length the placement
estimate undercounts. None was a clock pin, and the ECO stage's first round
repaired every one.

The ECO stage's first round
---------------------------

The first round repaired slew, sized for setup and repaired hold on the
extracted wires, and rerouted the 130 nets whose pins had moved. Setup fell
from -4.8 to -17.9 ps (TNS -9.1 to -118.2 ps), on the lookup compare from
``u_queue.queue_index[25]`` into ``u_tag.open_valid[12]``. Timed on the
routed database and on the first round's, the path differs in one arc:
``place7120``, the far load of a 100 um net (``net7120``, driven by
``place7121`` at x = 116 um, loads from x = 9 to 115 um), was upsized from
``BUFx6f`` to ``BUFx12f`` and moved by legalization, its net was routed
again with 23.4 fF of wire going to 25.4 fF, and its arc went from 89.5 to
125.4 ps. The round had chosen the resize on the old wires. The second
round, by sizing alone, brought setup back to +5.2 ps with 24 changes and
one restart of the detailed router (DRT-1231 on the scan enable pin of
``u_tag.g_bank[1].u_bank.valid[5]``, whose net's wires were removed).

The closure stage
-----------------

``make eco-vt`` swaps the RVT cells on the worst paths to their LVT twins,
which keep the outline and pin shapes, so no wire changes and the ECO
stage's extraction stays exact. On the first round's database (a trial
before the stage was committed) it took setup from -17.9 to +10.4 ps with
34 swaps in three passes and 209 s. In R22 it took the second round's
+5.2 ps to +13.0 ps with 10 swaps in one pass and 173 s, and undid none for
hold; 9.0% of the core cells are LVT. The final stage's own extraction read
the same +13.0 ps.

Sign-off
--------

::

    SIGNOFF FAIL helicon_grf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack`` passed every one of its 42 items: setup +13.0 ps at SS
  (``u_tag.g_bank[4].u_bank.replay_select[0]`` into ``u_tag.open_valid[9]``,
  the path in red in ``runs/images/r22_final_path.png``), hold +9.3 ps at FF
  (``scan_in[30]`` into a tag register's scan pin), output setup +40.0 ps.
  The pending row of R18 was removed before the sign-off command ran.
- ``electrical`` passed: no pin over the slew or capacitance limit at any
  corner, worst slew 284.7 ps at SS.
- ``clocks`` failed on one item of 16, ``port_skew/func/SS/clk``::

    fail port_skew/func/SS/clk: 0.070663 ns (at most 0.05555), u_tag.g_bank[0].u_bank.g_entry[8].data[22]$_DFF_P_/CLK at 0.4763, mean 0.4057; 2 of 2268 port registers over

  The same register reads +50.6 ps at TT and +39.1 ps at FF, inside the
  window; clock-pin slew at TT is 27.0 ps.
- ``routing`` (6 of 6), ``drc`` (3 of 3), ``lvs`` (7 of 7), ``crossings``
  (8 of 8), ``ir`` (1.88% on VDD, 1.61% on VSS), ``power`` (69.7 mW),
  ``mutants`` (29 of 30 and 19 of 20; survivors 32 and 97) and the rest
  passed. Wire 598,416 um, 51,698 cells at synthesis.

The port window miss
--------------------

``u_tag.g_bank[0].u_bank.g_entry[8].data[22]`` is the first register of
scan chain 11 (``reports/4_scan_chains.csv``), so ``scan_in[11]`` reaches
it, and the sign-off command counts it among the 2,268 port registers in
the functional mode too. R20's worst register beyond the window,
``u_tag.g_bank[5].u_bank.g_entry[13].data[16]``, was the head of chain 0.
The project's tree check left the scan ports out and counted 2,202 port
registers, so it passed R22 at the tree stage and on the final database.

The register is behind ``u_tag.g_bank[0].u_bank.g_entry[8].u_gate.u_icg``,
one of three tag gates (entries 0, 8 and 12 of bank 0) whose clock pins sit
on ``clknet_leaf_1_clk``, a leaf net of the register tree. The tree stage's
tapping reported them late with the level above full (16 loads), at +41 ps
in its first round and +67 ps in its second. On the final database their
clock pins arrive about 20 ps after those of the other tag gates (427 ps
against about 397 to 409 ps at the slow corner, with derates). Extraction
moved the mean register arrival from 420.2 ps (estimated at the tree stage)
to 405.7 ps and this register from about +61.5 to +70.7 ps after it.

Timed on the final database, an LVT clock gate in place of the RVT one
takes 9.6 ps off the register's arrival, short of the 15.1 ps needed, and
every cell after the gate on that branch is already LVT. The fix is at the
tree stage: take the chain ends from free registers near the mean, or give
these gates room on the level above. Neither has been run.

The tree check now counts the scan chains' inputs and outputs. Run on R22's
databases after the run, it finds the same 2,268 port registers as the
sign-off command and fails at the tree stage (1 beyond, +61.5 ps) and on the
final database (2 beyond, +70.7 ps).

Own checks and tables
---------------------

``make signoff`` ended ``18 passed, 2 failed``: the sign-off command and
``make gr-correlation``. The floorplan and scan check, the scan shift and
four-state reset simulations with their broken runs, the tree check on the
tree stage's and the final database (in its form before the chain ends
counted), its broken run, the views, the abstract and Liberty checks with
their broken runs (Liberty at FF: 5,544 figures within 1% or 0.5 ps, worst
+0.26 ps), the block picture and the integration figures passed.

``make gr-correlation`` over the worst 1,000 endpoints: mean +0.7 ps,
sigma 12.2 ps, largest 65.1 ps, 21 beyond 30 ps (R20: mean -0.2 ps, sigma
12.8 ps, 25 beyond), ``runs/tables/r22_gr_correlation.txt``. The guard
bands were remade as 106, 63 and 38 ps (R18's: 78, 55 and 32 ps), and the
layer RC table judged every layer from M2 to M7 within 0.1% in R and 0.9%
in C (``runs/tables/r22_guard_bands.txt``, ``r22_layer_rc.txt``).

The head fix
------------

Commit 4bd241b lets the scan reorder of the tree stage replace a chain head
that a gate clocks with the nearest flop of the chain that no gate clocks,
fed from the old head's scan input net. A trial of the tree stage alone, on
R22's placement database with the head's tables::

    scan_reorder: 40 chains, 18 heads behind a clock gate replaced, 8200 scan inputs moved, leaf changes along the chains 8285 before and 1489 after, 7 repair buffers left without a load removed
    cts: 1492 hold buffers added
    cts: setup WNS 28.6 ps at the slow corner
    cts: worst clock gate clock pin slew 107.5 ps, estimated

The tree check, counting the chain ends, passed on that database (2,270
port registers from 393.3 to 468.6 ps about a mean of 417.7 ps, so within
50.9 ps; spread 85.9 ps), and the scan shift simulation of it passed. The
latest port registers are now on the output side, which includes the chain
tails; the tails were not changed. R22's worst register moved 9.2 ps
further from the mean between the tree stage and extraction, so 50.9 ps
leaves little margin.

Not checked
-----------

The closure stage was tried on the first round's database before it was
committed, and run once in R22. A clean run of b59ee26 from an empty build
has not been made; the stages up to the ECO stage are R22's, whose inputs
make found unchanged. The head fix was tried at the tree stage only.
