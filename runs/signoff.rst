Sign-off
========

The whole sign-off command (version 1.6d) has been run on the layout of the
release run R14 twice. The first run was part of R14's ``make signoff``,
without ``--record``, and is the release verdict::

    SIGNOFF FAIL helicon_grf (not signed off): 24 passed; failed: crossings, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The second (``signoff run signoff/helicon_grf.toml -j 6 --record``, on the
same layout from the same checkout) wrote R14's figures to
``runs/signoff.csv`` and ended::

    SIGNOFF FAIL helicon_grf (not signed off): 24 passed; failed: crossings; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both read the pending list of R12. The figures below are the release run's.

============  ======  ===================================================================
Check         Items   Result in R14
============  ======  ===================================================================
lock          2/2     pass
design        14/14   pass
bench         15/15   pass, 3,000 cycles per 1,000 triangles at L2 20 and 24
coverage      3/3     pass, 98.4% of lines and 98.5% of branches
mutants       2/2     pass, 29 of 30 and 19 of 20; survivors: the push count's bit 2
                      (proved equivalent by ``make formal``) and assembly's gate-15 copy
                      of ``take_when_ready`` stuck at 1
gatesim       22/22   pass on the synthesized and the final netlist
size          2/2     pass, 51,844 cells at synthesis, 63,554 placed
equiv         6/6     pass, with ``scan_en`` at 0
rtl           6/6     pass, with ``scan_en`` at 0
structure     7/7     pass
crossings     7/8     fail: the core reset synchronizer's first stage fed the handshake
                      gates' copy of its second stage too (fixed at 694bbb8)
placement     4/4     pass
macros        11/11   pass
grid          7/7     pass
routing       6/6     pass, 751,624 um of wire, 805,546 vias, 0 violations
antenna       0/0     not applicable, the kit has no antenna rules
power         4/4     pass, 70.9 mW on the workload run, 48.1 mW of it the SRAMs
ir            2/2     pass, 1.97% on VDD and 1.50% on VSS against 3%
drc           3/3     pass, 0 in the 66 windows drawn
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
corners       11/11   pass, one set of RC rules for both corners
parasitics    3/3     pass
slack         39/42   open: setup -47.3 ps in func at SS (55 endpoints, -1.30 ns), from
                      ``setup_ready`` to assembly's per-gate enable registers; hold
                      -5.9 ps at FF, 2 endpoints into tag entries
clocks        13/16   open: 514 of 2,266 port registers beyond the 55.6 ps window at SS,
                      worst ``u_assembly.g_setup[1].data[61]`` at +97.8 ps, and 514 at
                      TT and at FF too; clock-pin slew at TT 30.3 ps, met
electrical    11/13   open: 13 pins over the slew limit at SS, worst 347.8 ps
sdc           21/21   pass
constrained   19/19   pass
exceptions    3/3     pass
goals         4/4     pass, die 29,949 um2, aspect 1.500
record        13/17   fail in the first run on figures that differ from R12's record;
                      written in the second
============  ======  ===================================================================

``crossings`` and ``record`` were the only checks to fail outside the
pending list. The crossing fix (commit 694bbb8) was checked with
``signoff run --only crossings`` on a floorplan-stage netlist of its RTL,
which passed 8 of 8; it has not been taken to a layout. ``make signoff``
now passes ``--record``.

The slack, port window and slew items are open with their causes in
``signoff/pending``. Run R15, the flow of commit b5d8c9f from R14's
placement, ran the whole command too (``runs/r15_enable_placement.rst``):
setup -8.1 ps, hold -1.4 ps, 385 port registers outside the window at SS
and 9 slew pins, with the same crossing and record failures.

The command's notes say that power and IR drop count the SRAMs at the power
that the specification gives them, that power leaves out glitches, that
paths through the SRAMs use typical views, and that the DRC deck covers 66
of the die's 330 windows.

Run R18
-------

