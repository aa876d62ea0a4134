Flow
====

Helicon-GRF is synthesized by OpenROAD-flow-scripts (ORFS) and taken from
the netlist to GDS by the project's own OpenROAD stages. ORFS is used for
synthesis only, with the settings in ``flow/config.mk``. From the floorplan
on, each stage is a Tcl script under ``flow/scripts`` that reads the
previous stage's database and writes its own under ``build/flow``. Three
tables hold the block's own numbers. The first two are made from a routed
run of this block, and the third is set from the sign-off window before a
run:

- the layer RC table (``flow/tech/layer_rc.tcl``), with which every stage
  estimates its wires,
- the stage guard bands (``flow/tables/guard_bands.tcl``), the setup margins
  of placement, clock tree and global route,
- the clock tree targets (``flow/tables/clock_tree_targets.tcl``), against
  which the tree is measured.

The runs that made the figures below are recorded in ``runs/``, and the
table reports in ``runs/tables/``.

Running the flow
----------------

You need OpenROAD, Yosys with ``read_slang``, KLayout and Python 3 on PATH,
and ORFS in ``$FLOW_HOME`` with its ASAP7 platform. Run ``make final`` to
build the block from the RTL to GDS. Each target first builds the stages
before it that are out of date, so ``make route`` stops after detailed
routing. ``make`` alone stops after placement.

