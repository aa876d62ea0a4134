Sign-off
========

The whole sign-off command (``signoff run signoff/helicon_grf.toml -j 10
--record``, version 1.6d) was run on the GDS, database and netlists of run
R12, in both modes (``func`` and ``shift``) at every corner. It wrote
``runs/signoff.csv``. Its pending list held rows for ``slack`` and
``electrical``, and the verdict line read::

    SIGNOFF FAIL helicon_grf (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ======  ===================================================================
Check         Items   Result in R12
============  ======  ===================================================================
lock          2/2     pass
design        14/14   pass
bench         15/15   pass, 3,000 cycles per 1,000 triangles at L2 20 and 24
coverage      3/3     pass, 98.4% of lines and 99.0% of branches
mutants       2/2     pass, 29 of 30 and 20 of 20
gatesim       22/22   pass on the synthesized and the final netlist
size          2/2     pass, 51,613 cells at synthesis
equiv         6/6     pass, with ``scan_en`` at 0
rtl           6/6     pass, with ``scan_en`` at 0
structure     7/7     pass
crossings     8/8     pass
placement     4/4     pass
macros        11/11   pass
grid          7/7     pass
routing       6/6     pass, 761,450 um of wire
antenna       0/0     not applicable, the kit has no antenna rules
power         4/4     pass, 70.7 mW on the workload run
ir            2/2     pass, 2.29% on VDD and 1.50% on VSS against 3% (R11: 2.03% and 1.16%)
drc           3/3     pass (R11: 30,327 V8 spacing errors)
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
corners       11/11   pass, one set of RC rules for both corners
parasitics    3/3     pass
slack         34/42   open: setup -108.7 ps in func at SS (75 endpoints, -4.40 ns);
                      output setup -14.0 ps at ``disp_data[30]``; hold -36.1 ps in
                      func at FF on two scan paths into the tag entries
clocks        11/16   fail: 571 port registers beyond the 55.6 ps window at SS, worst
                      the ``setup_data`` registers at +125 ps; 9 clock pins over 60 ps
                      of slew at TT, worst 113.6 ps
electrical    7/13    open: 45 pins over the slew limit at SS, worst 475 ps
sdc           21/21   pass
constrained   19/19   pass
exceptions    3/3     pass
goals         1/1     pass
record        0/0     figures written, not compared
============  ======  ===================================================================

The new grid passes DRC, and the clock root's input no longer appears among
the slew misses. IR drop rose by 0.26 and 0.34 points with one V8 cut a
crossing in place of an array and stays under the limit.

``clocks`` fails on a change of this run. The two delay buffers before each
of assembly's output clock gates made the ``setup_data`` registers, which
are port registers, later than the port window allows, and the mean arrival
that the window counts from fell from about 520 ps in R11 to 406 ps while
those registers stayed at 531 ps. The rest of that shift has not been
traced. The clock-pin slew misses at TT lie on the leaves of dispatch's
entry registers. The check was added to the pending list with these figures
after the whole run, and run again alone (``--only clocks``), which ended::

    SIGNOFF PARTIAL helicon_grf (not signed off): 0 passed; open: clocks; not run: lock, design, ...

The slack and slew misses come mostly from the ECO stage, whose slew repair
at 15% inside the limit put weak buffers on dispatch's fanout trees (see the
run record). Before that stage the extracted design stood at -79.6 ps of
setup and -1.2 ps of hold.

The command's notes say that power and IR drop count the SRAMs at the power
that the specification gives them, that power leaves out glitches, that
paths through the SRAMs use typical views, and that the DRC deck covers 20% of
the die.
