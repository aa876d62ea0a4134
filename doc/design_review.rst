Helicon-GRF design review
=========================

The plan was reviewed against the requirements alone before design work
started. Every fault below was shown with a concrete case worked through
the plan, and the plan was then fixed. No requirement was eased. Each fault
is covered by a testbench run, a Murphi model or a run of the flow. You run
the testbench with the sign-off command, the Murphi models ``messages`` and
``lookup`` with ``make model``, and the physical checks come from the flow's
own reports.

Faults in the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Fault
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - A core returns 32 beats back to back while batch B commits. With
       returns taking the vertex store whenever the return register is
       full, B's first vertex read slips to cycle 32, against a limit of
       six. Two returned vertices in the cycle after the primitive read
       already give seven.
     - High
     - Assembly has priority at the vertex store and returns take the
       cycles that it leaves. ``ret_ready`` comes from a register and is
       lowered a cycle ahead.
     - ``test=directed``, with back-to-back returns during every commit
       and a check of the interface's bound of 10 cycles from the last
       return beat to the first vertex (worst seen 6). The RTL asserts at
       most six cycles from the first primitive read to the first vertex
   * - DR2
     - A batch retires at its last primitive read and frees slot *s*. A
       stalled open batch takes *s* at once and is dispatched, and its
       returns overwrite rows that the last triangle has not yet read.
     - High
     - A batch retires when its last vertex is loaded into the output
       register.
     - ``messages`` (data check, seeded fault caught), the assertion of
       RV1, and ``test=stalls`` with ``setup_ready`` low at batch ends.
       At ``TAG_SLOTS`` = 6 the freed slot is not taken again during a
       hold, so the bench shows the rule only through the assertion
   * - DR3
     - At ``TAG_SLOTS`` of 6 or 7 with ``disp_ready`` held low, the oldest
       window bank becomes the open bank while its batch still waits for
       dispatch, and the batch is sent with the next batch's indices.
     - Medium
     - A bank becomes the open bank only after its batch's last dispatch
       beat, and the open bank is not written while the builder stalls.
     - ``lookup`` with the window at its smallest (seeded fault caught),
       and ``test=stalls`` with ``disp_ready`` low for long stretches.
       The testbench runs at the default ``TAG_SLOTS`` of 8, so only the
       model covers the smaller windows.
   * - DR4
     - Entries are released only when their triangle is written, and a
       read needs room for a whole burst of 32 indices. Two entries stay
       held, 30 are free and the next burst is never issued. Even with
       small bursts, one index per cycle held only up to about 22 cycles
       of L2 latency.
     - High
     - Entries are released at lookup, the builder keeps the current
       triangle's first two indices, and bursts carry at most 16 indices
       with their entries reserved at issue. The hang is fixed. The rate
       is not, see below.
     - ``test=workload`` (throughput figure with the testbench's L2 at 20
       cycles), and ``test=boundaries`` with 16-bit indices over ranges of every
       alignment
   * - DR5
     - A draw ends on a new vertex and the batch closes in the next cycle.
       A handle encoded then from the open bank and count gives the new
       bank's slot with entry 0.
     - Medium
     - The bank and entry of an insert are registered beside the hit
       vector.
     - ``test=directed``, with a draw and a 32-triangle batch whose last
       index is new
   * - DR6
     - ``rst_n`` is pulsed in mid-traffic and the partners are not reset.
       The L2's held beats are taken as the next draw record, old returns
       complete a new batch that reuses slot 0, and half-sent dispatch
       packets and triangles are joined to new ones.
     - High
     - ``rst_n`` is the interface reset of every ``clk`` port, so the L2
       port, the shader cores' interfaces and setup are reset with it. The
       testbench resets its partner models with it.
     - ``test=core_reset``, with ``rst_n`` in mid-traffic and an access in
       the first cycle after it ends
   * - DR7
     - A draw of five indices leaves two entries that no triangle
       releases. They start a triangle across two draws or leak until the
       queue hangs. A draw of zero indices has no entry to carry its
       framing.
     - High
     - Fetch trims each draw to a multiple of three, skips draws of fewer
       than three, and counts what it drops.
     - ``test=boundaries``, with draws of 0, 1, 2, 4 and 5 indices among normal
       ones
   * - DR8
     - Beats are counted per batch, so a repeated vertex stands in for a
       missing one and the batch commits with a stale row.
     - Medium
     - A returned bit for each row and beat, cleared at slot allocation,
       accepts only the first beat to an entry below the vertex count of a
       dispatched batch in flight. Any other beat is dropped and counted.
     - ``test=errors``, with a repeated vertex, an entry past the count,
       a slot not in flight and a beat 1 without beat 0
   * - DR9
     - With a synchronous reset, ``ret_ready``, ``axi_rready``,
       ``disp_valid``, ``setup_valid`` and ``axi_arvalid`` keep their value
       until the first edge after ``rst_n`` falls, and a transfer completes
       on the edge that clears the logic behind it.
     - Medium
     - The synchronized reset asserts asynchronously and gates those
       outputs low.
     - ``test=core_reset`` and ``test=fabric_reset``, each asserting its
       reset between edges during active handshakes, and the four-state
       reset simulation
   * - DR10
     - A one-triangle batch of hits closes in cycle *c*, and its row is
       written in *c* + 2 at the earliest. Assembly can read the region's
       old row first.
     - Medium
     - A batch commits only after its last row has left the write buffer.
     - ``messages`` and ``lookup`` (seeded fault caught by both), and
       ``test=directed`` with the index queue starved
       between triangles
   * - DR11
     - The open batch reaches 16 new vertices and hits go on. A 4-bit
       next-free pointer writes entry 0, which is still valid, so one index
       matches two entries.
     - Medium
     - The data write is enabled only while the batch has fewer than 16
       new vertices and the builder is not stalled.
     - ``lookup`` (seeded fault caught), and ``test=directed``, with a
       batch at 16 new vertices followed by hits and then a miss
   * - DR12
     - M6 is the only horizontal signal layer over the macros. It gives
       1,312 tracks over the 84 um row, or 984 after the kit's 0.25
       adjustment, against 1,024 wires plus the macro grid's vias.
     - High
     - Pairs 2 and 3 send their read east on M6 over the row, pairs 0 and
       1 down their channels and east along the band. The ``setup_data``
       pins cover the whole east edge, and the floorplan document gives a
       track budget per layer and region.
     - Overflow report of the first global route of the placed floorplan,
       with its congestion picture
   * - DR13
     - The plan used ``SDF*``, ``ICG*`` and ``*xp*`` cells, which the
       platform's synthesis don't-use list bars.
     - Medium, partly accepted
     - The list stays. The clock-gate wrapper instantiates
       ``ICGx1_ASAP7_75t_R`` and the scan stage swaps flops for
       ``SDFHx1_ASAP7_75t_R`` on purpose. The scan flop's extra area is
       accepted because it needs no mux cell. The size table counts only
       x1 and x2 drive strengths.
     - Synthesis report of cells and area by type, with the scan swap
   * - DR14
     - The die is fixed at the first synthesis and ``TAG_SLOTS`` is then
       moved, which gives 42% to 53% starting utilization instead of 48%.
     - Medium
     - The die is fixed from the synthesis at the chosen ``TAG_SLOTS``.
     - Utilization check of the placed design

