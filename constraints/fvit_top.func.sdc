# Top level, functional mode (ps, fF)

# Main clock
create_clock -name clk -period 833 [get_ports clk]

# Divided AXI clock
# The divider's clock gate passes every other high phase of clk, so clk_axi rises with clk and is high for half a
# clk period. Sign-off reads the layout flat, so the gate is found by its output pin inside the divider.
set divider_gate [get_pins -hierarchical {*u_clock_div*/GCLK}]
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $divider_gate

# Forwarded AXI clock
# axi_clk carries clk_axi to the host, whose AXI ports are timed from this pin.
create_generated_clock -name clk_axi_out -source $divider_gate -master_clock clk_axi -divide_by 1 [get_ports axi_clk]

# Functional mode
# Holds the scan multiplexers, the clock gates' test enables and the test overrides of the divider and resets off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fvit_common.sdc]
set_load 10 [get_ports axi_clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Event ingress, west edge
set_input_delay {*}$outside -max 300 [get_ports {ev_valid ev_first ev_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ev_valid ev_first ev_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports ev_ready]
set_output_delay {*}$outside -min 0 [get_ports ev_ready]

# Candidate windows, south edge
set_input_delay {*}$outside -max 420 [get_ports {win_valid win_first win_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {win_valid win_first win_data[*]}]
set_output_delay {*}$outside -max 420 [get_ports win_ready]
set_output_delay {*}$outside -min 0 [get_ports win_ready]

# Results, notch edge
set_input_delay {*}$outside -max 340 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 340 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# AXI4-Lite, notch edge
# The host is clocked by axi_clk, so these ports count from the edge at that pin rather than from the mean arrival.
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -clock clk_axi_out -max 750 $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max 750 $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# Scan ports
# They carry data only in the shift mode, so here they keep a nominal 80 ps (a tenth of the period) to stay timed.
# The chains reach them from lanes across the die, which a functional budget would not allow.
set_input_delay {*}$outside -max 80 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 80 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Resets
# rst_n and axi_rst_n assert asynchronously and leave through synchronizers, so they get a one-period bound from
# the port instead of a budget, and no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
