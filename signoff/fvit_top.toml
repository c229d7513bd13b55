# Ferrierite-VIT top level
include = ["signoff/fvit_top.limits.toml", "signoff/fvit_top.bumps.toml"]
design = "designs/fvit_top.json"

# The top simulates and extracts all eight lanes, so every tool gets three times its usual time
patience = 3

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

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words and the interface ignores byte address bits 1:0"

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

# Faults of the project's own checks
# Each build step damages a stage output or the RTL in sign-off's copy, and
# the check must then print its own FAIL line. The tools run on three threads,
# since sign-off runs several faults at once. The flat clock tree and timing
# faults and the combined IR drop fault read sign-off's own results, which a
# whole run rewrites, so they are planted by make check-faults instead.
[[fault]]
name = "own_top_lane_moved"
build = "tclsh tests/faults/place_lane.tcl build/fvit_top/4_place.def u_lane4 3.0 N"
command = "make ci-floorplan-fvit_top CI_THREADS=3"
says = "FAIL channel/u_lane3/u_lane4:"
needs = ["build/fvit_top/4_place.def"]

[[fault]]
name = "own_top_lane_turned"
build = "tclsh tests/faults/place_lane.tcl build/fvit_top/4_place.def u_lane1 0 S"
command = "make ci-floorplan-fvit_top CI_THREADS=3"
says = "FAIL lane/u_lane1:"
needs = ["build/fvit_top/4_place.def"]

[[fault]]
name = "own_top_lane_chain_skipped"
build = "tclsh tests/faults/skip_lane_chain.tcl build/fvit_top/4_place.def u_lane5 1"
command = "make ci-floorplan-fvit_top CI_THREADS=3"
says = "FAIL scan/lanes:"
needs = ["build/fvit_top/4_place.def"]

[[fault]]
name = "own_lane_hold_buffers"
build = "tclsh tests/faults/size_hold_buffers.tcl build/fvit_lane/final.def BUFx12f_ASAP7_75t_R"
command = "make check-cell-mix CHECK_THREADS=3"
says = "FAIL hold_buffer_area/fvit_lane:"
needs = ["build/fvit_lane/final.def", "build/fvit_top/final.def"]

[[fault]]
name = "own_lane_slvt"
build = "tclsh tests/faults/slvt_swap.tcl build/fvit_lane/final.def"
command = "make check-cell-mix CHECK_THREADS=3"
says = "FAIL slvt_share/fvit_lane:"
needs = ["build/fvit_lane/final.def", "build/fvit_top/final.def"]

[[fault]]
name = "own_collector_busy_reset"
patch = "tests/faults/collector_busy_reset.patch"
command = "make check-known-outputs SIM_THREADS=3"
says = "FAIL known_outputs/rtl:"
needs = ["build/fvit_top/1_synth.v"]

[[fault]]
name = "own_lane_chain_cut_shift"
build = "tclsh tests/faults/cut_chain.tcl build/fvit_lane/4_place.def 'u_ctrl.score[7]$_DFFE_PP_'"
command = "make check-scan-shift CHECK_THREADS=3 SIM_THREADS=3"
says = "FAIL scan_shift/fvit_lane:"
needs = ["build/fvit_lane/4_place.def", "build/fvit_top/4_place.def"]

[[fault]]
name = "own_lane_traceback_position"
patch = "tests/faults/invariant_traceback_position.patch"
command = "make check-lane-invariants SIM_THREADS=3"
says = "FAIL lane_invariants/workload:"

[[fault]]
name = "own_lane_loader_busy"
patch = "tests/faults/invariant_loader_busy.patch"
command = "make check-lane-invariants SIM_THREADS=3"
says = "FAIL lane_invariants/workload:"

[[fault]]
name = "own_lane_buffer_full"
patch = "tests/faults/invariant_buffer_full.patch"
command = "make check-lane-invariants SIM_THREADS=3"
says = "FAIL lane_invariants/workload:"

[[fault]]
name = "own_lane_result_reset"
patch = "tests/faults/invariant_result_reset.patch"
command = "make check-lane-invariants SIM_THREADS=3"
says = "FAIL lane_invariants/power_on:"

[[fault]]
name = "own_top_spare_group_removed"
build = "tclsh tests/faults/remove_spare_group.tcl build/fvit_top/final.def spare_10"
command = "make check-spares-fvit_top CHECK_THREADS=3"
says = "FAIL spare_groups/fvit_top:"
needs = ["build/fvit_top/final.def", "build/fvit_top/2_floorplan.def"]

[[fault]]
name = "own_top_spare_flop_unchained"
build = "tclsh tests/faults/unchain_spare_flop.tcl build/fvit_top/final.def spare_04_flop0"
command = "make check-spares-fvit_top CHECK_THREADS=3"
says = "FAIL spare_chains/fvit_top:"
needs = ["build/fvit_top/final.def", "build/fvit_top/2_floorplan.def"]