Findings during specification
-----------------------------

The same review was applied to the change below, which alters the
architecture of fetch.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SP1
     - Fetch issues two reads of 16 indices, each reserving 16 entries
       at issue. At one index a cycle a read waits for 16 free entries, so
       the 16 held must cover the round trip and one index per cycle holds
       only while L2 answers within 13 cycles. At the testbench's 20
       cycles a stream of hits takes about 3,660 cycles per 1,000
       triangles, against 3,030.
     - High
     - Every read is one 16-byte beat from which fetch takes at most four
       indices, reserved at issue, with up to eight reads outstanding.
       One index per cycle holds up to 25 cycles and the specification
       states 24. The 32-entry queue of the requirements stays.
     - ``test=workload`` (figures at L2 latencies of 20 and 24 cycles)
   * - SP2
     - The plan shows the M7 corridor as an M7 obstruction in the LEF
       abstract. An obstruction there would stop the chip router from
       using the corridor, the opposite of the reservation. The grid's
       via stacks also pass through M7 inside a corridor one third of the
       die wide, which leaves fewer than one third of the tracks free.
     - Medium
     - Inside the block the corridor is a routing obstruction for signals.
       It is widened to 37% of the die so that one third of the M7 tracks
       stay free of the via stacks, and the LEF abstract must obstruct M7
       everywhere but those tracks.
     - ``make check-floorplan`` (free tracks in the corridor); the LEF
       abstract is not written yet
   * - SP3
     - The plan's size table gives 27,400 cells before repair. The first
       synthesis at ``TAG_SLOTS`` = 8 gave 54,183, and no value from 6 to
       10 reaches 50,000 placed instances.
     - Medium
     - ``TAG_SLOTS`` is 6, the nearest, and the die is derived from the
       synthesis at 6. The plan records the measured counts.
     - Run R01 and the utilization check of the placed design
   * - SP4
     - The floorplan laid the primitive store on its side below the vertex
       row with its pins facing north. Its pins are 24 nm squares on M4 at
       the macro's edge, and M4 runs east to west, so the detailed router
       found no access to them (DRT-0073).
     - High
     - The primitive store stands upright on the south edge with its pins
       facing west, under the standard SRAM grid. Its rows moved to bits
       31:6 before the cause was found, and that change is kept.
     - Run R08 (the stop) and R09 (routed with 0 violations); the floorplan
       check requires the pins to face west

