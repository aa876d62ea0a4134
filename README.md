# Helicon-GRF

Helicon-GRF is the geometry re-fetch unit of a binning GPU's render front end,
with a post-transform vertex cache. In the render pass it walks a tile list,
reads each draw's indices from L2 over AXI4, looks every index up in a
fully associative tag of the most recent batches, sends the vertices that miss
to four shader cores in batches of up to 16, stores the shaded vertices in a
256-vertex ring of eight SRAM macros, and hands assembled triangles to setup in
index order. It is one flat block on the ASAP7 PDK, with a 900 MHz core clock
and a 400 MHz AHB-Lite configuration port.

![Placed design, registers coloured by unit](runs/images/r06_placement_units.png)

*The placed design of run R06, 211.95 x 141.30 um: the eight vertex store
macros in four facing pairs along the north edge with the return and output
registers in their channels, the primitive store in the south-east corner, and
the logic band below, with the registers coloured by unit (tag red, index queue
yellow, commit blue, dispatch teal).*

## Status

The figures below come from commit e840879: the flow figures from run R06
(`runs/`), the function figures from the landing checks of that commit.
The block is **not signed off**: it has been taken through placement and
global route, with a first clock tree (R07, setup -16.7 ps on two input
paths), and detailed routing, GDS and the whole sign-off run are the next
work.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 900 MHz, WNS >= 0 at sign-off; >= -55 ps at placement | -24.7 ps placed, -44.9 ps at global route, ideal clocks | R06 | placement target met; sign-off open |
| Hold at FF | >= 0 ps | -7.3 ps placed with ideal clocks; +0.3 ps after the first clock tree and hold repair | R06, R07 | open until sign-off |
| Fabric clock | 400 MHz | +783.9 ps worst `hclk` setup slack placed, ideal clocks | R06 | placement met; sign-off open |
| Scan chains | at most 300 flops, 100 MHz shift | 39 chains of 269 on `clk`, 1 of 90 on `hclk`, planned; not stitched | R06 | open |
| SLVT share | at most 25% | 0% | R06 | met |
| Outline and starting utilization | 1.5 : 1, 48% | 1.500, 48.0% | R06 | met |
| Pin edges | shader north, setup east, AXI south, AHB and clocks west | 0 misplaced | R06 | met |
| Routing layers | signals M1 to M7, a third of M7 free, power M8 and M9 | signals M2 to M7, 1,104 of 3,312 M7 tracks free, 0 overflow | R06 | met at global route |
| Static IR drop | at most 3% per rail | not measured | | open |
| Layer RC and slack correlation | 5% per layer, 30 ps over 1,000 endpoints | not measured | | open |
| Hit throughput | at most 3,030 cycles per 1,000 triangles | 3,000 (L2 at 20 and at 24 cycles) | bench | met |
| Commit to first vertex | at most 6 cycles | 4 cycles by design, asserted in the RTL | bench | met |
| Size | about 50,000 placed instances | 51,624 at synthesis, 53,481 placed besides taps (`TAG_SLOTS` 6) | R06 | nearest in 6 to 10 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 | 10 of 10; 98.4% and 98.9%; 28 of 30 and 20 of 20 | landing checks | met |

What is closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the design review
  table with its findings, and two Murphi models that run clean and catch each
  seeded fault.
- The full RTL at `TAG_SLOTS` = 6, a reference model and a ten-run self-checking
  testbench that passes, with coverage and mutants over their bars.
- Constraints for `func` and `shift`, the technology set-up, and the flow from
  synthesis through floorplan, grid, scan flop swap, placement and global
  route, with placed timing within 55 ps of the period and no overflow.

What is open:

- Scan stitching, detailed routing, GDS and the whole sign-off run, and the
  clock structure after R07 (an SRAM buffer each, the clock gates on the
  register tree). Every check that needs them is listed in `signoff/pending`.
- The scan shift simulation and the four-state reset simulation.
- The layer RC table, the stage guard bands and the slack correlation record.
- Two mutants survive; `doc/verification.rst` gives the reasoning why no
  port-level test reaches them. It is reasoning, not a proof.
- The Murphi lookup model describes the plan's pipeline, not the RTL's extra
  decide stage (`doc/model_checking.rst`).
- RTL freeze has not been declared.

## Using it

The project needs these tools on PATH: `signoff` (the project's sign-off
command), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog,
KLayout and Python 3, with OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7
platform it ships. `make model` also needs Debian's `rumur`.

The test command, which CI runs, is:

    make check

It runs the sign-off command's lock, design, bench and mutant checks, the flow
from synthesis through placement, the early sign-off on the placed database,
and the floorplan and scan check, and ends with a line of passed and failed
counts. Other targets:

| Command | What it does |
|---|---|
| `make lint` | Verilator lint of the RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make groute` | Flow stages, each saving a database under `build/flow` |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make placement-image` | Draws the placed registers coloured by unit |
| `make model` | Runs the two Murphi models (outside CI) |
| `make signoff` | Runs the whole sign-off command |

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
