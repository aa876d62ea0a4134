# Helicon-GRF

Helicon-GRF is the geometry re-fetch unit of a binning GPU's render front end,
with a post-transform vertex cache. In the render pass it walks a tile list,
reads each draw's indices from L2 over AXI4, looks every index up in a
fully associative tag of the most recent batches, sends the vertices that miss
to four shader cores in batches of up to 16, stores the shaded vertices in a
256-vertex ring of eight SRAM macros, and hands assembled triangles to setup in
index order. It is one flat block on the ASAP7 PDK, with a 900 MHz core clock
and a 400 MHz AHB-Lite configuration port.

![Block of run R30](runs/images/r30_final_path.png)

*The final database of run R30, the latest whole sign-off run, 211.95 x
141.30 um: the eight vertex store macros in four facing pairs along the north
edge, the primitive store upright under the fourth pair, the M7 corridor kept
free for the chip's L2 bus (hatched), the placed cells coloured by unit (grey:
cells without a unit in their name, such as repair and hold buffers), the clock
tree of `clk` as dark lines, and in red the worst setup path as sign-off reads
it (+23.4 ps), from dispatch's `read_group` register to its `entry_data`
registers. Drawn by `make block-image BLOCK_IMAGE_PATH=1` with the final SPEF;
no route layer is shown. Release 1.0's picture is `runs/images/r14_block.png`.*

## Status

The block is **signed off** by run R30 (`runs/r26_bridge_capture.rst`). Its
whole sign-off command, run with `--record`, ended:

    SIGNOFF PASS helicon_grf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

R30 is one `make signoff` from a clean checkout of commit 2693db0, with
`build/` a link to an empty folder, so its figures are those of 2693db0's
flow and RTL. Later commits change only the documents, the run records and
the pending list. No tag marks it as a release. The flow needs no ECO script
or metal patch outside its own stages: the ECO and threshold-voltage stages
run inside every `make signoff`.

The project's own checks on R30 passed but for the global-route
correlation, an own target that stays in `signoff/pending`. The stage guard
bands and layer RC table remade from R30 are kept in `runs/tables/` and are
not used; the flow keeps those that R24 and R30 signed off with. Release 1.0
is commit 355816d, tagged `v1.0`; its release run R14
(`runs/r14_release.rst`) ended `SIGNOFF FAIL ... 24 passed; failed:
crossings, record; open: slack, clocks, electrical`.

The table gives the requirements' targets against R14, the release run,
and R30, the latest whole sign-off run (commit 2693db0).