The whole command ran on R18's layout (``runs/r18_chain_order.rst``) from a
clean clone of commit 9003068, with ``--record``, and wrote R18's figures
to ``runs/signoff.csv``::

    SIGNOFF FAIL helicon_grf (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ======  ===================================================================
Check         Items   Result in R18
============  ======  ===================================================================
crossings     8/8     pass, the handshake gates on the core's own reset in a layout
slack         41/42   open: setup -18.6 ps at SS, 6 endpoints, -56 ps, from ``disp_ready``;
                      hold +10.1 ps
clocks        16/17   every measure passes: 0 of 2,266 port registers beyond the window
                      (worst 41.6 ps at SS), clock-pin slew 40.5 ps at TT; fails on its
                      pending row, which nothing failed under (removed)
electrical    13/14   every measure passes; fails on its pending row (removed)
routing       5/22    fail: 7,287 corner spacing errors on M2 to M6 and a few end-of-line
                      errors, after the ECO stage lost the router's patches (the routed
                      database before it passes 6 of 6; fixed at 2131d80)
drc           2/8     fail on the same classes, and on the 14 M2 wires below
lvs           6/7     fail: 14 wires of the database missing from the GDS, all on M2
size          2/2     pass, 51,698 cells at synthesis
mutants       2/2     pass, with the same two survivors as R14
power, ir     4/4,    pass, 69.5 mW; 1.99% on VDD and 1.65% on VSS
              2/2
============  ======  ===================================================================

Every other check passed as in R14. Routing, DRC and LVS had passed in R12,
R14 and R15; their failures here come from the ECO stage's two
rounds as R18 ran them.

The fixed ECO stage (2131d80), run again on R18's routed database and checked
with ``signoff run --only routing,drc,lvs,slack,electrical,clocks``, passed
routing (6 of 6), DRC (3 of 3) and LVS (7 of 7), with setup at -20.1 ps at SS
(8 endpoints, on the same ``disp_ready`` paths) and no slew miss
(``runs/r18_chain_order.rst``).

Run R22
-------

The whole command ran on R22's layout (``runs/r22_vt_closure.rst``), the
flow of commit b59ee26, with ``--record``, and wrote R22's figures to
``runs/signoff.csv``::

    SIGNOFF FAIL helicon_grf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ======  ===================================================================
Check         Items   Result in R22
============  ======  ===================================================================
slack         42/42   pass: setup +13.0 ps at SS (tag ``replay_select`` into
                      ``open_valid``), hold +9.3 ps at FF, output setup +40.0 ps
clocks        15/16   fail: 2 of 2,268 port registers beyond the 55.55 ps window at SS,
                      worst ``u_tag.g_bank[0].u_bank.g_entry[8].data[22]`` (head of scan
                      chain 11) at +70.7 ps; TT +50.6 ps and FF +39.1 ps met; clock-pin
                      slew 27.0 ps at TT
electrical    13/13   pass, 0 pins over, worst slew 284.7 ps at SS
routing       6/6     pass, 598,416 um of wire, 699,670 vias, 0 violations
drc           3/3     pass, 66 windows drawn
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
crossings     8/8     pass
power, ir     4/4,    pass, 69.7 mW; 1.88% on VDD and 1.61% on VSS
              2/2
mutants       2/2     pass, 29 of 30 and 19 of 20, survivors 32 and 97
size          2/2     pass, 51,698 cells at synthesis, 60,836 placed
============  ======  ===================================================================

Every other check passed. The port window item now stands in
``signoff/pending``; the clocks check run alone on R22 with that row
(``signoff run --only clocks``) ended ``SIGNOFF PARTIAL ... open: clocks``.

Run R24
-------

The whole command ran on R24's layout (``runs/r24_bridge_resets.rst``), the
flow and RTL of commit c0ef7e7, with ``--record``, and wrote R24's figures
to ``runs/signoff.csv``::

    SIGNOFF PASS helicon_grf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ======  ===================================================================