Cases from the second review
----------------------------

A second reading of the plan against the requirements gave the five cases
below. Each was worked through the design as built and given a directed
test, an assertion or a check of the flow, which was run before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Outcome
     - Fix, or reason for none
     - Covered by
   * - RV1
     - The plan let a batch retire after assembly's last vertex read. If
       setup holds the output register, that read is issued again later.
       Over a long stall a later batch could take the freed slot, have it
       dispatched and returned, and the reissued read would send its vertex.
     - Held for the plan's wording; the RTL was right
     - The RTL retires a batch as its last vertex is loaded into the output
       register, as the microarchitecture states, and assembly reads again
       with priority at the vertex store, so no row it still needs is
       written. The plan now says so.
     - An assertion in assembly that a retirement comes only with that
       load, which stops an early-retire copy of the RTL at once, and
       ``test=stalls`` with eleven holds of 3,000 cycles before a batch's
       last vertex. The bench alone does not catch an early retirement at
       ``TAG_SLOTS`` = 6, because the freed slot is not handed out again
       within the hold
   * - RV2
     - The plan shows the M7 corridor as an obstruction in the LEF
       abstract, which keeps the chip's L2 bus out of the tracks reserved
       for it, while the rest of M7 is left open to the chip router.
     - Held; found before as SP2; fixed
     - The database keeps the corridor as a routing obstruction for the
       block's own signals. The abstract obstructs M7 outside the corridor
       and, inside it, only the block's own supply metal.
     - ``make abstract-check``, which fails on an abstract with the
       corridor obstructed, with M7 left open outside it or with one of
       the grid's pads missing (``make abstract-check-broken``). It passes
       on the final databases of R11 and R12, with all 13,008 M7 shapes in
       the corridor obstructed and 1,120 tracks free. An earlier record of
       3 unobstructed shapes on R11 could not be reproduced, and its log was
       not kept
   * - RV3
     - Two outstanding reads of 16 indices and a 32-entry queue cannot hold
       one index per cycle at a 24-cycle round trip.
     - Held for the first plan; already fixed as SP1
     - Every read is one beat of at most four indices with up to eight
       reads outstanding.
     - ``test=workload``: 3,000 cycles per 1,000 triangles of hits at L2
       latencies of 20 and 24 cycles
   * - RV4
     - ``hresetn`` falls while a register write's request is in the ``clk``
       synchronizer. If the reset cleared the bridge's address and data, the
       core would write zero or a changing value.
     - Already handled
     - The bridge's address, data and direction registers have no reset.
       The interface specification now states that an access the core has
       taken finishes once with its own values.
     - ``test=fabric_reset``: twenty writes with ``hresetn`` falling 0 to
       4 ``hclk`` cycles into the data phase. Each reads back the old or
       the new value, and every reset after the request has risen leaves
       the new one. A copy of the RTL that resets those registers fails
   * - RV5
     - ``hresetn`` rises and the master starts a write in the same cycle.
       The slave's synchronized reset is still asserted and drove
       ``ahb_hreadyout`` high, so the write ended OKAY and was lost, and a
       read of ID ended OKAY with zero.
     - Failed on the RTL; fixed
     - ``ahb_hreadyout`` is 0 from the release of ``hresetn`` until the
       synchronized reset lets go, and 1 while ``hresetn`` is low. The
       interface specification states it.
     - ``test=fabric_reset``: a write and a read of ID driven in the first
       ``hclk`` cycle after ``hresetn`` rises. Both failed before the fix
       and pass after it

