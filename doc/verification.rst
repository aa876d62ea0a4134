Verification
============

Helicon-GRF is checked at three levels. Two Murphi models check the batch
protocol and the lookup pipeline at their smallest colliding sizes. A
Python reference model gives the exact dispatch and setup streams and the
counters for every workload. A self-checking SystemVerilog testbench
compares the RTL with the model and is run by the sign-off command on the
RTL, and on netlists once they exist.

Reference model
---------------

``model/reference.py`` walks a tile list as the specification states and
writes, for each case, the L2 memory image, the expected dispatch packets,
the expected setup beats and the expected counters into
``tests/cases/NAME/``. You regenerate every case with ``make cases``.
Batch composition does not depend on timing, so the expected streams are
exact for any back-pressure.

Testbench
---------

The testbench contains an AXI4 L2 model, four shader cores that return
vertices out of order, a setup sink that checks every beat and an AHB-Lite
master. Every run compares the dispatch stream, the setup stream (vertex
data included) and all counters with the model. The bench was written from
the specification, not from the RTL.

Every run also times the first vertex of each batch that completes while
every older vertex has been taken and ``setup_ready`` is high. Assembly is
then idle, so the vertex must be at setup exactly seven cycles after the
edge that takes the batch's last return beat (the sink samples it at the
eighth edge). The interface's bound of 10 cycles is met by that and would
not show a cycle lost in the vertex reads.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it covers
   * - ``test=workload``
     - 4,500 triangles of hits with setup always ready and L2 at 20
       cycles, giving ``FIGURE hit_cycles_per_kilotriangle`` (limit
       3,030), a second stream with L2 at 24 cycles, then a mix of hits
       and misses that gives the activity for power
   * - ``test=random,seed=1`` and ``seed=2``
     - Random draws with back-pressure on every valid/ready port and
       out-of-order returns, L2 at 27 and 34 cycles
   * - ``test=core_reset``
     - ``rst_n`` alone between edges during active handshakes, outputs
       checked low during reset, an access in the first cycle after it,
       then a new walk (DR6, DR9)
   * - ``test=fabric_reset``
     - ``hresetn`` alone during a read, a write and idle, with the core
       running on, twenty writes with ``hresetn`` falling 0 to 4 cycles
       into the data phase, and a write and a read driven in the very
       cycle that ``hresetn`` rises (DR9, RV4, RV5)
   * - ``test=boundaries``
     - 16- and 32-bit ranges at every alignment, draws of 0, 1, 2, 4 and
       5 indices, a list ending on a skipped draw (DR4, DR7)
   * - ``test=errors``
     - Repeated beats, entries past the count, slots not in flight,
       beat 1 before beat 0, beats to allocated slots whose header has not
       been sent, AXI error responses, AHB size and alignment errors (DR8)
   * - ``test=directed``
     - Closes on a new index, 16 new vertices then hits and a miss,
       replays, back-to-back returns during every commit with the
       first-vertex latency timed, a starved index queue (DR1, DR5, DR10,
       DR11)
   * - ``test=stalls``
     - ``disp_ready`` low for long stretches, ``setup_ready`` low at
       every batch end, and holds of 3,000 cycles with the beat before a
       batch's last vertex in the output register (DR2, DR3, RV1)
   * - ``test=registers``
     - Register map, START while busy, LIST_BASE during a walk, a counter
       written while the core counts
   * - ``test=hit_batches``
     - The starve case with L2 at 200 cycles, timing each draw's last
       batch from the R beat of its last index to setup, so that a batch
       of hits that commits with its row still in the write buffer shows
       a cycle early (DR10)
   * - ``test=shared_bus``
     - A bus with a second, always ready slave, which owns the data phase
       after an address phase with ``ahb_hsel`` at 0. A read of ID and a
       write of ``LIST_BASE_LO`` start in the first cycle after
       ``hresetn`` rises and are taken before the synchronized release,
       once with the release on time and once one edge late, while the
       idle bus carries another address. An unaligned write and a read
       with the core in reset, taken the same way, must each get their
       ERROR after one wait state for the release (CL10). The same run
       then runs ``core_pulse`` and ``stopped_hclk``
   * - ``core_pulse`` (in the ``shared_bus`` run)
     - Pulses of ``rst_n`` that no ``hclk`` edge sees (low 0.10 to 0.40,
       0.25 to 1.25 and 0.40 to 2.20 ns after an edge), at ``clk`` periods
       of 1.111 and 2.5 ns. A STATUS read waiting in REQUEST must end with
       ERROR at four clock alignments. A read of ID and a write of
       ``LIST_BASE_LO`` sampled at each of the first seven edges after the
       pulse must be answered within 400 ``hclk`` cycles, and a write that
       ends with ERROR must leave the reset value (CL12)
   * - ``stopped_hclk`` (in the ``shared_bus`` run)
     - ``hclk`` stopped low with a STATUS read or a ``LIST_BASE_LO``
       write in ACCESS, WAIT or REQUEST, ``rst_n`` low for 1, 4 or 10
       ``clk`` cycles, and ``hclk`` started again 2, 50 or 200 cycles
       later, at both ``clk`` periods. Each access must end with ERROR,
       and ``LIST_BASE_LO`` must then read zero (CL12)

