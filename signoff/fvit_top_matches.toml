# Ferrierite-VIT top level, release 1.1: the MATCHES counter as an ECO on the routed top of release 1.0
include = ["signoff/fvit_top.limits.toml", "signoff/fvit_top.bumps.toml", "signoff/fvit_top_matches.frozen.toml"]
design = "designs/fvit_top_matches.json"

# The top simulates and extracts all eight lanes, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/matches/fvit_top/1_synth.v"
def = "build/matches/fvit_top/final.def"
gds = "build/matches/fvit_top/final.gds"

# ECO targets
# No released cell moves. The ECO may add at most twice the cells that the
# patch adds in synthesis (9,469 against 9,303 cells, so 166).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 332

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fvit_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvit_top.shift.sdc"]

# Lane partition, hardened, as released in 1.0
# Its sign-off is the whole run of signoff/fvit_lane_matches.toml on the patched RTL.
[[macro]]
name = "fvit_lane"
lef = "build/fvit_lane/views/fvit_lane.lef"
gds = "build/fvit_lane/final.gds"
lib = { slow = "build/fvit_lane/views/fvit_lane_SS.lib", typical = "build/fvit_lane/views/fvit_lane_TT.lib", fast = "build/fvit_lane/views/fvit_lane_FF.lib" }
report = "build/signoff/fvit_lane_matches/report.json"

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
# Stitching puts a segment of top flops ahead of each lane's scan inputs, which the RTL wires straight to scan_in.
# A lane reads them only while scan_en is high, so they are held at 0 for the comparison.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, "u_lane0/scan_in[0]" = 0, "u_lane0/scan_in[1]" = 0, "u_lane1/scan_in[0]" = 0, "u_lane1/scan_in[1]" = 0, "u_lane2/scan_in[0]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane3/scan_in[0]" = 0, "u_lane3/scan_in[1]" = 0, "u_lane4/scan_in[0]" = 0, "u_lane4/scan_in[1]" = 0, "u_lane5/scan_in[0]" = 0, "u_lane5/scan_in[1]" = 0, "u_lane6/scan_in[0]" = 0, "u_lane6/scan_in[1]" = 0, "u_lane7/scan_in[0]" = 0, "u_lane7/scan_in[1]" = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Resets
# test_mode holds every derived reset off in scan shift, and sign-off searches that mode for no crossing, so the
# reset scheme is judged in the functional mode only.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop synchronizers"

# AXI write data
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]"]
reason = "no register takes bits 31:24 of a write; the widest, COSTS, has 24 bits"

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

