R18 Scan chains by leaf, to GDS and sign-off
============================================

Run R18 takes R17's placement (RTL of 694bbb8, timing-driven placement of
commit cc79e3f, whose placement stage is unchanged since) through the flow of
commit 9003068: the tree stage with late gates tapped higher and the scan
chains ordered by clock leaf, global route with slew repair on the scan
enable, and the two-round ECO stage. The stages ran by hand in a folder of
their own, with the committed scripts of a clean clone of 9003068 called as
the recipes of ``flow/flow.mk`` call them, at the same thread counts, and the
whole sign-off command ran on the result with ``--record``, followed by the
project's own checks and the flow tables, as ``make signoff`` runs them. It
is not a release run: it was not made by one ``make signoff`` from a clean
checkout.

Stages
------

::

    scan_reorder: 40 chains, 8223 scan inputs moved, leaf changes along the chains 8328 before and 1453 after, 8 repair buffers left without a load removed
    cts: 1204 hold buffers added
    cts: setup WNS -4.8 ps at the slow corner
    cts: hold WNS -0.6 ps at the fast corner
    groute: setup WNS -7.0 ps before repair
    [INFO RSZ-0046] Found 1541 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1368 hold buffers.
    groute: setup WNS -13.4 ps at the slow corner
    groute: setup TNS -28.1 ps at the slow corner
    groute: hold WNS 14.2 ps at the fast corner
    [INFO DRT-0199]   Number of violations = 0.
    route: run time 2053 s
    eco: round1_before: setup WNS 1.0 ps, TNS 0.0 ps at the slow corner, hold WNS -15.6 ps at the fast corner, 20 slew misses
    eco: round2_before: setup WNS -23.8 ps, TNS -96.1 ps at the slow corner, hold WNS 4.2 ps at the fast corner, 0 slew misses
    eco: after: setup WNS -17.3 ps, TNS -48.7 ps at the slow corner, hold WNS 10.1 ps at the fast corner, 0 slew misses

==============================================  ==============  ==============  ==============
Figure                                          R14 (release)   R17             R18
==============================================  ==============  ==============  ==============
Hold buffers at the tree                        1,920           3,163           1,204
Hold buffers at global route                    1,965           3,208 (failed)  1,368
Setup WNS, global route                         -45.8 ps        -               -13.4 ps
Global route run time                           1,745 s         1,718 s         987 s
Detailed route run time                         3,062 s         -               2,057 s
Wire after detailed route                       751,015 um      -               602,770 um
Setup WNS, extracted before the ECO stage       -41.4 ps        -               -14.3 ps
==============================================  ==============  ==============  ==============

The chain order by leaf passed the tree stage's own check for the first time
(``make clock-tree-check``: spread 46.5 ps at SS, every port register within
24.5 ps of the mean, SRAM pins within 14.0 ps, 1,204 hold buffers against
1,500). Global route needed 1,368 hold buffers and legalized them; detailed
routing ended clean in 34 minutes, on a fifth less wire than R14.

The ECO stage
-------------

Two faults of the stage showed in this run, both fixed after it:

