# Lane partition, scan shift mode (ps, fF)

# Shift clock
create_clock -name clk -period 5000 [get_ports clk]

# Scan shift
# Selects the scan inputs of every flop and opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] fvit_common.sdc]

# SRAM macros
# The fakeram Liberty files are a typical view only, so their delays get 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
# The chains and the top's segments shift at 200 MHz, and 40% of the period (2000 ps) is left to the other side.
# Every input still comes from a top flop, as in the functional mode, so the minimum stays at 20 ps. With 0 the
# hold buffers on the inputs would take the functional mode's setup slack on the same paths.
set lane_inputs [get_ports {ld_valid ld_data[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max 2000 $lane_inputs
set_input_delay {*}$outside -min 20 $lane_inputs

set lane_outputs [get_ports {ld_credit rs_valid rs_data[*] scan_out[*]}]
set_output_delay {*}$outside -max 2000 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
