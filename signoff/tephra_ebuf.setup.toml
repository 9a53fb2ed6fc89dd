# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# REDUCED KIT
[platform]
lef = ["build/kit/lef/asap7_tech_1x_201209.lef", "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/kit/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["build/kit/gds/asap7sc7p5t_28_L_220121a.gds", "build/kit/gds/asap7sc7p5t_28_R_220121a.gds"]

[[corner]]
name = "SS"
lib = ["build/kit/lib/SS/*.lib"]

[[corner]]
name = "TT"
lib = ["build/kit/lib/TT/*.lib"]

[[corner]]
name = "FF"
lib = ["build/kit/lib/FF/*.lib"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized in assertion and release in every receiving domain"

# PORT BUDGETS OF THE SCAN PORTS AND OF THE SHIFT MODE
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.18]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.18]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "port*"
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "four-phase APB handshake: the request level into clk_core and the acknowledge level back into clk_apb, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data"]
reason = "loaded on the clk_apb edge at which the request rises and held until the acknowledge has fallen; the core half reads them only after the request has passed its two-flop synchronizer, in the cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_data", "u_apb_bridge.result_error"]
reason = "loaded by the core half before it raises the acknowledge and held until the next request; the APB side takes them only when the synchronized acknowledge rises"