| Target | Limit | R14 (release 1.0) | R30 (latest) | State |
|---|---|---|---|---|
| Core clock, setup at SS | 900 MHz, WNS >= 0 | -47.3 ps, 55 endpoints, -1.30 ns | +23.4 ps (dispatch `read_group` to `entry_data`); output setup +57.5 ps | met |
| Hold at FF, `func` and `shift` | >= 0 ps | -5.9 ps, 2 endpoints | +10.1 ps (a tag valid bit into a tag entry's scan pin) | met |
| Slew and capacitance at SS | Liberty's 320 ps | 13 pins over, worst 347.8 ps | 0 pins over, worst 287.5 ps | met |
| Clock-pin slew at TT | 60 ps | 30.3 ps | 37.1 ps | met |
| Port registers near the mean | 5% of the period, 55.6 ps | 514 of 2,266 over at SS, worst +97.8 ps | 0 of 2,263 over; worst +40.4 ps at SS, +38.9 ps at TT, +38.3 ps at FF | met |
| Fabric clock | 400 MHz | no `hclk` endpoint misses | no `hclk` endpoint misses | met |
| Reset and clock crossings | the sign-off crossing check | 7 of 8 (handshake reset) | 8 of 8, `rst_n` into the bridge's `hclk` capture under the reset entry | met |
| Scan chains | at most 300 flops, one clock each, 100 MHz shift | 39 chains of 268-269 on `clk`, 1 of 90 on `hclk`; SCAN PASS | 39 chains of 269-270 on `clk`, 1 of 94 on `hclk`, ordered by clock leaf, 17 chain heads behind a clock gate replaced by an ungated flop; SCAN PASS, and the cut chain fails alone | met |
| SLVT share | at most 25% | 0% | 0% (LVT 8.5% of the core cells) | met |
| Outline and starting utilization | 1.5 : 1, 48% | 1.500; 48.5% | 1.500, 29,949 um2; 48.2% | met within 1 point |
| Pin edges | shader north, setup east, AXI south, AHB and clocks west | 0 misplaced | 0 misplaced | met |
| DRC | no class of error beyond a stock block's | 0 in the 66 windows drawn | pass (3 of 3, 66 windows drawn) | met |
| Routing | signals M1 to M7, a third of M7 free, power M8 and M9 | M2 to M7, 0 violations, 751,624 um | 0 violations, 610,560 um; routing check 6 of 6 | met |
| LVS (wires traced to pins) | the sign-off check | pass | pass (7 of 7) | met |
| Static IR drop | at most 3% per rail | 1.97% and 1.50% | 1.93% and 1.53% | met |
| Power on the workload |  | 70.9 mW (SRAMs by their Liberty figures) | 69.7 mW | |
| Clock tree, own targets (`make clock-tree-check`) | spread 111 ps, port and SRAM pins within 55.5 ps, 1,500 hold buffers at the tree | spread 89.0 ps, 199 port registers beyond, 1,920 hold buffers | spread 96.2 ps at the tree stage and 90.4 ps on the final database, port registers (chain ends counted) within 48.7 and 40.4 ps, SRAM pins within 32.7 and 25.4 ps, 1,339 hold buffers | met |
| Global-route correlation | within 30 ps over the worst 1,000 endpoints | mean +11.0 ps, sigma 15.2 ps, 103 beyond 30 ps | mean -7.4 ps, sigma 14.3 ps, largest 48.1 ps, 22 beyond 30 ps (R24: -6.8 ps, 16.2 ps, 76 beyond; R22: +0.7 ps, 12.2 ps, 21 beyond) | open; best figure R22 |
| Layer RC table | each layer's R and C within 5% of OpenRCX | every judged layer within 2% | the table in use, remade from R22: every judged layer (M2 to M7) within 0.1% in R and 0.9% in C on R22's held-out nets; remade from R30 and not used: within 0.3% and 4.2%; M1 carries no routed signal and cannot be judged | met (M1 not judged) |
| Stage guard bands | no smaller than the slack lost from the stage | 186, 105 and 41 ps | 106, 63 and 38 ps in use (remade from R22), each at least R30's WNS loss from its stage (32.0, 55.9 and 32.5 ps); remade from R30 and not used: 92, 69 and 43 ps | remade from R22 |
| Hit throughput | at most 3,030 cycles per 1,000 triangles | 3,000 | 3,000 | met |
| Commit to first vertex | at most 6 cycles | 4 cycles by design, asserted | the same | met |
| Size | about 50,000 placed instances | 51,844 cells at synthesis, 63,554 placed | 51,401 cells at synthesis, 60,140 placed cells in the final database (sign-off's count), 70.3% utilization | met |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 85% and 70% of the mutants | 15 of 15; 98.4% and 98.5%; 29 of 30 and 19 of 20 | 16 of 16; 98.9% and 98.7%; 29 of 30 and 19 of 20 | met |

### RTL freeze

The RTL was frozen at commit 4d7eaee, with `TAG_SLOTS` = 6 on a die of
211.95 x 141.30 um (48.0% starting utilization), and the sign-off limits
now fix that outline. An RTL change needs a reason from a report, a review
or a failing test, named in its commit. Since the freeze:

- a846e38: `ahb_hreadyout` is held low from the release of `hresetn` until
  the synchronized release (design review RV5).
- 6dafb7f: the handshake outputs release with the core's own synchronized
  reset (CL1; made final at 694bbb8), and each output clock gate has its own
  registered copy of the take decision (CL3), from the timing reports.
- 355816d: a stalled replay keeps its taken count in the batch builder
  (CL6), a fault that the lookup model found at five index values and that
  only `TAG_SLOTS` of 9 or 10 can reach.
- b28dbc1: the register bridge keeps an address phase that a bus with other
  slaves takes before the synchronized release of `hresetn` (CL10), and its
  `hclk` half takes `rst_n` through a synchronizer that asserts on an `hclk`
  edge, so that no two of its flops can see one fall of `rst_n` on opposite
  sides of an edge (CL11), from two failing cases of the bridge's resets.
- 241bd40: `rst_n` clears a three-flop capture on `hclk` at once, so a core
  reset of any width, or with `hclk` stopped, reaches the bridge's `hclk`
  half (CL12), and a write raises its request one edge after its data is
  captured, so a request that escapes a fall of `hresetn` carries data from
  before it (CL13), from four failing cases of the bridge's resets.
  2693db0 rewords a comment only.

These fixes and synthesis variation moved the starting utilization to
48.5% in R14 (R12: 48.2%). The floorplan check holds it within 1 point of
48% since R14 (it was 0.5), because the outline is fixed and the floorplan
document derives a new die only past about 3% of area change.

### Release 1.0

Release 1.0 (commit 355816d, tag `v1.0`) hands over:

- the RTL (`rtl/`) and its self-checking testbench (`tb/`), the reference
  model and the Murphi models (`model/`), the formal proofs
  (`tests/formal/`);
- the constraints by mode (`flow/constraints/func.sdc`, `shift.sdc`);
- the flow's scripts and tables (`flow/`), with the user guide
  `doc/flow.rst`;
- `signoff/` (configuration, the specification's limits, the pending list);
- `doc/` (specification, interface, floorplan, verification, integration
  notes) and `runs/` (the run table and records);
- the views that `make views` builds from the final database in
  `build/views/`: the GDS, a LEF abstract with the M7 corridor open
  (`make abstract-check`), Liberty at SS and FF (`make liberty-check`), the
  netlist, the SPEF of each corner and the SDC of each mode. No view is
  committed.

At release 1.0's own commit `make check` fails the floorplan check's
utilization item (48.5% against 48% within 0.5 points); later commits widen
that band, fix the crossing (694bbb8) and change the flow (R15 to R30). The
release run's figures are those of the R14 column above.

What is closed:

- The specification, the design review with its three rounds of cases
  (DR, SP, RV and the closure's CL rows), and the two Murphi models, the
  lookup model now at the RTL's decide stage and five index values.
- The RTL at `TAG_SLOTS` = 6, the testbench, coverage and mutants over
  their bars, the four-state reset simulation with the handshake release
  check, the scan shift simulation, each seen to fail on a broken input.
  The primitive store's pending-mark mutant cannot make assembly read a
  buffered row within 40 steps under the builder's order and region limit
  (`make formal-pending`); no unbounded proof was reached. The mutant
  check's two survivors are proved invisible by k-induction (`make formal`,
  outside CI): 32 (bit 2 of fetch's push count stuck at 0 in the index
  queue's compare with 1), because the count never exceeds 4, and 97
  (assembly's gate-15 copy of `enable_when_ready` stuck at 1) at the setup
  port. The sign-off command still counts both as surviving.
- In R30, the whole sign-off command: setup at every corner and mode
  (+23.4 ps at SS), hold (+10.1 ps), slew and capacitance (0 pins over),
  the port window (0 of 2,263 over, worst +40.4 ps at SS), clock-pin slew,
  the crossings, IR drop, routing, DRC and LVS, equivalence with the RTL,
  gate-level simulation (the bridge's reset runs included), the fabric
  clock, scan and power. Of the own checks, the views, the abstract check,
  the tree check on the tree stage's and the final database, and `make
  liberty-check` at both corners (worst -0.19 ps at SS and -0.13 ps at
  FF).
- The register bridge's resets (design review CL10 to CL13): an address
  phase that a bus with other slaves takes before the synchronized release
  of `hresetn` is kept and served; a core reset of any width, or with
  `hclk` stopped, ends every waiting word access as the interface
  specification's Resets section counts it at the ports; and a fall of
  `hresetn` at a write's data edge cannot write the reset master's data.
  `test=shared_bus`, `test=core_pulse`, `test=stopped_hclk` and the reset
  simulation's fifth and sixth phases fail on the RTL before the mends and
  pass on it.
- The flow from synthesis to GDS in one `make signoff` (R30: 2 h 48 min to
  GDS): timing-driven placement (CL7), the dispatch pins above vertex store
  pair 0, a tree stage with useful skew for input-port registers that trims
  any chain whose latest register ends over 40 ps after the mean, gate
  tapping capped at 16 loads a net, gate balancing, scan chains ordered by
  clock leaf with their heads moved off gated flops, a two-round ECO stage
  on the extracted wires, and a threshold-voltage closure stage that
  changes no wire.

What is open:

- The global-route correlation, an own target: R30 reads mean -7.4 ps,
  sigma 14.3 ps and 22 of the worst 1,000 endpoints beyond 30 ps (largest
  48.1 ps), against R24's -6.8 ps, 16.2 ps and 76 beyond and R22's
  +0.7 ps, 12.2 ps and 21 beyond, with the same tables; the cause of the
  changes between these runs was not traced.
  Four changes of the estimate have been measured (the fitted layer RC
  table of R10, its calibration in R11, the tables remade from R14 and from
  R18). What is left follows single nets' detours and layer assignment and
  the guides' excess wire on short nets, which a per-layer table cannot
  follow. Listed in `signoff/pending`.
- The global route stage stops on any overflow left after its repairs.
  R26 and R27 stopped there with 134 and 140 overflows at the mouth of
  channel 1 (see `doc/floorplan.rst`), before the dispatch pins moved; R30
  routed with none.
- The tables remade from R24 moved the tree stage's useful-skew registers
  past the port window (R25, bc43781: 10 port registers at up to
  +56.7 ps). The tree stage now trims its chains at 40 ps after the mean
  once they are placed, but the tables remade from R24 and from R30 have
  not been run with it, and the head keeps R24's tables.
- The dispatch pins west of the macro row (the trial R29, not landed) left
  a tag register 81.4 ps after the mean at the tree stage. Only the two
  places in the run record were tried.
- The integration notes (`doc/integration.rst`) carry R30's figures, but
  for the finding that no input port reaches a macro (R12's), which was not
  measured again.
- Release 1.0 has not been followed by a tagged release of R24 or R30.

## Using it

The project needs these tools on PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7
platform it ships. `make model` also needs Debian's `rumur`, and `make formal`
needs SymbiYosys (`sby`), `yosys-smtbmc` and Yices.

The test command, which CI runs, is:

    make check

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow from synthesis through placement, the early sign-off on the
placed database, the floorplan and scan check, the scan shift simulation of
the placed netlist and the four-state reset simulation, and ends with a line of
passed and failed counts. Other targets:

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make eco-vt`, `make final` | Flow stages, each saving a database under `build/flow`; `eco` repairs the routed database on its extracted wires, `eco-vt` swaps RVT cells on the paths still under +10 ps to LVT without touching a wire, and `final` writes the database, DEF, netlist, SPEF and GDS to `build/flow/final` |
| `make scan-sim`, `make scan-sim-broken` | Scan shift simulation of the final netlist, and its run on a broken chain |
| `make formal`, `make formal-broken` | k-induction proofs that fetch's push count never exceeds 4 and that assembly's gate-15 copy of `enable_when_ready` stuck at 1 (mutant survivor 97) cannot be seen at the setup port, and their runs on a wrong bound, a broken fetch and a copy that holds its payload, each of which must fail (outside CI) |
| `make formal-pending` | 40-step bounded check that the primitive store's mutated pending mark cannot make assembly read a buffered row (about 80 minutes, outside CI), with its expected failures on an early commit and on rows past the region limit |
| `make reset-sim`, `make reset-sim-broken` | Four-state reset simulation of the RTL, and its runs on broken RTL |
| `make rc-table`, `make guard-bands`, `make gr-correlation` | Flow tables from the routed database before the ECO stage; `make signoff` runs them on copies of the stage databases, so that no stage runs again |
| `make views`, `make abstract-check`, `make abstract-check-broken` | Hand-off views from the final database, the abstract's corridor check, and its runs on three broken abstracts |
| `make layout-image` | Draws the final GDS |
| `make block-image` | Draws the final database small and legible: macros, the M7 corridor, cells by unit and the clock tree (the picture above); with `BLOCK_IMAGE_PATH=1` also the worst setup path, timed on `BLOCK_IMAGE_SPEF` or on placement estimates |
| `make clock-tree-check`, `make clock-tree-check-final`, `make clock-tree-check-broken` | The clock tree by group against `flow/tables/clock_tree_targets.tcl`, on the tree stage's database and on the final one, and its run on a tree with delayed output gates |
| `make liberty-check`, `make liberty-check-broken` | Each Liberty view against the flat block's port timing, and its runs on two damaged views |
| `make integration-figures` | Pins by edge, insertion delay, scan chains, the corridor and the supplies of the final database, for the integration notes |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make placement-image` | Draws the placed registers coloured by unit |
| `make model`, `make model-faults` | Runs the two Murphi models, and their seeded faults (outside CI) |
| `make signoff` | Builds the level to GDS from a clean checkout (R30: 2 h 48 min to GDS at four and eight threads, of which detailed routing took 49 min and the ECO stage 55 min, then 27 min for the sign-off command and 35 min for the own checks and tables, 3 h 50 min in all; R28, the same flow on an earlier machine, took 23 min for detailed routing, and R24 took 1 h 27 min to GDS), runs the whole sign-off command and the project's own checks, and prints what passed; only SIGNOFF PASS counts as signed off |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.

`make liberty-check` holds each Liberty view to the flat block at its corner.
The final database with its SPEF, and the view alone under a one-instance
top, are timed with the same clocks, 10 fF port loads and reset exceptions,
without the port budgets, clock uncertainty or derates. The derates are left
out because write_timing_model leaves them out of the view, so at the top your
derates reach the view's delay arcs but not its setup and hold constraints.
The check compares the clock-to-output delay of every output and the setup
and hold times of every input against its own clock, rise and fall, and each
must agree within 1% or 0.5 ps, whichever is larger. A figure that only one
side times also fails. The setup figures of `rst_n` and `hresetn` are not
compared: the block bounds those ports with a latency-free maximum delay, which
a Liberty arc cannot carry, so the view counts them from the clock pin less the
clock latency and is optimistic by about that latency (R12: 355 ps for `rst_n`
at the slow corner). The model is written without the constraints' port loads,
which write_timing_model would otherwise put into every output arc once more.
write_timing_model adds a port's load through the table of the cell that
drives the port, so the route from that cell to the port never sees the load
(R18: 5.1 ps short at `disp_data[58]` with 10 fF at the fast corner, behind
1.25 kOhm of route). `flow/scripts/views_liberty.tcl` therefore times every
output of the block again at seven port loads from 0 to 92 fF, rereading the
SPEF after each load, and rewrites each output table from the model's own
no-load figure plus the block's change under load, with the block's slew at
the port. `make liberty-check-broken` makes the clock-to-output
tables of `disp_valid` and the setup constraints of `ret_valid` 3% larger in
copies of the slow view, and passes only if the check fails on each and names
the pin.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Self-checking testbench, SRAM models and a clock-gate cell model |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/cases/` | Workloads and expected streams generated by the reference model |
| `flow/` | Synthesis settings, technology set-up, constraints and Tcl stages |
| `scripts/` | The landing checks and the floorplan and scan check |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, floorplan, verification and integration notes |
| `runs/` | Run table and a record of each run that decided something |

Start with `doc/plan.rst` for the design and `doc/interface.rst` for what is
seen at the ports and registers.
