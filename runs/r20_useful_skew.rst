R19 to R21 Useful skew, and the gate tapping's slew
===================================================

Three clean ``make signoff`` runs, each from a clean checkout with
``build/`` a link to an empty folder, on the RTL of 694bbb8:

- R19, commit d792a12: the flow of R18 with the fixed ECO stage, the
  final stage's report and global route's legalization reach. Stopped in
  the sign-off command after the GDS, once R20 had shown the same tree fault.
- R20, commit 564fd4b: R19 and useful skew at the tree stage
  (``flow/scripts/useful_skew.tcl``). Whole sign-off, own checks and tables.
- R21, commit f421015: R20 with the gate tapping limited to nets of 16
  loads within 20 um of the gate. Stopped in global route, because its tree
  stage left two of assembly's output gates late (below).

R19 and R20 share their placement: the same inputs gave the same
placement report to the digit (setup +31.1 ps).

Stages
------

::

    R19 cts: 1397 hold buffers added
    R19 cts: setup WNS 16.4 ps at the slow corner
    R19 groute: setup WNS -18.1 ps before repair
    R19 groute: setup WNS 17.5 ps at the slow corner
    R19 eco: round1_before: setup WNS -3.4 ps, TNS -15.9 ps at the slow corner, hold WNS -12.4 ps at the fast corner, 51 slew misses
    R19 eco: after: setup WNS 0.7 ps, TNS 0.0 ps at the slow corner, hold WNS 10.0 ps at the fast corner, 25 slew misses

    R20 cts: useful skew: mean 422.4 ps; 101 of 111 registers under the 55 ps guard band from input ports delayed by 36 buffers
    R20 cts: 1499 hold buffers added
    R20 cts: setup WNS 29.0 ps at the slow corner
    R20 groute: setup WNS 2.4 ps before repair
    R20 groute: setup WNS 29.8 ps at the slow corner
    R20 eco: round1_before: setup WNS -5.9 ps, TNS -5.9 ps at the slow corner, hold WNS -5.0 ps at the fast corner, 43 slew misses
    R20 eco: round2_before: setup WNS 1.7 ps, TNS 0.0 ps at the slow corner, hold WNS 3.5 ps at the fast corner, 23 slew misses
    R20 eco: after: setup WNS 5.7 ps, TNS 0.0 ps at the slow corner, hold WNS 10.2 ps at the fast corner, 23 slew misses

=============================================  ==============  ==============  ==============
Figure                                         R18             R19             R20
=============================================  ==============  ==============  ==============
Setup WNS, tree stage                          -4.8 ps         +16.4 ps        +29.0 ps
Hold buffers at the tree                       1,204           1,397           1,499
Setup WNS, global route                        -13.4 ps        +17.5 ps        +29.8 ps
Hold buffers at global route                   1,368           593             559
Detailed route, violations and run time        0, 2,057 s      0, 2,362 s      0, 2,116 s
Wire after detailed route                      602,770 um      598,221 um      599,629 um
Setup WNS after the ECO stage                  -17.3 ps        +0.7 ps         +5.7 ps
Slew misses after the ECO stage                0               25              23
=============================================  ==============  ==============  ==============

Useful skew
-----------

In R18 dispatch's ``held`` registers sat beside the clock port at the west
edge and were the earliest registers on the tree, and the ``disp_ready``
paths into them were the only endpoints within 30 ps at sign-off. The tree
stage now clocks a register later when an input port reaches it short of
the guard band, it comes before the mean, and what it launches has the
slack. In R20 the step delayed 101 registers (fetch's AXI beat registers,
assembly's items, commit's slots, dispatch's ``held`` and a few in the
vertex store) on 36 buffers and left 10 whose launched paths had too little
slack for a 20 ps stage, five of them ``held`` registers, whose count
compare feeds dispatch's core table. The ``disp_ready`` paths went from +16.4 ps (R19)
to +29.0 ps at the tree stage, and at global route they were no longer the
worst. At sign-off the worst setup path of R20 at SS is the lookup compare
into ``u_tag.open_valid`` (+5.7 ps); at TT the worst is ``disp_ready`` into
``held`` at +164.7 ps.

Sign-off of R20
---------------

::

    SIGNOFF FAIL helicon_grf (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``slack`` failed only on its pending row: setup +5.7 ps at SS, hold
  +9.7 ps, output setup +58.5 ps. Every item of the check is met.
- ``electrical``: 23 pins over the 320 ps slew limit at SS, FF and in
  both modes (21 at TT), all clock pins of the tag's clock gates and one
  buffer of the gate tree, worst
  ``u_tag.g_bank[5].u_bank.g_entry[5].u_gate.u_icg/CLK`` at 384.9 ps.
- ``clocks``: 7 of 2,268 port registers beyond the window at each corner,
  worst ``u_tag.g_bank[5].u_bank.g_entry[13].data[16]`` at +79.4 ps, behind
  one of those gates. Clock-pin slew at TT 25.6 ps, met.
- ``routing``, ``drc`` and ``lvs`` passed, so the ECO stage's fix of
  2131d80 holds in a clean run. ``crossings`` passed 8 of 8. IR drop 1.88%
  on VDD and 1.62% on VSS, power 69.7 mW, 600,170 um of wire, 51,698 cells
  at synthesis. The mutant check caught 29 of 30 and 19 of 20; its
  survivors are 32 and 97, both now proved invisible at the ports
  (``doc/verification.rst``, Mutants).

The slew misses have one cause. The gate tapping of the tree stage moves a
late gate's clock pin one level up the tree per round, and in R19 and R20
its three rounds put 36 of the tag's gates on the output of
``delaybuf_26_clk``, a delay buffer ahead of the gate tree, over 57 x 31 um.
The tree stage estimated 303.6 ps at those pins and routing gave 385 to
405 ps. Nothing after the tree stage repairs a clock net, and the tree
check measures latency but not slew. R18's placement had not crowded any
net this way. The own tree check on R20's final database failed on the
spread (132.5 ps against 111), the gated registers behind those gates
reaching 507.3 ps.

The tapping fix
---------------

The tree stage now reports the worst slew at the clock gates' pins. R21
tapped a gate only onto a net with fewer than 16 loads and within 20 um of
one of them: its worst gate slew at the tree stage fell to 96.1 ps, but the
reach rule kept assembly's output gates 10 and 11 from moving up at all,
their registers came out up to 72.5 ps after the free registers' mean, and
the tree check found 101 port registers beyond the window (worst 62.0 ps).
R21 was stopped in global route. Commit 19c4856 keeps only the load cap and
taps the latest gates first, and run R22 took it from a clean checkout.

Not checked
-----------

R19's sign-off command was stopped after 6 minutes, so R19 has no sign-off
figures. R21 has none after its tree stage.
