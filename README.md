# Helicon-GRF

Helicon-GRF is the geometry re-fetch unit of a binning GPU's render front end,
with a post-transform vertex cache. In the render pass it walks a tile list,
reads each draw's indices from L2 over AXI4, looks every index up in a
fully associative tag of the most recent batches, sends the vertices that miss
to four shader cores in batches of up to 16, stores the shaded vertices in a
256-vertex ring of eight SRAM macros, and hands assembled triangles to setup in
index order. It is one flat block on the ASAP7 PDK, with a 900 MHz core clock
and a 400 MHz AHB-Lite configuration port.

![Routed layout of run R09](runs/images/r09_final_layout.png)

*The routed layout of run R09, 211.95 x 141.30 um, drawn on M2 to M9: the
eight vertex store macros in four facing pairs along the north edge, the
primitive store upright under the fourth pair, the logic band below, and the
M9 supply straps over the whole die.*

## Status

The flow figures below come from run R09 (`runs/r09_first_gds.rst`), made
with the flow of commit f6d442a from the RTL of commit 4d7eaee, and from the
whole sign-off run on its GDS (`runs/signoff.rst`). Since R09 the flow only
writes the GDS under a temporary name that KLayout accepts (R09's was streamed
by hand with that command) and disconnects unread macro outputs in the global
route stage instead of the route stage. The function figures come from
the sign-off command's function checks on the same RTL. The block has been
taken from RTL to GDS once and is **not signed off**: a second whole
run on R09's build, with the pending list rewritten from the first, ends
`SIGNOFF OPEN helicon_grf (not signed off): 25 passed; open: ir, slack, clocks,
electrical`. Each of the four open checks is listed with its figure in
`signoff/pending`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 900 MHz, WNS >= 0 at sign-off | -105.8 ps extracted, 217 endpoints; -28.0 ps placed, +1.9 ps at the tree, -17.3 ps at global route | R09 | open |
| Outputs to the shader port, setup at SS | WNS >= 0 | -25.4 ps at `disp_data[126]`, 17 endpoints | R09 | open |
| Hold at FF, `func` and `shift` | >= 0 ps | -7.6 ps at the vertex store's write data, 64 endpoints | R09 | open |
| Slew at SS | Liberty's 320 ps | 163 pins over, worst 432 ps | R09 | open |
| Fabric clock | 400 MHz | +669.7 ps worst `hclk` setup slack in `func` at SS, extracted | R09 | met |
| Scan chains | at most 300 flops, one clock each, 100 MHz shift | 39 chains of 268-269 on `clk`, 1 of 90 on `hclk`, stitched and flushed in simulation; shift timing as hold above | R09 | stitched; shift hold open |
| SLVT share | at most 25% | 0% | R09 | met |
| Outline and starting utilization | 1.5 : 1, 48% | 1.500, 48.2% | R09 | met |
| Pin edges | shader north, setup east, AXI south, AHB and clocks west | 0 misplaced | R09 | met |
| Routing | signals M1 to M7, a third of M7 free, power M8 and M9 | M2 to M7, 0 router violations, 1,104 of 3,312 M7 tracks free | R09 | met |
| Static IR drop | at most 3% per rail | 36.3% on VDD and 27.2% on VSS, worst at the east vertex macro | R09 | open |
| Layer RC table | each layer's R and C within 5% of OpenRCX | M2, M3, M4, M6, M7 within 5%; M5 C -5.1%; M1 too few nets | R09 | open (M5) |
| Global-route correlation | within 30 ps over the worst 1,000 endpoints | mean +26.5 ps, sigma 27.2 ps, 251 of 1,000 beyond 30 ps | R09 | open |
| Hit throughput | at most 3,030 cycles per 1,000 triangles | 3,000 (L2 at 20 and at 24 cycles) | bench | met |
| Commit to first vertex | at most 6 cycles | 4 cycles by design, asserted in the RTL | bench | met |
| Size | about 50,000 placed instances | 51,624 cells at synthesis, 63,503 placed instances with the tree, repair and hold buffers, besides taps and fill (`TAG_SLOTS` 6) | R09 | nearest in 6 to 10 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 10 of 10; 98.4% and 98.9%; 28 of 30 and 20 of 20 | sign-off | met |

### RTL freeze

The RTL is frozen at commit 4d7eaee, with `TAG_SLOTS` = 6 on a die of
211.95 x 141.30 um (48% starting utilization). From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit.
The last change before the freeze moved the primitive store's rows to bits
31:6, on the router's report of R08.

What is closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table with its findings, and two Murphi models that run clean and catch each
  seeded fault.
- The full RTL at `TAG_SLOTS` = 6, a reference model and a ten-run
  self-checking testbench that passes, with coverage and mutants over their
  bars in CI. A four-state reset simulation in Icarus and a scan shift
  simulation of the netlist, each seen to fail on a broken input.
- The flow from synthesis to GDS: floorplan, grid, scan flop swap and
  stitching, placement, clock trees, global and detailed routing, fill, final
  views and the GDS stream, with `make signoff` running all of it and every
  check.
- The layer RC table, the stage guard bands and the global-route correlation
  record are made from R09 by `flow/tables/`.

What is open:

- Timing at sign-off: setup on the dispatch entry mux and the `disp_data`
  outputs, hold at the vertex store inputs, and slew on data and clock pins,
  all listed in `signoff/pending`. The next run adds an ECO stage that repairs
  on the extracted wires of the routed database.
- Static IR drop of 36% and 27% at the vertex macros, against 3%: the SRAM
  grid has not been examined yet.
- The global-route estimate is 26.5 ps optimistic on average against the
  extraction, so its correlation misses the 30 ps target on 251 of 1,000
  endpoints.
- The flow does not yet apply the measured guard bands (107, 134 and 112 ps at
  placement, tree and global route) or the fitted RC table, which misses 5% on
  M5's capacitance.
- The clock gates are clocked from the tree builder's macro tree, and gated and
  free branches are balanced only coarsely (`doc/floorplan.rst`).
- Two mutants survive; `doc/verification.rst` gives the reasoning why no
  port-level test reaches them. It is reasoning, not a proof.
- The Murphi lookup model describes the plan's pipeline, not the RTL's extra
  decide stage (`doc/model_checking.rst`).

## Using it

The project needs these tools on PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7
platform it ships. `make model` also needs Debian's `rumur`.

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
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make route`, `make final` | Flow stages, each saving a database under `build/flow`; `final` writes the database, DEF, netlist, SPEF and GDS to `build/flow/final` |
| `make scan-sim`, `make scan-sim-broken` | Scan shift simulation of the final netlist, and its run on a broken chain |
| `make reset-sim`, `make reset-sim-broken` | Four-state reset simulation of the RTL, and its runs on broken RTL |
| `make rc-table`, `make guard-bands`, `make gr-correlation` | Flow tables from the routed database |
| `make layout-image` | Draws the final GDS |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make placement-image` | Draws the placed registers coloured by unit |
| `make model` | Runs the two Murphi models (outside CI) |
| `make signoff` | Builds the level to GDS from a clean checkout (about 1 h 50 min), runs the whole sign-off command and the project's own checks, and prints what passed; only SIGNOFF PASS counts as signed off |

Each flow stage reruns only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.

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
