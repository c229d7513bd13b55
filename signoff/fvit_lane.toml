# Ferrierite-VIT lane partition
include = "signoff/fvit_lane.limits.toml"
design = "designs/fvit_lane.json"

[files]
synth = "build/fvit_lane/1_synth.v"
def = "build/fvit_lane/final.def"
gds = "build/fvit_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/fvit_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fvit_lane.shift.sdc"]

# SRAMs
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

# Design rules, as the SDC sets them
[timing]
max_slew_ns = 0.160
max_fanout = 32

# Port budgets
# Every lane port is a one-cycle link to a top flop. The lane's side gets 150 ps and the setup uncertainty 25 ps,
# which leaves 658 ps to the top's side. The top's launch flop alone gives more than the 20 ps minimum.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.658]
output_ns = [0.0, 0.658]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift at 200 MHz leaves 40% of the period to the other side of every port. The inputs keep the
# functional minimum, since a top flop drives each of them in both modes.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Faults of the project's own checks
# Each build step damages a stage output in sign-off's copy of the build, and
# the check must then print its own FAIL line. The tools run on three threads,
# since sign-off runs several faults at once.
[[fault]]
name = "own_lane_chain_cut"
build = "tclsh tests/faults/cut_chain.tcl build/fvit_lane/4_place.def 'u_ctrl.score[7]$_DFFE_PP_'"
command = "make ci-floorplan-fvit_lane CI_THREADS=3"
says = "FAIL scan/chains:"
needs = ["build/fvit_lane/4_place.def"]

[[fault]]
name = "own_lane_route_on_m7"
build = "tclsh tests/faults/m7_route.tcl build/fvit_lane/4_place.def ld_valid"
command = "make ci-floorplan-fvit_lane CI_THREADS=3"
says = "FAIL signal_layers:"
needs = ["build/fvit_lane/4_place.def"]

[[fault]]
name = "own_lane_outline_short"
build = "tclsh tests/faults/shrink_outline.tcl build/fvit_lane/2_floorplan.def 0.88"
command = "make check-utilization CHECK_THREADS=3"
says = "FAIL lane_utilization:"
needs = ["build/fvit_lane/1_synth.v", "build/fvit_lane/2_floorplan.def"]

[[fault]]
name = "own_lane_rvt_only"
build = "make fault-lane-rvt-only THREADS=3"
command = "make ci-slack-fvit_lane CI_THREADS=3"
says = "FAIL routed_setup/fvit_lane/func/SS:"
needs = ["build/fvit_lane/final.odb"]

[[fault]]
name = "own_lane_wire_short"
build = "make fault-lane-wire-short THREADS=3"
command = "make ci-router-drc-fvit_lane"
says = "FAIL router_drc/fvit_lane/final/Short:"
needs = ["build/fvit_lane/final.def"]

[[fault]]
name = "own_lane_spare_group_removed"
build = "tclsh tests/faults/remove_spare_group.tcl build/fvit_lane/final.def spare_11"
command = "make check-spares-fvit_lane CHECK_THREADS=3"
says = "FAIL spare_groups/fvit_lane:"
needs = ["build/fvit_lane/final.def", "build/fvit_lane/2_floorplan.def"]

[[fault]]
name = "own_lane_spare_flop_unchained"
build = "tclsh tests/faults/unchain_spare_flop.tcl build/fvit_lane/final.def spare_07_flop1"
command = "make check-spares-fvit_lane CHECK_THREADS=3"
says = "FAIL spare_chains/fvit_lane:"
needs = ["build/fvit_lane/final.def", "build/fvit_lane/2_floorplan.def"]
