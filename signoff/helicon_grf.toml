include = "signoff/helicon_grf.limits.toml"
design = "design.json"

# The flow's build folder, which a probe run can point elsewhere with -D flow=...
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/helicon_grf/base/1_2_yosys.v"
odb = "$flow/final/helicon_grf.odb"
gds = "$flow/final/helicon_grf.gds"

# Vertex store and primitive store, with models whose writes replace the word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan flops are swapped in after synthesis and the chains stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the 40 scan ports, drives scan_out low and leaves scan_in unread; the flow swaps every flop for SDFHx1 and stitches the chains"

# Resets: asserted asynchronously into reset synchronizers and the bridge capture, and released synchronously
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "hresetn on hclk and rst_n on clk assert at once through reset_sync and are released on the second edge of their clock; on clk the five handshake gates take the core's own synchronized reset; on hclk rst_n clears u_ahb.core_capture, three flops released on the third edge, so a pulse of any width reaches the bridge, and u_ahb.u_core_reset_sync, two flops without a clear, takes the capture so that every state decision of the hclk half sees the fall as well as the rise on an hclk edge through that view; at the step to REQUEST u_ahb.bridge_request takes core_capture[2] itself, an asynchronous sample outside a synchronizer, which is safe because the state steps to REQUEST whatever it samples, the view falls within the next edges and its ERROR lowers the request, and the clk half, reset by the same fall, arms only once it has seen the request low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "shift uses the same reset synchronizers, which are not on a chain"

# Register bridge: request and acknowledge through bit_sync, address and data held stable
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_request"]
reason = "request level from the hclk half, taken by u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bridge_acknowledge"]
reason = "acknowledge level from the clk half, taken by u_ahb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_address", "u_ahb.bridge_write", "u_ahb.bridge_write_data"]
reason = "held stable while the request is high, and used only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bridge_read_data"]
reason = "held stable while the acknowledge is high, and taken into ahb_hrdata only once the synchronized acknowledge is seen"

# Structure
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read address is 16-byte aligned, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY and SEQ is served as NONSEQ, so only ahb_htrans[1] is decoded"

# Static IR drop, fed at the chip's bumps on M9 at a 40 um pitch about the die centre, one point on the nearest strap
# of each rail. The points are printed by scripts/power_sources.tcl from the floorplan database.
[power]
mode = "func"
sources.VDD = [["M9", 25.808, 30.650], ["M9", 25.808, 70.650], ["M9", 25.808, 110.650], ["M9", 68.144, 30.650], ["M9", 68.144, 70.650], ["M9", 68.144, 110.650], ["M9", 105.188, 30.650], ["M9", 105.188, 70.650], ["M9", 105.188, 110.650], ["M9", 147.524, 30.650], ["M9", 147.524, 70.650], ["M9", 147.524, 110.650], ["M9", 184.568, 30.650], ["M9", 184.568, 70.650], ["M9", 184.568, 110.650]]
sources.VSS = [["M9", 28.454, 30.650], ["M9", 28.454, 70.650], ["M9", 28.454, 110.650], ["M9", 65.498, 30.650], ["M9", 65.498, 70.650], ["M9", 65.498, 110.650], ["M9", 107.834, 30.650], ["M9", 107.834, 70.650], ["M9", 107.834, 110.650], ["M9", 144.878, 30.650], ["M9", 144.878, 70.650], ["M9", 144.878, 110.650], ["M9", 187.214, 30.650], ["M9", 187.214, 70.650], ["M9", 187.214, 110.650]]
