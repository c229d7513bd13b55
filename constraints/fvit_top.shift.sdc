# Top level, scan shift mode (ps, fF)

# Shift clock
# test_mode holds the divider's gate open, so every register of the top, AXI side included, shifts on clk.
create_clock -name clk -period 5000 [get_ports clk]

# Forwarded AXI clock
# With the divider open, axi_clk carries the shift clock itself, and the AXI ports are still timed from this pin.
create_generated_clock -name clk_axi_out -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

# Scan shift
# Selects the scan inputs of every flop, opens every clock gate and the divider, and holds the derived resets off.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fvit_common.sdc]
set_load 10 [get_ports axi_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Synchronous ports
# The chains shift at 200 MHz, and 40% of the period (2000 ps) is left to the other side of every port.
set shift_inputs [get_ports {ev_valid ev_first ev_data[*] win_valid win_first win_data[*] res_ready scan_in[*]}]
set shift_outputs [get_ports {ev_ready win_ready res_valid res_data[*] scan_out[*]}]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# AXI4-Lite, notch edge
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock clk_axi_out -max 2000 $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max 2000 $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n assert asynchronously and leave through synchronizers, so they get a bound from the port
# instead of a budget, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
