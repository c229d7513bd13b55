# Lane partition, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 833 [get_ports clk]

# Functional mode
# Holds the scan multiplexers and the clock gates' test enables off, so only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] fvit_common.sdc]

# SRAM macros
# The fakeram Liberty files are a typical view only, so their delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Load bus, result bus and lane reset
# Every link to the top is flop to flop in one cycle. The lane's side (buffer to flop, or flop to buffer) gets
# 150 ps of the 833, and the setup uncertainty is taken by the timer, so the top's side is 833 - 150 - 25 = 658.
# The minimum input of 20 ps stays under the top's launch flop alone (about 34 ps clock-to-output at the fast
# corner). Skew between the top and the lane is not counted here, because flat timing of both levels holds it.
set link_inputs [get_ports {ld_valid ld_data[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 658 $link_inputs
set_input_delay {*}$outside -min 20 $link_inputs

set link_outputs [get_ports {ld_credit rs_valid rs_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 658 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