- The first round read the constraints on a fresh session before its SPEF,
  so the mean clock arrival, from which every port budget counts, was taken
  without wires, 14 ps low. It saw setup at +1.0 ps and hold at -15.6 ps,
  where the routed database reads -14.3 ps and -6.5 ps with the SPEF read
  first; it spent its hold buffers on that picture, and the second round,
  reading the right mean, found -23.8 ps on the ``disp_ready`` input paths
  that sizing alone could not mend. Commit 8544700 reads the SPEF before the
  constraints; the final stage had the same fault in its report (-2.0 ps
  against the ECO stage's -17.3 ps), fixed at d46c4fb.
- Each round wrote its database after extracting it, and extraction drops
  the router's patches. The sign-off command found no patched wire, and its
  routing check failed on 7,287 corner spacing errors on M2 to M6 and a
  handful of end-of-line errors, and its DRC on the same classes (M3.S.6:
  1,336, V1.M2.EN.2: 18,108 and others). The routed database before the
  stage passes the routing check (``signoff run --only routing`` on
  ``5_route.odb``), and R15's two-round ECO trial fails it alike. Commit
  2131d80 writes each round's database before its extraction, and runs each
  round in a session of its own.

The fixed stage on R18's routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the run, the ECO stage of commit 2131d80 ran again on R18's routed
database and its extraction, in a folder of its own. Its first round, in a
session of its own, read the SPEF before the constraints, and wrote its
database before extracting it::

    eco: round1_before: setup WNS -14.3 ps, TNS -33.5 ps at the slow corner, hold WNS -6.5 ps at the fast corner, 20 slew misses
    eco: round2_before: setup WNS -22.1 ps, TNS -80.6 ps at the slow corner, hold WNS 4.2 ps at the fast corner, 0 slew misses

That database passes the sign-off routing check (``signoff run --only
routing``: 6 of 6, 603,000 um of wire), where R18's own ECO output failed it
on 7,287 corner spacing errors. The first round still lost 7.8 ps of setup on
the ``disp_ready`` paths: a hold buffer went onto a load of the buffer
``place5669`` that these paths share (26.1 to 29.6 fF, +9.6 ps), and sizing
alone does not win it back. The second round ended at setup -19.6 ps (TNS
-63.3 ps), hold +10.1 ps and no slew miss (1,102 s and 1,189 s for the two
rounds), and the final stage, now reading the SPEF first, reported the same
-19.6 ps. The GDS stream gave no joined-path warning. The sign-off command
on the result (``--only routing,drc,lvs,slack,electrical,clocks``, from the
checkout of 9003068, so with R18's pending list)::

    PASS  lvs          7 of 7 items passed
    FAIL  electrical   13 of 14 items passed   (only its pending row, which nothing fails under)
    OPEN  slack        41 of 42 items passed   (setup -20.1 ps at SS, 8 endpoints, -66.8 ps, disp_ready to dispatch's held registers)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  clocks       16 of 17 items passed   (only its pending row, which nothing fails under)

So routing, DRC and LVS pass with the fixed stage, and the LVS item's 14 M2
wires were the lost patches.

Sign-off
--------

::

    SIGNOFF FAIL helicon_grf (not signed off): 22 passed; failed: routing, drc, lvs, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``clocks`` and ``electrical`` failed only on their pending rows, which
  nothing failed under any more: 0 of 2,266 port registers beyond the
  window at any corner (worst 41.6 ps at SS), clock-pin slew 40.5 ps at TT,
  no pin over its slew or capacitance limit. Both rows are gone.
- ``slack``: setup -18.6 ps at SS, 6 endpoints, -56 ps in all; the five
  that the report lists run from the ``disp_ready`` input to dispatch's
  ``held`` registers, which the
  timing-driven placement put beside the tag at the west edge, about 200 um
  along x and y from the port at the north edge; the tree clocks them about
  30 ps ahead of the mean. Hold met at +10.1 ps.
- ``routing`` and ``drc``: the ECO stage's lost patches (above).
- ``lvs``: 14 wires of the database missing from the GDS, all on M2; the
  GDS stream warned of 16 M2 wires whose end segment is a few nm long
  after a via, which KLayout's DEF reader joins. Reading the DEF with joined
  paths left the same 14 missing; with the fixed ECO stage (above) the
  warnings and the misses are gone.
- ``crossings`` passed (8 of 8): the handshake gates on the core's own
  synchronized reset (694bbb8) are in a layout for the first time.
- IR drop 1.99% on VDD and 1.65% on VSS, power 69.5 mW, 603,320 um of wire,
  51,698 cells at synthesis. The figures went to ``runs/signoff.csv``.

The picture is R18's final database, drawn by ``make block-image
BLOCK_IMAGE_PATH=1`` with its SPEF; the red line is the worst setup path,
-18.6 ps as sign-off reads it.

.. image:: images/r18_final_path.png
   :width: 100%

Own checks and tables
---------------------

Scan shift simulation (with the chain list by leaf) and its broken chain,
the four-state reset simulation and its broken copies, the floorplan check
on the placement, the tree check on the tree stage's and on the final
database and its broken tree, the views, the abstract check and its broken
abstracts, the Liberty check's broken views, the block picture and the
integration figures passed. ``make liberty-check`` failed at FF on
``disp_data[58]`` (5.28 ps against 4.84 ps allowed), and ``make
gr-correlation`` failed: mean -15.7 ps, sigma 16.8 ps, 138 of 1,000 beyond
30 ps. The layer RC table (every judged layer within 3.8%, M1 without a
routed signal) and the guard bands (78, 55 and 32 ps for placement, tree and
global route) were remade from this run: ``runs/tables/r18_*.txt``.
