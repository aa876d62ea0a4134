include = "signoff/helicon_grf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/helicon_grf/base/1_2_yosys.v"
odb = "build/flow/final/helicon_grf.odb"
gds = "build/flow/final/helicon_grf.gds"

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

# Resets: asserted asynchronously into two-stage reset synchronizers and released synchronously
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts at once through reset_sync and is released on the second edge of its clock; rst_n has a second synchronizer on clk for the five handshake gates and a third on hclk for the bridge"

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

# Static IR drop, fed at the chip's bumps on M9 at a 40 um pitch around the die centre, one point on the nearest strap of each rail
[power]
mode = "func"
sources.VDD = [["M9", 24.512, 30.23], ["M9", 24.512, 70.23], ["M9", 24.512, 110.23], ["M9", 66.848, 30.23], ["M9", 66.848, 70.23], ["M9", 66.848, 110.23], ["M9", 103.892, 30.23], ["M9", 103.892, 70.23], ["M9", 103.892, 110.23], ["M9", 146.228, 30.23], ["M9", 146.228, 70.23], ["M9", 146.228, 110.23], ["M9", 183.272, 30.23], ["M9", 183.272, 70.23], ["M9", 183.272, 110.23]]
sources.VSS = [["M9", 27.158, 30.23], ["M9", 27.158, 70.23], ["M9", 27.158, 110.23], ["M9", 64.202, 30.23], ["M9", 64.202, 70.23], ["M9", 64.202, 110.23], ["M9", 106.538, 30.23], ["M9", 106.538, 70.23], ["M9", 106.538, 110.23], ["M9", 143.582, 30.23], ["M9", 143.582, 70.23], ["M9", 143.582, 110.23], ["M9", 185.918, 30.23], ["M9", 185.918, 70.23], ["M9", 185.918, 110.23]]