.. list-table::
   :header-rows: 1

   * - Target
     - Scripts
     - Saves, under ``build/flow``
     - Threads
     - Run time
   * - ``make tech``
     - ``flow/tech/make_tech.py``
     - ``tech/tech.tcl``, the merged libraries and the cell lists
     - 1
     - not recorded
   * - ``make synth``
     - ORFS synthesis with ``flow/config.mk``
     - ``results/asap7/helicon_grf/base/1_2_yosys.v``
     - 4
     - 150 s (R14)
   * - ``make floorplan``
     - ``floorplan.tcl``, ``scan_swap.tcl``, ``grid.tcl``
     - ``2_1_floorplan.odb``, ``2_2_scan.odb``, ``2_floorplan.odb``
     - 4
     - 86 s (R14)
   * - ``make place``
     - ``place.tcl``, which sources ``scan_stitch.tcl``
     - ``3_place.odb``
     - 4
     - 679 s (R17, timing-driven; R14: 227 s)
   * - ``make cts``
     - ``cts.tcl``, which sources ``clock_gates.tcl`` and
       ``scan_reorder.tcl``
     - ``4_cts.odb``, ``reports/4_scan_chains.csv``
     - 4
     - 958 s (R18)
   * - ``make groute``
     - ``groute.tcl``
     - ``4_groute.odb``, ``4_groute.guide``
     - 4
     - 987 s (R18; R17's 3,208 hold buffers took 1,718 s)
   * - ``make route``
     - ``route.tcl``
     - ``5_route.odb``
     - 8
     - 2,057 s (R18)
   * - ``make eco``
     - ``extract.tcl``, then ``eco.tcl``
     - ``eco/routed.spef``, ``5_eco.odb``, ``eco/repaired.spef``
     - 4, then 8
     - 49 s, then 2,003 s in two rounds (R18)
   * - ``make eco-vt``
     - ``eco_vt.tcl``
     - ``5_eco_vt.odb``
     - 8
     - 209 s (trial on R22's first ECO round)
   * - ``make final``
     - ``final.tcl``, then ``stream_gds.py`` in KLayout
     - ``final/helicon_grf.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
     - 4
     - 126 s, then 15 s (R18)

The synthesis stage also writes ``reports/1_synth_cells.txt``, the cell
count and area by type. The floorplan stage runs three OpenROAD sessions
in turn, as described in `Floorplan <floorplan.html>`__. What each later
stage repairs, and with which margins, is given in `Floorplan
<floorplan.html>`__, Routing and final views. Each stage writes its log to
``build/flow/logs`` and its reports to ``build/flow/reports``, and the run
time and peak memory of every session are appended to
``build/flow/logs/runtime.txt``. The floorplan, placement, tree, global
route, ECO and final stages fail when their log holds an STA message that
an object named in the constraints was not found.

The times are those of the release run R14 (``runs/r14_release.rst``),
2 h 4 min from synthesis to GDS; the whole ``make signoff`` with the
sign-off command and the project's own checks took 2 h 55 min.

OpenROAD sessions run at four threads (``openroad -threads 4`` and
``set_thread_count 4`` in ``session.tcl``), and ORFS synthesis with
``NUM_CORES=4``. Detailed routing and the ECO stage run at eight threads.
The count is pinned in ``route.tcl``, so that a route repeats exactly.

Content stamps
~~~~~~~~~~~~~~

A stage reruns when the content of its inputs changes, not when their dates
do. Each stage has a stamp, ``build/flow/stamps/STAGE.sha``, which holds a
SHA-256 hash over the content of its input files. The hash is computed
each time ``make`` needs the stage, and the stamp is rewritten only when
the hash differs, with the message ``flow: inputs of STAGE changed``. A stage's
output depends on its stamp alone, so touching a file starts nothing, but
an edit to a comment in a stage script reruns that stage. From the
floorplan on, each stamp holds the previous stage's database, so a stage
that writes a new database reruns the stages after it.

.. list-table::
   :header-rows: 1

   * - Stamp
     - Inputs hashed
   * - tech
     - ``make_tech.py``, ``layer_rc.tcl``, ``config.mk`` and the flavours
   * - synth
     - the RTL files that ``design.json`` lists, ``config.mk``,
       ``func.sdc`` and ``tech/dont_use.txt``
   * - floorplan
     - the netlist, the session files, ``floorplan.tcl``, ``scan_swap.tcl``
       and ``grid.tcl``
   * - place
     - ``2_floorplan.odb``, the session files, ``place.tcl``,
       ``scan_stitch.tcl`` and ``guard_bands.tcl``
   * - cts
     - ``3_place.odb``, the session files, ``cts.tcl``, ``clock_gates.tcl``,
       ``hold_guard.tcl``, ``scan_reorder.tcl`` and ``guard_bands.tcl``
   * - groute
     - ``4_cts.odb``, the session files, ``groute.tcl`` and
       ``guard_bands.tcl``
   * - route
     - ``4_groute.odb``, the session files and ``route.tcl``
   * - eco
     - ``5_route.odb``, the session files, ``extract.tcl`` and ``eco.tcl``
   * - eco_vt
     - ``5_eco.odb``, the session files and ``eco_vt.tcl``
   * - final
     - ``5_eco_vt.odb``, the session files, ``final.tcl`` and ``stream_gds.py``

The session files are ``session.tcl``, ``func.sdc``, ``tech/tech.tcl`` and
``flow/tech/layer_rc.tcl``. A change to the functional constraints
therefore reruns synthesis, whose stamp also holds them, and every stage
after it. A new RC table reruns every stage from the floorplan, and new
guard bands every stage from placement. Synthesis hashes the names and
contents of the RTL files only, so a change to the bench or sign-off fields
of ``design.json`` does not synthesize again.

Note that the netlist also depends on the date of ``tech/tech.tcl``. The
technology set-up is written again whenever its own stamp changes, after a
new RC table for example, and synthesis then runs again. In run R12 it gave
a netlist identical byte for byte to R11's, so a second synthesis does not
change the floorplan stamp on its own.

Technology set-up
-----------------

``make tech`` runs ``flow/tech/make_tech.py``, which writes the set-up that
every OpenROAD session sources (``build/flow/tech/tech.tcl``) and the cell
lists beside it. The script takes the kit's files by printing ORFS's own
variables with ``flow/config.mk`` and the chosen flavours, so the
libraries, LEFs and lists are exactly those that synthesis reads. It stops
when a clock, hold or tie cell that it names is missing from the merged
libraries.

.. list-table::
   :header-rows: 1

   * - Item
     - From the kit
     - Set-up
     - Reason
   * - Cell libraries
     - the NLDM views of each loaded flavour at the WC, TC and BC corners,
       five files a flavour (AO, INVBUF, OA, SEQ, SIMPLE)
     - merged into one library a corner, ``stdcells_SS.lib``,
       ``stdcells_TT.lib`` and ``stdcells_FF.lib``, with 404 cells in R12's
       build. A table template that two files define differently is renamed
       together with its uses.
     - The sessions read the slow library for setup and the fast one for
       hold, one file each, and ``synth_cells.py`` takes the cell areas from
       the slow one. No stage reads the typical library.
   * - SRAM macros
     - the LEF and the single typical Liberty view of each macro
     - read at both corners, next to the merged library
     - The kit ships no other view, so STA-1140 is expected, and
       ``func.sdc`` derates the macros' own delays by 10%.
   * - Flavours and the SLVT cap
     - RVT, LVT and SLVT
     - RVT and LVT are loaded (``FLOW_FLAVOURS`` in ``flow/flow.mk``). The
       cap is 25%, and the share allowed is 0 unless SLVT is loaded.
     - The plan allows at most 25% SLVT cells (`Plan <plan.html>`__,
       Targets). ``make check-floorplan`` counts them.
   * - Don't-use list
     - the kit's list, ``*x1p*``, ``*xp*``, ``SDF*`` and ``ICG*``
     - ``DFFHQx4`` is added
     - The kit's list is kept (`Plan <plan.html>`__, Size and floorplan,
       and `Design review <design_review.html>`__, DR13). The clock-gate
       wrapper instantiates ``ICGx1_ASAP7_75t_R`` and the scan stage swaps
       flops for ``SDFHx1_ASAP7_75t_R`` on purpose, which the list does not
       prevent. ``DFFHQx4`` has no scan twin (`Floorplan
       <floorplan.html>`__, Scan flops).
   * - Clock cells
     -
     - ``BUFx4``, ``BUFx8``, ``BUFx12f`` and ``BUFx16f``, and the
       ``CKINVDC`` inverters x8 to x16, in the fastest flavour loaded (LVT)
     - The tree is built from these buffers with ``BUFx12f`` at the root.
       No stage reads the inverter list.
   * - Hold buffer
     -
     - ``BUFx2`` in the slowest flavour loaded (RVT)
     - Listed for hold repair, but no stage passes it on, because
       ``repair_timing -hold`` takes no cell and chooses its own buffers.
   * - Tie cells
     - ``TIEHIx1`` and ``TIELOx1``, RVT
     - kept
     - Placement gives every tied input its own tie cell.
   * - Tap and fill cells
     - ``TAPCELL_ASAP7_75t_R``, the ``FILLER`` and ``DECAP`` cells
     - kept
     - Taps go every 25 um. The route and ECO stages fill with the
       ``FILLER`` cells only, because decap cells added after routing can
       break the spacing to the wires.
   * - Wire RC
     - the platform's table
     - ``flow/tech/layer_rc.tcl``, or the platform's table while that file
       does not exist
     - The table is fitted to this block's own extraction (see below). The
       platform's is kept as ``tech(platform_rc)``.

The script takes the clock cells from the fastest flavour loaded and the
hold buffer from the slowest. Neither choice is argued further in the
documents.

The lists below are from run R12's build of ``tech.tcl``. They come from
the committed script and ``flow/config.mk``, so every run with the same
flavours gets the same lists. The other entries of the file are paths of
the kit's files and of the merged libraries::

    set tech(flavours) {RVT LVT}
    set tech(slvt_max_pct) 25
    set tech(slvt_allowed_pct) 0
    set tech(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
    set tech(clock_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set tech(clock_inverters) {CKINVDCx8_ASAP7_75t_L CKINVDCx12_ASAP7_75t_L CKINVDCx16_ASAP7_75t_L}
    set tech(hold_buffers) {BUFx2_ASAP7_75t_R}
    set tech(tie_high) {TIEHIx1_ASAP7_75t_R H}
    set tech(tie_low) {TIELOx1_ASAP7_75t_R L}
    set tech(tap_cell) TAPCELL_ASAP7_75t_R
    set tech(fill_cells) {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
    set tech(site) asap7sc7p5t
    set tech(primary_flavour) R

The don't-use list goes to ORFS synthesis and to ``set_dont_use`` in the
placement, tree, global route and ECO stages. The tree stage names its root
buffer, port buffers and gate delay buffers by cell (``BUFx12f``,
``BUFx16f`` and ``BUFx4``, LVT), so these stay LVT whatever the flavours.

Layer RC table
--------------

``flow/tech/layer_rc.tcl`` gives the resistance and capacitance per um of
each routing layer, the mixed signal and clock wire that the placement
estimate uses, and the resistance of each via. Every stage sources it
through ``tech(set_rc)``. It is fitted to OpenRCX extraction with the
platform's rules, the same extraction that the ECO and final stages time
on, so that the stages estimate the wires that this block's router
actually draws.

Making the table
~~~~~~~~~~~~~~~~

``make rc-table`` reads the routed database before the ECO stage
(``build/flow/5_route.odb``) and runs in two steps.

First ``flow/tables/rc_sample.tcl`` walks every routed net and sums its
centre-line length on each layer and its vias on each cut layer, marking
clock nets apart. It then extracts the whole database with the platform's
OpenRCX rules and writes the SPEF. The walk comes first, because extraction
drops the router's patches from the wires. OpenRCX takes the wires' R and C
from its rules but the via resistance from the database, which the loaded
table sets, so the script also writes the via resistance that the
extraction used.

Then ``flow/tables/fit_layer_rc.py`` fits the table to the signal nets.

#. Each net's extracted R is the sum of its resistors less the via
   resistance that the extraction used, and its C is the sum of its ground
   and coupling capacitors, without pin capacitance.
#. The nets at least 2 um long are split into two halves by the CRC-32 of
   the net name. One half sets the table and the other judges it, so no
   judged net has set a value.
#. A least-squares fit over the fitting half's nets whose two longest
   layers carry at least 90% of their length gives R and C of each layer.
   A layer is fitted when it carries a fifth of at least 20 of those nets.
   A layer without enough data, or one that fits to zero or less, keeps the
   platform's value.
#. Each fitted layer is then calibrated on the fitting half's nets of which
   it carries at least 80%, so that the table's sum over those nets equals
   the extracted sum, and the layers are calibrated in turn until the
   values settle.
#. The signal and clock wire values are the layers' values weighted by the
   routed length of signal and of clock nets on each layer. The vias are
   copied from the platform's table.
#. Each layer is judged on the judging half's nets of which it carries at
   least 80%, when there are at least 20. It passes when the table's R and
   C, summed over those nets, are both within 5% of the extracted sums.

The script writes the table to ``flow/tech/layer_rc.tcl`` and its report to
``build/flow/tables/layer_rc_report.txt``. It exits with 1 when a judged
layer fails or when no layer can be judged. Note that the table is written
before the verdict, so a failed fit has still replaced the committed table.
To judge a fit first, set ``TABLES_RC_OUT`` to a file under ``build``. To
judge another table, the platform's for example, against the same
extraction, run ``make rc-check`` with ``TABLES_RC_CHECK`` set to it.

Content and fit
~~~~~~~~~~~~~~~

The committed table was fitted on the release run R14 by its ``make
signoff`` and takes effect from the next run; R13 to R15 ran with the table
fitted on R10. Its values, with the platform's beside them:

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - Platform R
     - C (fF/um)
     - Platform C
   * - M1
     - 70.42
     - 70.42
     - 0
     - 0
   * - M2
     - 30.47
     - 46.23
     - 0.1846
     - 0.1845
   * - M3
     - 31.78
     - 36.33
     - 0.1721
     - 0.1540
   * - M4
     - 18.30
     - 20.31
     - 0.2004
     - 0.1894
   * - M5
     - 19.12
     - 19.30
     - 0.2016
     - 0.1716
   * - M6
     - 12.00
     - 11.86
     - 0.1845
     - 0.1761
   * - M7
     - 12.60
     - 12.53
     - 0.2059
     - 0.1470
   * - Signal wire
     - 21.57
     - 32.32
     - 0.1883
     - 0.1733
   * - Clock wire
     - 25.88
     - 51.40
     - 0.1853
     - 0.1445

The vias keep the platform's resistance (17.2 ohm for V1 to V3, 11.8 ohm
for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm for V8). The tree and global
route stages estimate clock wires as M5 (``set_wire_rc -clock -layer M5``),
so they use the M5 row and not the clock wire row.

The latest table report is run R14's (``runs/tables/r14_layer_rc.txt``),
over 63,456 routed signal nets, none missing from the SPEF. Every judged
layer is within 5% of OpenRCX:

.. list-table::
   :header-rows: 1

   * - Layer
     - Judged nets
     - R, sum
     - C, sum
     - C, per-net error p50 and p90
     - Verdict
   * - M1
     - 0
     - 
     - 
     - 
     - not judged
   * - M2
     - 543
     - +0.0%
     - +2.0%
     - 7.8%, 19.4%
     - pass
   * - M3
     - 2,667
     - -0.0%
     - +0.1%
     - 7.8%, 19.2%
     - pass
   * - M4
     - 800
     - -0.0%
     - +0.7%
     - 11.3%, 47.8%
     - pass
   * - M5
     - 294
     - +0.0%
     - +1.2%
     - 10.7%, 27.2%
     - pass
   * - M6
     - 471
     - -0.0%
     - -1.9%
     - 14.7%, 47.1%
     - pass
   * - M7
     - 64
     - -0.2%
     - +0.0%
     - 11.2%, 20.8%
     - pass

Over every net of the judging half (16,780 nets) the table reads R 0.5% and
C 1.0% below the extraction. The per-net R error stays below 2% at the 90th
percentile on every layer. The calibration moved M5's capacitance 8.2% above
its joint fit and M2's 3.3%; the other layers moved less than 3%.

What the table does not judge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

M1 cannot be judged on this block. Signals are routed on M2 to M7, and M1
holds only the rails and the cells' own pins, so no routed net has any
length on M1 and no net is there to fit it or to judge it. As the header
of the table says, M1 is kept from the platform's table, with a resistance
of 70.42 ohm/um and a capacitance of 1e-10 fF/um, a value that the platform
set in place of a negative fit. No stage estimate puts a wire on M1, so the
value is not used either.

The vias are not judged, because the extraction takes its via resistance
from the table that was loaded before it, and a comparison would only
repeat the table. The report lists them as not judged. Clock nets take no
part in the fit or the verdict. The spread of single nets about the layer
value (the p50 and p90 columns) is reported but not judged, because it
comes from each net's own surroundings, which a value per um cannot hold.

Stage guard bands
-----------------

Placement, the clock tree and global route each repair setup to a margin,
their guard band, which is the slack that the stage's estimate loses to
extracted sign-off. The bands are in ``flow/tables/guard_bands.tcl``.
``place.tcl`` repairs setup once to its band, and ``cts.tcl`` and
``groute.tcl`` twice, the second time after their hold buffers are
legalized. The ECO stage works on extracted wires and uses a fixed margin
of 20 ps instead.

``make guard-bands`` dumps the worst setup slack of every constrained
endpoint at the slow corner (``flow/tables/endpoint_slack.tcl``) from four
databases:

- placement (``3_place.odb``), with ideal clocks and wires estimated from
  placement,
- the clock tree (``4_cts.odb``), with propagated clocks and clock wires
  estimated on M5, as the tree stage estimates them,
- global route (``4_groute.odb``), estimated from the route guides stored
  in the database,
- sign-off, the routed database before the ECO stage (``5_route.odb``)
  with the SPEF of ``make rc-table``, read for both corners.

The stage dumps use the flow's RC table unless ``TABLES_STAGE_RC`` names
another. Every dump after placement reads the constraints again after its
parasitics, so that port budgets count from the mean clock arrival under
those parasitics. The sign-off dump stops when more than a tenth of the
nets have drivers without extracted parasitics.

``flow/tables/guard_bands.py`` then computes each stage's loss per endpoint
as its slack at the stage minus its extracted slack, so a positive loss is
slack that sign-off takes away. It takes the 100 endpoints with the worst
extracted slack that both dumps hold, and the guard band is the 95th
percentile of their losses, rounded up to a whole ps and never below 0. It
writes ``flow/tables/guard_bands.tcl`` and a report in
``build/flow/tables/guard_bands_report.txt``.

The current bands are run R14's losses (``runs/tables/r14_guard_bands.txt``),
over 23,777 endpoints. Sign-off slack was -49.8 ps on that routed database
before its ECO stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Guard band (ps)
     - Loss, median (ps)
     - Loss, p95 (ps)
     - Loss, max (ps)
     - Stage WNS (ps)
     - WNS loss (ps)
   * - place
     - 186
     - 105.9
     - 185.4
     - 188.2
     - -14.7
     - 35.1
   * - cts
     - 105
     - 47.4
     - 104.4
     - 109.0
     - -23.2
     - 26.6
   * - groute
     - 41
     - 5.1
     - 40.6
     - 56.6
     - -45.8
     - 4.0

The plan asks that each band be no smaller than the slack lost from its
stage (`Plan <plan.html>`__, Targets). ``guard_bands.py`` therefore takes
the larger of the 95th percentile and the stage's WNS less the sign-off WNS,
and on R14 the percentile was the larger at every stage. R14 itself ran with
R11's bands (124, 128 and 57 ps), and its placement lost 61 ps more than its
band at the 95th percentile: the placement's estimate, with ideal clocks,
sees none of the clock skew that the later stages time.

Global-route correlation
------------------------

``make gr-correlation`` holds the global route's setup estimate against
extraction, endpoint by endpoint, on the same netlist. It uses the global
route dump and the sign-off dump described above, taken from
``4_groute.odb`` and from ``5_route.odb``, which holds the global route's
netlist because the ECO stage has not yet changed it. Each dump also lists
the netlist without filler, tap and decap cells, and
``flow/tables/gr_correlation.py`` fails without comparing any slack when
the two differ.

It then takes the 1,000 endpoints with the worst extracted slack and
computes, for each, the global route slack minus the extracted slack. The
target is that every one of them lies within 30 ps (`Plan <plan.html>`__,
Targets), and the script passes only when none lies beyond. The pairs go to
``build/flow/tables/gr_correlation.csv`` and the summary to
``gr_correlation.txt`` beside it.

.. list-table::
   :header-rows: 1

   * - Run and stage RC table
     - Mean (ps)
     - Sigma (ps)
     - Largest (ps)
     - Beyond 30 ps
   * - R10, platform's table
     - +33.3
     - 24.1
     - 127.8
     - 453
   * - R10, table fitted on R10
     - +12.2
     - 15.6
     - 75.8
     - 102
   * - R11, table fitted on R10
     - +11.1
     - 16.6
     - 73.0
     - 84
   * - R14, table fitted on R10
     - +11.0
     - 15.2
     - 65.3
     - 103
   * - R18, table fitted on R14
     - -15.7
     - 16.8
     - 60.4
     - 138
   * - R20, table fitted on R18
     - -0.2
     - 12.8
     - not kept
     - 25
   * - R22, table fitted on R18
     - +0.7
     - 12.2
     - 65.1
     - 21
   * - R24, table fitted on R22
     - -6.8
     - 16.2
     - 76.5
     - 76
   * - R30, table fitted on R22
     - -7.4
     - 14.3
     - 48.1
     - 22

Run R14's report (``runs/tables/r14_gr_correlation.txt``) read 11.0 ps
more slack at global route than extraction on average, with 897 of the
1,000 endpoints within 30 ps. In run R10 the misses lay in dispatch, where
long M6 and M7 feeds from x1 drivers carried 1.45 times the estimated
capacitance, most of it coupling, and the fanout-10 buffer trees of
``read_group`` carried twice the estimated vias. Three changes of the
estimate have been measured: the fitted table of R10, its calibration from
R11, and the table remade from R14, first used in R18.

R18's report (``runs/tables/r18_gr_correlation.txt``) turned the mean
round to -15.7 ps, global route now reading less slack than extraction,
with a sigma of 16.8 ps and 138 endpoints beyond 30 ps. Its misses were
sorted by class with ``scripts/probes/wire_cap.tcl`` and
``scripts/probes/wire_cap_compare.py``, which sample the wire capacitance
of up to 300 nets in each class of pin count on the global route database
(estimated from its guides) and on the routed database (from the tables'
SPEF), in ``runs/tables/r18_wire_cap.txt``:

.. list-table:: Wire capacitance at global route over extraction, run R18
   :header-rows: 1

   * - Nets
     - Pins
     - Sampled
     - Median ratio
     - Ratio of sums
   * - signal
     - 2
     - 162
     - 2.17
     - 1.34
   * - signal
     - 3 to 8
     - 600
     - 1.29 to 1.33
     - 1.22 to 1.27
   * - signal
     - 9 and more
     - 557
     - 1.11 to 1.18
     - 1.10 to 1.14
   * - clock
     - 2
     - 48
     - 2.14
     - 1.45
   * - clock
     - more than 16 (leaves)
     - 298
     - 1.30
     - 1.28

The layer table is fitted on routed wire, so its capacitance per micron is
right, and the excess is wire length: the guides of a net run from gcell
centre to gcell centre, and a net inside one or two gcells gets about twice
its routed length. The clock tree shows the same excess. On R18's databases
``scripts/probes/clock_groups.tcl`` gives the free registers' mean latency
at the slow corner as 424.7 ps at global route and 398.5 ps extracted, and
the gated registers' as 437.6 and 428.5 ps, so the free registers came out
26 ps earlier than estimated and the gated ones 9 ps. Of the 1,000 endpoints, 436 are commit's ``returned`` registers, fed
by one enable through a buffer tree, whose worst path starts at a
different register at global route than after extraction, and they carry
a mean of -27 ps. A per-layer table cannot take out an excess that depends
on a net's extent in gcells, so the target stays in ``signoff/pending``.
With the table fitted on R18, R20 and R22 came closest (R22: mean +0.7 ps,
sigma 12.2 ps, 21 beyond 30 ps, ``runs/tables/r22_gr_correlation.txt``).
R24, with the table fitted on R22 and the mended bridge RTL, read -6.8 ps,
16.2 ps and 76 beyond (``runs/tables/r24_gr_correlation.txt``), and R30,
with the same table, the bridge's second reset mend and the dispatch pins
moved, -7.4 ps, 14.3 ps and 22 beyond (``runs/tables/r30_gr_correlation.txt``).
The misses of neither were sorted by class.

Clock tree
----------

``make cts`` builds the trees of ``clk`` and ``hclk`` on the placed design
(``flow/scripts/cts.tcl``). The reasons for each step and the figures
behind them are in `Floorplan <floorplan.html>`__, Clock tree.

The nine SRAM clock pins are taken off ``clk`` first, and the stage stops
if it finds another number. The tree builder then builds both trees from
the set-up's clock buffers with ``BUFx12f`` at the root, leaf clusters of
at most 40 um and 20 sinks, and no non-default rule. Each clock port gets a
``BUFx16f`` of its own at the port. Each SRAM gets a buffer beside its
clock pin, of the same cell as its nearest leaf buffer and fed from the net
above that leaf. After legalization, every clock buffer with three loads or
more that stands over 20 um from the centre of its loads, and is driven by
another buffer, is moved beside the load nearest that centre and legalized
again.

The clock gates are then balanced as a stage of the tree
(``flow/scripts/clock_gates.tcl``), by static timing on the legalized tree
at the slow corner:

#. When the registers behind clock gates are late on average against the
   free registers, buffers are taken out of the builder's delay chain
   ahead of the register tree, as many as bring the two means nearest,
   judged by the arrival after each buffer of the chain.
#. Each gate whose registers are late by more than 10 ps against the
   mean of the free registers has its clock pin moved one level up its
   branch of the tree, to the net that feeds its buffer, in up to three
   rounds; a net driven by a clock port's own buffer is never tapped. A
   trial that moved each gate at once to the net whose nearest load
   arrived early enough put 110 gates on the tree's top nets in its second
   round, and their added wire made gates up to 179 ps late. A gate is
   moved only onto a net of fewer than 16 loads, the latest gates first,
   and a gate left late because the level above is full is reported: in
   R19 and R20 the three rounds put 36 tag gates on one delay buffer's
   output (303.6 ps of slew estimated at their clock pins, 23 sign-off
   slew misses), and in R22 the worst gate pin slew at the stage was
   108.7 ps. The stage prints that figure. R22 also showed the cost: three
   tag gates of bank 0 stayed on a leaf net, and the head of scan chain 11
   behind one of them missed sign-off's port window by 15.1 ps.
#. For each gate, the mean latency of its registers is compared with the
   mean of the free registers, and one ``BUFx4`` (about 20 ps) is put
   before the gate's clock pin for every 20 ps by which its registers are
   early, rounded to the nearest.
#. A second pass adds one where the first fell short. A gate whose
   registers are still late is reported.

Registers that an input port of ``clk`` reaches with setup slack under the
stage's guard band are then clocked later where the tree has them early
(``flow/scripts/useful_skew.tcl``). The input budgets count from the mean
register latency, so a capture register ahead of the mean loses that much
of its port's budget. Each such register gets one ``BUFx4`` before its
clock pin for every 20 ps of slack that it lacks, rounded up, but no more
than keeps it within 40 ps after the mean and leaves the paths that it
launches at the guard band. Registers on one leaf net with the same
number of stages share a chain. A loaded chain is slower than 20 ps a
buffer, so each chain is measured once it is built and placed, and a
buffer is taken off a chain whose latest register is more than 40 ps after
the mean, in up to three rounds. In run R26, which had no such trim, a
chain of two buffers with 11 of fetch's ``beat_data`` registers on it put
them 59.7 ps after the mean at the end of the stage, past the port window.
In run R30 the trim cut 10 chains to one buffer, and the latest port
register ended 48.7 ps after the mean at the tree stage and 40.4 ps after it
at sign-off.
The hold repair that follows covers the margin that the delayed input
paths lose. In run R18 dispatch's ``held``
registers stood next to the clock port, the earliest on the tree, and the
``disp_ready`` paths into them were the only endpoints within 30 ps at
sign-off (-20.1 ps). On R18's tree database the step put 14 of them on 4
buffers, two stages each, and the stage's worst setup slack went from
-1.8 to +50.8 ps.

The scan chains are then ordered by clock leaf between their first and
last units (``flow/scripts/scan_reorder.tcl``, `Floorplan
<floorplan.html>`__, Scan flops). A head that a clock gate clocks is first
replaced by the nearest flop of its chain that no gate clocks, because
``scan_in`` makes the head a port register for the sign-off window. The
order is written to
``build/flow/reports/4_scan_chains.csv``. With the tree in place, clocks are
propagated and the constraints read again, so the port budgets count from the mean arrival. Setup is repaired
to the stage's guard band and hold with a 5 ps margin, with ``scan_en``
released and the ``setup_ready`` port's nets kept free of hold buffers. The
cells are legalized with a reach of 80 um across and 100 um along the
macros, setup is repaired again, and the stage writes ``4_cts.odb`` with
its reports in ``build/flow/reports/4_cts_*.rpt``.

Measuring the tree
~~~~~~~~~~~~~~~~~~

``make clock-tree-check`` runs ``scripts/clock_tree_check.tcl`` on
``4_cts.odb`` with wires estimated from placement and clock wires on M5.
``make clock-tree-check-final`` runs it on the final database with its
extracted wires. Neither target builds its database, and a missing
database fails the check.

The check measures the latency of every ``clk`` sink at the slow and fast
corners and prints the count, earliest, mean, latest and spread of each
group. The groups are the registers behind a clock gate (gated) and the
others (free), the registers on a path from a data input or to a data
output (port input, port output) and the others (inner), the SRAM clock
pins, and the clock gates' own clock pins. The mean that the windows count
from is that of all ``clk`` registers, as for the port budgets. The targets
are in ``flow/tables/clock_tree_targets.tcl``:

.. list-table::
   :header-rows: 1

   * - Target
     - Value
     - Measured
   * - Port registers from the mean
     - 55.5 ps
     - each register, at each corner
   * - SRAM clock pins from the mean
     - 55.5 ps
     - each pin, at each corner
   * - Spread of all ``clk`` registers
     - 111 ps
     - latest less earliest, at the slow corner
   * - Hold buffers
     - 1,500
     - cells named ``hold*``, on ``4_cts.odb`` only

The window is the sign-off command's, 5% of the 1,111 ps period, and the
spread is twice the window. The hold buffer target is about two thirds of
run R12's 2,283. `Floorplan <floorplan.html>`__, Clock tree, Targets gives
the reasons. Each miss is printed on a line that begins with ``MISS``, and
the check ends with ``CLOCK TREE PASS`` or with ``CLOCK TREE FAIL`` and exit
status 1.

``make clock-tree-check-broken`` runs the check on the tree stage's
database as it is and again with three ``BUFx2`` buffers before the clock
pin of assembly's first output clock gate, and passes only when the broken
tree misses more port registers than the intact one (on R13's tree: 64
against 0). The targets were set before run R13 and are not changed after
it. On the release run R14 the tree stage met the spread (89.0 ps) and the
SRAM window, and missed the port window (199 registers, worst +61.7 ps on
estimated wires) and the hold buffer count (1,920); on the final database
the spread was 148.6 ps with 512 port registers outside the window, as
sign-off found (``runs/r14_release.rst``).

Starting a new block
--------------------

Copy the flow as it stands and change what belongs to the block. The
scripts have no switches for another design. The block's facts are written
into them, and each stops when it does not find what it expects, such as
eight ``fakeram_256x128`` macros and one ``fakeram7_256x32``, nine SRAM clock
pins or a ``scan_en`` net.

.. list-table::
   :header-rows: 1

   * - File
     - What to change
   * - ``Makefile``
     - nothing in the flow part, which is the includes of ``flow/flow.mk``
       and ``flow/tables/tables.mk``
   * - ``design.json``
     - the RTL file list, which synthesis and lint read
   * - ``flow/config.mk``
     - ``DESIGN_NAME``, the macros' LEFs and Liberty views, the flavours
       and the synthesis options
   * - ``flow/flow.mk``, ``flow/scripts/floorplan.tcl``,
       ``flow/scripts/final.tcl``
     - the block name, which is written in the results path, in
       ``link_design``, in the final views and in the GDS stream (and in
       ``flow/views.mk`` for the hand-off views), and the pattern of the
       macros that have no layout
   * - ``flow/constraints/func.sdc``, ``shift.sdc``
     - clocks, uncertainty, port budgets, drivers, loads, derates and
       exceptions, arranged by clock and interface. Keep the budgets
       counting from the mean clock arrival (``at_mean_arrival``), as
       sign-off counts them.
   * - ``flow/scripts/floorplan.tcl``
     - the die, derived as in `Floorplan <floorplan.html>`__, Outline, the
       macro plan, which finds the macros by master and index, and the pin
       plan, which spreads each bus over the tracks of its edge and places
       the other pins by interface
   * - ``flow/scripts/scan_swap.tcl``, ``scan_stitch.tcl``
     - the flop and scan cells, the scan enable, the clocks and the number
       and length of the chains
   * - ``flow/scripts/grid.tcl``
     - the strap pitch, which follows the macro pair pitch, the macro grids
       by cell name and the M7 corridor. Keep one M8 to M9 cut a crossing.
   * - ``flow/scripts/cts.tcl``, ``clock_gates.tcl``
     - the SRAM count and clock pin name, the clock ports, the root and
       port buffers, and the ports whose nets are kept free of hold buffers
   * - ``flow/scripts/groute.tcl``
     - the layer adjustments, from your own track budget
   * - ``flow/tech/layer_rc.tcl``
     - remove it, so that the first run uses the platform's table, or keep
       this block's. Either is replaced from your first routed run.
   * - ``flow/tables/guard_bands.tcl``
     - set all three bands to 0 for the first run. Placement stops without
       the file.
   * - ``flow/tables/clock_tree_targets.tcl``
     - the windows and spread from your period and sign-off window, and the
       hold buffer count, set before the run that they judge
   * - ``scripts/check_floorplan.tcl``, ``scripts/clock_tree_check.tcl``
     - the block's own pins, macros, chains and clock gates

``session.tcl``, ``place.tcl``, ``route.tcl``, ``extract.tcl``,
``eco.tcl``, ``make_tech.py`` and the table scripts need no change for
another ASAP7 block with a ``scan_en`` port. The placement density (0.60)
and fanout limit (16) in ``place.tcl`` are this block's choices.

Remaking the tables
~~~~~~~~~~~~~~~~~~~

Make the tables from your first routed run, in this order:

#. Run the flow to ``make route``. The tables read ``5_route.odb``, the
   routed database before the ECO stage, and never the final one.
#. Run ``make rc-table`` and read its verdict. It writes
   ``flow/tech/layer_rc.tcl``.
#. Run ``make guard-bands``. Its stage dumps depend on the RC table, so
   they are taken again with the new one. It writes
   ``flow/tables/guard_bands.tcl``.
#. Run ``make gr-correlation`` to record how far the global route's
   estimate, now with the new table, lies from extraction.
#. Copy the three reports from ``build/flow/tables`` to ``runs/tables``
   under the run's name, and commit them with the two tables. The next run
   repeats every stage, synthesis included, because the RC table is in the
   stamps of the technology set-up and of every stage from the floorplan
   on.

Traps met on this block
~~~~~~~~~~~~~~~~~~~~~~~

- ODB-0445. The tree has used no non-default rule since its first run
  (R07), because with one the later ``repair_timing`` is known to stop on
  ODB-0445 on this kit. No run of this block has tried one.
- DPL-0036. In run R07 the default legalization reach of 27 um left 12 hold
  buffers unplaced in the channels between the macros of a pair. The tree
  stage legalizes with a reach of 80 um across and 100 um along the macros.
- RSZ-0074. In run R11 the ECO stage repaired setup before slew, and
  ``repair_design`` then stopped on the resized cells' stale global routes.
  Keep slew repair ahead of setup repair there.
- DRT-1231. The ECO stage's detailed route stopped on pins without an
  access point, next to moved or new cells, in runs R10 and R12 (twice in
  R12). The stage now removes the wires of that pin's net only and routes
  again, at most three times, and it stops when the pin is on a clock net.
  Each restart took about 12 minutes in R12.
- The M8 to M9 cuts. In run R11 the grid tied M8 to M9 with arrays of cuts
  0.114 um apart, beside the V8 cut of each rail's stack, and the sign-off
  DRC found 30,327 V8 spacing errors that the router had not reported. Run
  R12 put one cut at the centre of each crossing (``-max_rows 1
  -max_columns 1``) and passed DRC, with IR drop at 2.29% and 1.50%.
- The stamps. In run R12 a later ``make`` found ``design.json`` changed,
  which the synthesis stamp then held whole, and the synthesis recipe
  removed the netlist before the call was stopped. The stamp now takes only
  the file list from ``design.json``, but the recipe still removes the
  netlist before it synthesizes, so a stopped synthesis leaves none.
- Macro pins on M4. In run R08 the router found no access to the primitive
  store's pins (DRT-0073), because the macro lay on its side and its 24 nm
  M4 pins faced north, where M4 cannot leave them. Keep such macros
  upright, with their pin edge facing east or west, along M4.
- Setup repair in the ECO stage. In run R10 the default repair cloned a
  gate of the lookup compare, which looked better without wires and came
  out 260 ps worse once routed. The stage repairs setup by sizing and
  threshold swaps only.
- The ECO slew margin. Run R12 repaired slew 15% inside the limit, and the
  weak ``BUFx2`` buffers that this put on dispatch's fanout trees took setup
  from -79.6 to -108.7 ps. The stage now uses 10%.
- ``global_placement -skip_io``. With it the placer leaves out its
  timing-driven iterations without a message (no GPL-0100 line in the
  log), so every run up to R16 was placed by wirelength alone; R16's lookup
  compare crossed the die twice and placement ended at -55.1 ps. The pins
  are placed at the floorplan stage, and without the flag a trial on the
  same floorplan ran two timing-driven iterations and ended at +27.3 ps.
  Check the placement log for GPL-0100 after any change to the call.
- Constant nets in ``repair_design``. The repair skips a net that case
  analysis holds constant, so with ``scan_en`` at 0 it left the scan
  enable's fanout tree alone: all 9 pins over the slew limit at R15's
  sign-off were on it. Placement, global route and the ECO stage release
  ``scan_en`` for every slew repair.
- Hold misses after the ECO stage's reroute. In run R15 the one round of
  repair left hold at -1.5 ps at the fast corner on a scan input whose
  neighbour's output also drives an output gate's enable select, which
  ``repair_timing`` would not load (RSZ-0064). The stage now runs two
  rounds, each on the extraction of the one before, and gives each
  register input still short of the hold margin a ``BUFx2`` of its own
  where its setup slack can take one.
- Hold buffers at global route. In run R12 the stage's 2,272 hold buffers
  were legalized into the channels between the vertex macros and took setup
  from -27.6 to -183.6 ps. The stage now repairs setup again after they are
  legalized.