Assembly asserts that a batch retires only as its last vertex is loaded
into the output register. That assertion, not the bench's data check, is
what shows an early retirement at ``TAG_SLOTS`` = 6: a copy of the RTL
that retires at the last vertex read stops on it in ``test=stalls``, but
passes every data check, because the freed ring slot is not handed out
again within a hold.

The runs take about 3 seconds of simulation together. You run them with
``signoff run signoff/helicon_grf.toml --only design,bench``.

Coverage
--------

The sign-off command's coverage check measures the lines and branches of the
RTL that all twelve bench runs reach together, and CI runs it on every landing
(``make check``). The whole sign-off run on R12, with ``test=hit_batches``
added, measured 98.4% of lines and 99.0% of branches, against 90% for each. What was not reached is listed in
``build/signoff/function/coverage/uncovered.txt``.

Mutants
-------

The sign-off command draws mutants from the RTL as Yosys reads it and
requires the bench to catch 26 of 30 drawn over all modules and 14 of 20
drawn in control logic. On the current RTL the bench catches 29 of 30
over all modules and 19 of 20 in control logic (the whole sign-off run on
R30). Both survivors of that draw, 32 and 97, are shown below to be
invisible at the ports by a proof. In earlier draws two further mutants were proved
equivalent, and one was set aside without proof by the check's rule for
RAM pins and scan mode.

A mutant that forced ``fetch_valid`` to 1 where assembly forms the
position flag of the vertex read at the macros survived the 10-cycle
latency bound. While no read was in the macros the flag then toggled, so
about half the time the first read after an idle stretch was marked as a
read of the second vertex. The vertex out of the macros was discarded and
read again, and it reached setup one cycle late with the right data. The
exact latency check above catches it in eight of the ten runs.

Two mutants survived the bench before ``test=hit_batches`` was added. The
first is now caught and the second is proved equivalent.

The first inverts the constant that marks a primitive region as pending
while one of its rows waits in the write buffer, so a batch can commit with
its last row still buffered (DR10). Every row spends at least one cycle in
the buffer and leaves in the first cycle without a read. Only a batch of hits
alone can be complete in that cycle, because a batch with new vertices still
waits for its returns. A bounded model check with SymbiYosys showed the
difference. The model held commit, assembly and the primitive store as
written against a copy with the mutated store. The builder, dispatch and
return signals were free inputs, constrained to the builder's order: rows
and closes at most once in three cycles, rows only for the open batch, the
last row no later than its close, a header only after the close and writes
only after the header. At step 7 the mutant had committed a one-triangle
batch of hits while its row was in the buffer, a cycle early, and its first
vertex reached setup a cycle early with the same data.

``test=hit_batches`` turns that sequence into a bench run. It walks the
starve case with L2 at 200 cycles and setup always ready. For every draw it
counts the edges from the R handshake that carries the draw's last index to
the first vertex of the draw's last batch, less the index's lane in the beat,
and requires at least 11 (beat register, lookup, decision, encode register,
write buffer, commit, row read and four cycles to setup), with at least one
draw at exactly 11. The RTL passes with 4 of 12 draws at 11. A copy of the
RTL with the mutated constant brings draws 2, 5, 7 and 9 to 10 and fails.