Cases from closure
------------------

Reading runs R07 to R12 against the requirements gave the cases below, and
later runs added CL7 (R16), CL8 (R20 to R24) and CL9 (R22). CL10 to CL13
are faults of the register bridge's resets, CL10 and CL11 found after R22
and CL12 and CL13 after R24 (laid out in R30). Each changes
the design, the flow or a check, and each names the check or run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Outcome
     - Fix, or reason for none
     - Covered by
   * - CL1
     - ``rst_n`` had two synchronizers on ``clk``, one for the core and one
       for the five handshake gates. If a release resolved a cycle earlier
       in the gates' synchronizer, ``ret_ready`` and ``axi_rready`` were
       high for a cycle while the logic behind them was still in reset, and
       a beat taken then was lost. The interface specification says that no
       port accepts a transfer while the logic behind it is in reset.
     - Held; fixed in the RTL
     - The gates take the core's own synchronized reset, so the ports open
       on the same edge as the core. The release run R14 had the gates on a
       second copy of the core synchronizer's second stage, which the
       sign-off crossing check failed because the first stage then had two
       loads; the gates now use the core's reset itself.
     - ``make reset-sim``: the five outputs must be low at every ``clk``
       edge with the core's synchronized reset low, while the core
       synchronizer's first stage resolves one edge early. The copy with
       the old synchronizer fails it (``make reset-sim-broken``)
   * - CL2
     - The clock tree spread 213 to 232 ps within ``clk`` (R07 to R12). The
       tree builder balances its tree of 128 clock gates against the
       register tree from an estimate of the gates' insertion delay, and
       the spread showed as the worst setup paths, thousands of hold
       buffers and port registers outside sign-off's window.
     - Held; fixed in the flow
     - The tree stage balances each gate as a stage of the tree, measured
       by static timing, and takes out the delay buffers that R12 put
       before assembly's output gates (`Floorplan <floorplan.html>`__,
       Clock tree).
     - ``make clock-tree-check`` against targets set before R13, and
       ``make clock-tree-check-broken``; run R13. R15 still had the
       registers of 8 output gates up to 68 ps late; since R16 a late gate
       is tapped one level higher in the tree before the balancing, and the
       scan chains are ordered by clock leaf (R18: spread 46.5 ps, every port
       register within 24.5 ps of the mean, 1,204 hold buffers; at sign-off
       0 of 2,266 port registers beyond the window)
   * - CL3
     - ``setup_ready`` reached the 16 enables of assembly's output clock
       gates through the take decision's fanout to the item registers,
       and the gates, clocked a gated branch ahead of the mean, missed
       their setup (R11: -73.9 ps; R13's first tree: -8.2 ps after 430 ps
       of buffering).
     - Held; fixed in the RTL and the flow
     - Each gate has its own registered copy of both outcomes of the take
       decision and its own select by ``setup_ready``
       (`Microarchitecture <microarchitecture.html>`__, Assembly). The
       placement stage puts each enable's driver beside its gate, which
       the placer had left up to 107 um away.
     - An assertion in assembly that each copy equals the take decision
       in every cycle out of reset, run by every bench test; run R13
   * - CL4
     - The ECO stage made R12 worse: setup from -79.6 to -108.7 ps and hold
       from -1.2 to -36.1 ps.
     - Held; fixed in the flow
     - Slew is repaired 10% inside the limit (R12: 15%, which put weak
       buffers on dispatch's fanout trees), and a net whose cells changed
       threshold voltage only keeps its wires, so no leaf clock net is
       routed again after a register swap. Global route repairs slew and
       capacitance 10% inside the limits, again after its last setup
       repair, so that less is left to the ECO stage. Since R16 every slew
       repair releases ``scan_en``, which ``repair_design`` skipped as
       constant (R15's nine sign-off slew misses), the ECO stage repairs
       hold with the setup margin, gives register inputs left short of the
       hold margin a buffer of their own, and runs two rounds, each in a
       session of its own that reads the SPEF before the constraints and
       writes its database before extracting it.
     - Run R13; ECO trials on R15's routed database (R16's record); run R18
       (slew and hold met at sign-off; its ECO stage lost the router's
       patches, fixed at 2131d80 and tried on R18's routed database)
   * - CL5
     - The Liberty views carried the constraints' 10 fF output load inside
       every output arc, so a chip that adds its own load counted it
       twice (R12: up to 36 ps at the slow corner).
     - Held; fixed in the views
     - The timing model is written from the constraints without the port
       loads.
     - ``make liberty-check`` and ``make liberty-check-broken``
   * - CL6
     - After a full close the builder replays the unfinished triangle. If
       a replayed index misses and the next ring slot is busy, the stall
       set the taken count to the stall position plus one, so the indices
       held behind it were lost and every later triangle was built from
       the wrong corners. The stall needs every ring slot busy, which
       happens only at ``TAG_SLOTS`` of 9 or 10.
     - Failed on the RTL (found by the lookup model at five index
       values); fixed
     - The decision stage registers the taken count with each lookup and
       restores it on a stalled replay.
     - ``make model``: the lookup model at five index values passes; its
       copy with the old stall (``LOSE_TAKEN``) fails in
       ``make model-faults``. The bench runs at the default ``TAG_SLOTS``
       only and does not reach the case

   * - CL7
     - The placement stage called ``global_placement`` with ``-skip_io``,
       which silently leaves out the placer's timing-driven iterations. The
       lookup compare, the path that the plan's timing budget is built
       around, was placed by wirelength alone, and on R16's netlist it
       crossed the die twice (-55.1 ps at placement, -96.7 ps at global
       route).
     - Held; fixed in the flow
     - The flag is dropped; the pins are placed at the floorplan stage.
     - A trial on R16's floorplan (+27.3 ps at placement, two
       timing-driven iterations in the log); runs R17 and R18
   * - CL8
     - The sign-off command's port window counts the registers at the scan
       chains' ends in the functional mode, through ``scan_in`` and
       ``scan_out``. The stitch takes chain heads by location, and several
       are tag registers behind clock gates; in R20 and R22 the worst
       register beyond the window was such a head behind a late tag gate
       (R22: chain 11's head +70.7 ps at SS, behind one of three gates that
       the tapping left on a leaf net). The tree check left the scan ports
       out and passed both runs.
     - Fixed in the flow
     - The tree check counts the chain ends as port registers. The tree
       stage heads each chain with the nearest flop that no gate clocks;
       the chain tails are kept.
     - ``make clock-tree-check`` on R22's databases: 2,268 port registers
       as in sign-off, 1 beyond at the tree stage (+61.5 ps) and 2 on the
       final database (+70.7 ps). Run R24: 17 heads replaced, every port
       register within 46.7 ps at the tree stage and 45.5 ps at sign-off
       (0 of 2,269 over), scan shift simulation passed
   * - CL9
     - The ECO stage's first round in R22 upsized the far load of a 100 um
       net and legalization moved it; the net was routed again and the
       buffer's arc grew from 89.5 to 125.4 ps, taking setup from -4.8 to
       -17.9 ps. A round times its repairs on the old wires.
     - Held; fixed in the flow
     - A closure stage after the ECO stage swaps RVT cells on the paths
       under +10 ps to their LVT twins of the same outline, which changes
       no wire, and undoes a swap that leaves hold under 10 ps.
     - A trial on R22's first ECO round (-17.9 to +10.4 ps, 34 swaps);
       run R22 (+5.2 to +13.0 ps, 10 swaps, sign-off setup +13.0 ps)
   * - CL10
     - On a bus with other slaves, ``ahb_hready`` can be high between the
       rise of ``hresetn`` and the synchronized release, so the bus takes
       an address phase that the slave, still in reset, never sampled. At
       the release ``ahb_hreadyout`` was 1, and a read of ID ended OKAY
       with zero and a write of ``LIST_BASE_LO`` ended OKAY and was lost.
     - Failed on the RTL; fixed
     - An address phase taken in that window is kept in
       ``early_pending`` with its alignment, address and direction while
       ``ahb_hready`` is low, and IDLE takes it after the release with
       ``ahb_hreadyout`` at 0 until then.
     - ``test=shared_bus``. Before the fix the read of ID returned zero
       without a wait state and the write was lost; after it both pass,
       with the release on time and one edge late
   * - CL11
     - ``rst_n`` falls a few picoseconds before an ``hclk`` edge while a
       read waits in REQUEST. The bridge's ``hclk`` half saw ``rst_n``
       through a synchronizer that ``rst_n`` cleared at once, and four of
       its flops decoded it, so they could take opposite sides of the
       fall. A request left high after the ERROR stopped the next access
       for good, with ``ahb_hreadyout`` at 0 on the shared bus, and a
       split of ``state`` ended the cut read OKAY with the previous
       read's data.
     - Failed on the RTL; fixed
     - The ``hclk`` half takes ``rst_n`` through
       ``u_ahb.u_core_reset_sync``, two flops without a clear, so every
       decision reads one registered view of the core reset. The crossing
       configuration's reason for the reset entry covers the assertion.
     - The reset simulation's fifth phase. Before the fix the flops
       differed in ``state``, ``hresp_q`` and ``bridge_request``, and 23 of
       31 mixes missed (cut reads ended OKAY, later reads hung); after it
       the captures agree. ``make reset-sim-broken`` holds a copy with the
       old view
   * - CL12
     - The mend of CL11 took ``rst_n`` into its synchronizer only at
       ``hclk`` edges. A pulse between two edges, or while ``hclk`` was
       stopped, reset the ``clk`` half but never reached the ``hclk``
       half. The ``clk`` half then waited for a low request that never
       came, and a read in REQUEST held ``ahb_hreadyout`` at 0 for good.
       With ``hclk`` stopped, a write waiting in ACCESS ended OKAY and
       took effect after the core reset.
     - Failed on the RTL; fixed
     - ``rst_n`` clears the three-flop capture ``u_ahb.core_capture`` at
       once, and the view's synchronizer takes the capture. The step to
       REQUEST raises the request only while the capture is high, so no
       request rises that the view then ends with ERROR. ``CORE_SETTLE``
       is 1, which keeps the first OKAY at the seventh edge after the rise.
     - The bench tests of short ``rst_n`` pulses and of ``hclk`` stopped
       during a pulse (see Verification), on the RTL and, in run R30's
       sign-off, on the synthesized and final netlists
   * - CL13
     - ``fabric_rst_n`` is a synchronous reset of every ``hclk`` register
       of the slave, and ACCESS raised the request at the edge at which it
       captured ``ahb_hwdata``. A fall of ``hresetn`` inside that edge's
       capture window could let the request escape while the state was
       reset, and the ``clk`` half then wrote the data of the master in
       reset.
     - Failed on the RTL; fixed
     - A write raises its request one edge after its data is captured, so
       a request that escapes the fall carries data from before it.
     - The reset simulation's phase for the split at a fall of
       ``hresetn`` (see Verification), passed again in run R30's ``make
       signoff``

Findings of the model checker
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Finding
     - Model
     - Failing case
     - Fix or decision
     - Covered by
   * - MC1
     - ``messages``
     - Batch 0 in slot 0 retires and batch 2 takes slot 0 and sends its
       header. A late duplicate of batch 0's beat 0 for entry 0 meets
       every acceptance rule and is written as batch 2's vertex, and the
       genuine beat is then dropped as a duplicate.
     - The handle has no batch number, so no design can tell the beats
       apart. The interface now forbids a core to send a beat for a batch
       once the batch's last beat has been accepted, and says that such a
       beat is not counted.
     - The seeded variant of ``messages`` stops on it. No port-level test
       can show it, because the unit cannot detect it. The testbench's
       shader cores keep the rule
   * - MC2
     - ``lookup``
     - A hit registered in the cycle of a close needs the slot field of
       the bank it hit, while the bank's slot field is rewritten when the
       bank becomes the open bank again.
     - A bank keeps its slot field until its new batch's first miss
       writes it.
     - ``lookup``, and ``test=directed`` (closes on a new index)

The decisions that the models took where the plan is silent are listed in
`Model checking <model_checking.html>`__.
