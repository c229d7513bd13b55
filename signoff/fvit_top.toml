# Ferrierite-VIT top level
include = "signoff/fvit_top.limits.toml"
design = "designs/fvit_top.json"

[files]
synth = "build/fvit_top/1_synth.v"
def = "build/fvit_top/final.def"
gds = "build/fvit_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fvit_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvit_top.shift.sdc"]

# Lane partition, hardened
[[macro]]
name = "fvit_lane"
lef = "build/fvit_lane/views/fvit_lane.lef"
gds = "build/fvit_lane/final.gds"
lib = { slow = "build/fvit_lane/views/fvit_lane_SS.lib", typical = "build/fvit_lane/views/fvit_lane_TT.lib", fast = "build/fvit_lane/views/fvit_lane_FF.lib" }

# SRAMs inside the lanes
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["macros/fakeram7_256x32.v"]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Resets
# test_mode holds every derived reset off in scan shift, so the reset scheme is judged in the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode forces the synchronized resets inactive during scan shift"

# Design rules, as the SDC sets them
[timing]
max_slew_ns = 0.160
max_fanout = 32

# Port drivers, loads and the scan ports' budgets
# The scan ports carry data only in the shift mode and keep a nominal tenth of the period in the functional one.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.080]
output_ns = [0.0, 0.080]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 200 MHz leaves 40% of the period to the other side of every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