Check         Items   Result in R24
============  ======  ===================================================================
slack         42/42   pass: setup +29.3 ps at SS (``u_dispatch.read_group[0]`` into
                      ``entry_data[0][3]``), hold +10.2 ps at FF, output setup +42.8 ps
clocks        16/16   pass: 0 of 2,269 port registers beyond the 55.55 ps window at SS,
                      worst ``u_vertex_store.address[5]`` at +45.5 ps; TT +34.1 ps and
                      FF +29.1 ps; clock-pin slew 37.1 ps at TT
electrical    13/13   pass, 0 pins over, worst slew 285.4 ps at SS
routing       6/6     pass, 590,952 um of wire, 687,450 vias, 0 violations
drc           3/3     pass, 66 windows drawn
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
crossings     8/8     pass, ``rst_n`` into the bridge's ``hclk`` synchronizer under the
                      reset entry
power, ir     4/4,    pass, 69.6 mW; 1.94% on VDD and 1.56% on VSS
              2/2
bench         16/16   pass, with ``test=shared_bus``
coverage      3/3     pass, 98.9% of lines and 98.7% of branches
mutants       2/2     pass, 30 of 30 and 19 of 20, survivor 97
gatesim       24/24   pass on the synthesized and the final netlist
size          2/2     pass, 51,289 cells at synthesis, 60,263 placed
============  ======  ===================================================================

Every check that applies passed, so R24 is signed off. The pending list held
only the project's own correlation row.

Run R25
-------

The whole command ran on R25's layout (``runs/r24_bridge_resets.rst``), R24's
flow and RTL with the guard bands and layer RC table remade from R24, with
``--record`` in its own checkout; ``runs/signoff.csv`` keeps R24's figures::

    SIGNOFF FAIL helicon_grf (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks failed on 10 of 2,266 port registers beyond the window at SS (worst
``u_assembly.items[54]`` at +56.7 ps). Setup was +20.8 ps and hold +10.0 ps.
The head keeps R24's tables.

Run R30
-------

The whole command ran on R30's layout (``runs/r26_bridge_capture.rst``), the
flow and RTL of commit 2693db0, with ``--record``, and wrote R30's figures
to ``runs/signoff.csv``::

    SIGNOFF PASS helicon_grf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============  ======  ===================================================================
Check         Items   Result in R30
============  ======  ===================================================================
slack         42/42   pass: setup +23.4 ps at SS (``u_dispatch.read_group[0]`` into
                      ``entry_data[0][118]``), hold +10.1 ps at FF (a tag valid bit into
                      a tag entry's scan pin), output setup +57.5 ps
clocks        16/16   pass: 0 of 2,263 port registers beyond the 55.55 ps window at SS,
                      worst ``u_tag.g_bank[6].u_bank.valid[6]`` at +40.4 ps; TT +38.9 ps
                      and FF +38.3 ps; clock-pin slew 37.1 ps at TT
electrical    13/13   pass, 0 pins over, worst slew 287.5 ps at SS
routing       6/6     pass, 610,560 um of wire, 695,302 vias, 0 violations
drc           3/3     pass, 66 windows drawn
lvs           7/7     pass, with the SRAMs as black boxes by their LEF pins
crossings     8/8     pass, ``u_ahb.bridge_request`` and ``u_regs.bridge_acknowledge``
                      as synchronizer crossings, ``rst_n`` under the reset entry
power, ir     4/4,    pass, 69.7 mW; 1.93% on VDD and 1.53% on VSS
              2/2
bench         16/16   pass, with ``test=shared_bus,core_pulse,stopped_hclk``
coverage      3/3     pass, 98.9% of lines and 98.7% of branches
mutants       2/2     pass, 29 of 30 and 19 of 20, survivors 32 and 97
gatesim       24/24   pass on the synthesized and the final netlist, the twelfth run
                      (``shared_bus,core_pulse,stopped_hclk``) included
size          2/2     pass, 51,401 cells at synthesis, 60,140 placed
============  ======  ===================================================================

Every check that applies passed, so R30 is signed off. The pending list held
only the project's own correlation row.
