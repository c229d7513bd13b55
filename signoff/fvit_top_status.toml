# Ferrierite-VIT top level, release 2.1: STATUS.result_waiting in metal and vias on the routed top of release 2.0
# It runs at commit 6372147, the last that builds the ECO.
include = ["signoff/fvit_top.limits.toml", "signoff/fvit_top.bumps.toml"]
design = "designs/fvit_top_status.json"

# The top simulates and extracts all eight lanes, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/status/fvit_top/1_synth.v"
def = "build/status/fvit_top/final.def"
gds = "build/status/fvit_top/final.gds"

# Metal-only fix
# The base layers, the abstract and the clock tree are release 2.0's. The
# changed nets are routed on M2 to M5, and one of them lost an M6 wire, so
# V6 and above keep release 2.0's masks.
[frozen]
start = "build/fvit_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 makes STATUS.result_waiting in metal and vias with the spare cells of release 2.0"

# ECO targets
# The fix changes the pins of eight nets: res_valid, the spare flop's QN, the
# STATUS decode, the read term and its complement, the new term and the
# group's two tie nets. A hold delay buffer in front of the flop would add
# one more, and no other net may be rerouted.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fvit_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvit_top.shift.sdc"]

# Lane partition, hardened, as released in 2.0
# Its sign-off is the whole run of signoff/fvit_lane_status.toml on the patched RTL.
[[macro]]
name = "fvit_lane"
lef = "build/fvit_lane/views/fvit_lane.lef"
gds = "build/fvit_lane/final.gds"
lib = { slow = "build/fvit_lane/views/fvit_lane_SS.lib", typical = "build/fvit_lane/views/fvit_lane_TT.lib", fast = "build/fvit_lane/views/fvit_lane_FF.lib" }
report = "build/signoff/fvit_lane_status/report.json"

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

# Faults of the project's own checks on the 2.1 layout
# Each build step damages the ECO's layout or the RTL in sign-off's copy, and
# the check must then print its own FAIL line. The flat clock tree, flat
# timing, fix path and combined IR drop faults read sign-off's own results,
# so make check-faults-status plants them instead.
[[fault]]
name = "own_status_used_spare_retied"
build = "tclsh tests/faults/retie_used_spare.tcl build/status/fvit_top/final.def build/status/fvit_top/eco_list.txt"
command = "make check-spares-status CHECK_THREADS=3"
says = "FAIL spare_used/fvit_top:"
needs = ["build/status/fvit_top/final.def", "build/status/fvit_top/eco_list.txt", "build/fvit_top/2_floorplan.def"]

[[fault]]
name = "own_status_unused_spare_connected"
build = "tclsh tests/faults/connect_unused_spare.tcl build/status/fvit_top/final.def build/status/fvit_top/eco_list.txt"
command = "make check-spares-status CHECK_THREADS=3"
says = "FAIL spare_ties/fvit_top:"
needs = ["build/status/fvit_top/final.def", "build/status/fvit_top/eco_list.txt", "build/fvit_top/2_floorplan.def"]

[[fault]]
name = "own_status_chain_cut_shift"
build = "make status-cut-used-flop"
command = "make check-scan-shift-status CHECK_THREADS=3 SIM_THREADS=3"
says = "FAIL scan_shift/fvit_top:"
needs = ["build/status/fvit_top/final.def", "build/status/fvit_top/eco_list.txt", "build/fvit_lane/4_place.def"]

[[fault]]
name = "own_status_top_hold_buffers"
build = "tclsh tests/faults/size_hold_buffers.tcl build/status/fvit_top/final.def BUFx12f_ASAP7_75t_R"
command = "make check-cell-mix-status CHECK_THREADS=3"
says = "FAIL hold_buffer_area/fvit_top:"
needs = ["build/fvit_lane/final.def", "build/status/fvit_top/final.def"]

[[fault]]
name = "own_status_top_slvt"
build = "tclsh tests/faults/slvt_swap.tcl build/status/fvit_top/final.def"
command = "make check-cell-mix-status CHECK_THREADS=3"
says = "FAIL slvt_share/fvit_top:"
needs = ["build/fvit_lane/final.def", "build/status/fvit_top/final.def"]

[[fault]]
name = "own_status_collector_busy_reset"
patch = "tests/faults/collector_busy_reset.patch"
command = "make check-known-outputs-status SIM_THREADS=3"
says = "FAIL known_outputs/rtl:"
needs = ["build/status/fvit_top/final.v"]