The mutant cannot make assembly read a buffered row within 40 steps (the
reset cycle and 39 cycles after it). ``make formal-pending`` runs a bounded
model check (SymbiYosys with ABC's ``bmc3``) of commit, assembly and the
primitive store as written, and again with the mutated constant. The free
inputs keep the builder's order above, and also its region limit: a row or
a close of the open batch comes only while at most seven closed batches are
in flight. Ring slots are taken in order and only when free. The macro is
modelled by one word at an address of the solver's choice, and every other
address reads back a free value. Three checks must hold in every cycle:
assembly never reads a row while the row's write waits in the write buffer,
the kept row is written before assembly reads it, and it reads back as last
written. The RTL passes in 23 minutes and the mutant in 71 minutes, run side
by side. The timing explains the result. Assembly reads at most one row in
three cycles. A row written in cycle t leaves the buffer in t+1, or in t+2
if assembly reads in t+1, and assembly cannot then read again before t+4.
Even the mutant commits a batch no earlier than t+1 when its last row is
written in t, so assembly can read that row in t+2 only when the row left
the buffer in t+1.

The same run checks the RTL for a batch that commits while a row of its
region is in the write buffer. The RTL passes, and a run of the mutant with
this check fails at step 2 (the second cycle after reset), when a
one-triangle batch of hits commits in the cycle after its row and close.
Another run lets the open batch write rows while eight closed batches are
in flight, one more than the limit, and the RTL fails at step 34 in 6
minutes. Batch 0 has new vertices and waits for its returns while batches 1
to 7 close. Batch 8 then writes rows 0 and 1 into region 0, and assembly
reads batch 0's row 1 while batch 8's row 1 is still in the write buffer.
``make formal-pending`` passes only with these four outcomes. It is not
part of CI.

The second, survivor 32 of the current draw, ties bit 2 of fetch's push
count to 0 in the index queue's compare with 1, which marks lane 0 of an
index beat as the end of its draw.
The two compares differ only for a count of 5. ``make formal`` proves by
k-induction (SymbiYosys with Yices, depth 4) that fetch's push count never
exceeds 4, nor does the count held in any read descriptor or in the beat
register, and that the two compares agree for every reachable count. Every
fetch input is free, and the only assumption is that reset is asserted in
the first cycle. The index queue takes the count straight from fetch, so the
mutant is equivalent. ``make formal-broken`` runs the proof again with a
bound of 3 and against a copy of fetch that lets a read take five indices,
and passes only because both runs fail. The proof is not part of CI, and the
sign-off command's mutant check, which has no such proof, still counts the
mutant as surviving.

Survivor 97 of the mutant check ties ``enable_when_ready`` of assembly's
``g_setup[15]`` to 1. This is the copy of ``take_when_ready`` at one of the
16 setup clock gates, and the gate then loads its 64 bits of ``setup_data``
in every cycle with ``setup_ready`` high, also when no beat is taken. The
interface holds the payload while valid is 1 and ready is 0 (Helicon-GRF
interface, Ports), and setup can read it only while valid is 1.
``make formal`` proves by k-induction (SymbiYosys with Yices, depth 4) that
setup cannot see the mutant. The miter holds assembly as written against
the mutated copy. Every input is free and shared by both copies, the clock
included, and the only assumption is that reset is asserted before the
first clock edge. Assembly's own assertions are removed from both copies,
because the mutant breaks the gate check. After reset both copies drive the
same ``setup_valid`` in every cycle, and the same ``setup_data``,
``setup_vertex``, ``setup_draw_end`` and ``setup_tile_end`` in every cycle
with ``setup_valid`` at 1. Every other output of assembly also agrees, the
vertex handle in the cycles that read a vertex. The clock gates are
modelled with their latch, so the solver takes two steps per clock cycle.
Induction closes after one step. It needs the state of both copies to be
equal (the items only where valid, because they have no reset), every
gate's copies of take to equal take, and the gate registers to be equal
while ``setup_valid`` is 1. The proof takes about 12 seconds, and ABC's
``pdr`` proves the same miter in about 4 minutes. ``make formal-broken``
runs the miter against a copy that ties ``enable_when_held`` of
``g_setup[15]`` to 1, which loads the gate while a beat is held. It passes
only because the ``setup_data`` compare fails at step 11 (the sixth clock
edge). The proof is not part of CI, and the mutant check still counts
survivor 97 as surviving.

Reset simulation
----------------

``make reset-sim`` runs the RTL in Icarus with every register and SRAM word
at X, through power-on, ``rst_n`` alone and ``hresetn`` alone in mid-traffic,
and both resets together. From four cycles after each synchronized release,
no control output (``ret_ready``, ``disp_valid``, ``setup_valid``,
``axi_arvalid``, ``axi_rready``, ``ahb_hreadyout``, ``ahb_hresp`` and
``scan_out``) may carry an X or Z bit, and the outputs that a reset holds must
be at their reset values while it is asserted. Every top output must be on the
testbench's control or data list, so a new port fails the run until it is
classified. At every ``clk`` edge at which the core's own synchronized reset
is low, the five handshake outputs must be 0. Icarus has no metastability, so
at the power-on and ``rst_n``-alone releases the core synchronizer's first
stage is forced to resolve one edge early, as a first stage that sees
``rst_n`` rise inside its recovery window may. The handshake gates take the
core's own synchronized reset, so they still open with the core. A fifth
phase lets ``rst_n`` fall 3 ps before or after the ``hclk`` edge at which a
STATUS read waits in REQUEST, captures the bridge flops that decide from the
core reset (``state``, ``hresp_q``, ``hreadyout_q`` and ``bridge_request``)
after each, and replays the early fall with every mix of the two captures
deposited. Each case must end the cut read with ERROR and serve a read of ID
after the next rise (CL11). A sixth phase writes 0x55555550 over 0xAAAAAAA0 in
``LIST_BASE_LO`` and lets ``hresetn`` fall 3 ps before or after the edge that
ends the write's first data-phase cycle (E+1), and again at E+2, with the
master's ``ahb_hwdata`` driven to zero at the fall. The fall-before case is
replayed with ``bridge_request`` deposited at its fall-after value, so the
request escapes the reset while the state does not. ``LIST_BASE_LO`` must then
read one of the two values (CL13).
``make reset-sim-broken`` passes only when eight broken copies of the RTL each
end in ``RESET FAIL``, one of them with the reset of ``axi_arvalid`` removed,
one with the gates on a synchronizer of their own again, which then
releases a cycle before the core (design review CL1), one with the
bridge's view of ``rst_n`` cleared by ``rst_n`` at once again (CL11), and one
whose ACCESS raises a write's request at the edge that captures its data
(CL13). No phase of the reset simulation pulses ``rst_n`` between two
``hclk`` edges, so a copy that takes ``rst_n`` straight into the view again is
caught by ``core_pulse`` in the bench and not by ``make reset-sim-broken``. Icarus takes the else branch of an ``if`` whose
condition is X, so an X that reaches only a branch condition is not seen. CI
runs ``make reset-sim``, and ``make signoff`` runs both targets among its own
checks.

Scan shift simulation
---------------------

``make scan-sim`` exports the netlist of a database (by default the final
one), builds the kit's cells from the slow-corner Liberty files and the
project's clock gate and SRAM models, and runs it in Verilator with
``scan_en`` held at 1. Random, constant and alternating patterns are shifted
through all 40 chains at once, and each ``scan_out`` must repeat its
``scan_in`` delayed by the chain's length from
``build/flow/reports/3_scan_chains.csv`` for the placed database and
``build/flow/reports/4_scan_chains.csv``, the order by clock leaf that the
clock tree stage writes, for any later one, inverted when that length is odd.
Each clock is stopped in turn while the other runs, and the stopped clock's
chains must hold. Every scan flop of the netlist must be on a listed chain.
``make scan-sim-broken`` reconnects one flop's scan input to a flop two places
up its chain and passes only when exactly that chain fails. The simulation has
no delays, so it checks connection, length, polarity and clock, not shift
timing, which the ``shift`` mode of sign-off times. CI runs it on the placed
netlist.

Protocol models
---------------

``make model`` builds and runs the two Murphi models outside CI (Debian's
``rumur``). Their sizes, what the scaling leaves out, their findings and
the seeded faults are in `Model checking <model_checking.html>`__.

Not covered yet
---------------

- The core selection rule (fewest batches held) is not checked, because it
  depends on timing. The bench holds ``disp_core`` to its range.
- The bench runs at the default ``TAG_SLOTS`` only, because a bench may
  not override parameters. The other values are covered for DR3, and for
  the stalled replay that only ``TAG_SLOTS`` of 9 or 10 can reach (design
  review CL6), by the lookup model alone.
- The reset simulation models metastability only as the early resolution
  of the core synchronizer's first stage, forced by the testbench; a late
  resolution is the normal two-edge release that the other phases run.
- The fifth reset phase runs one phase of ``clk`` against ``hclk`` at the
  cut. On the mended RTL its two captures agree, so its mixes change
  nothing and the check rests on that agreement. ``hreadyout_q`` is 0 in
  both captures and is never mixed.
- ``test=shared_bus`` never addresses the second slave and muxes neither
  ``ahb_hresp`` nor ``ahb_hrdata``, because the master reads only this
  block's responses.
