# Top level of the speed grade, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name host_clk -period 20.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The flow sets top_scan_free to leave both pins open, so that repair also pads the shift paths for hold.
if {![info exists top_scan_free] || !$top_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports *]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the derate of the other cells.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew limit
# The design limit is the standard cells' own limit at ss. A design limit of 0.5 ns cost the top about
# 10,000 repair buffers. The kit's 0.04 ns limit on the SRAM address and mask pins is met by no cell, so the
# flow's copy of the SRAM view holds every SRAM input to the view's default of 0.5 ns in its place.
# Sign-off holds the listed SRAM pins to the design limit, and make check-flat every SRAM input to 0.5 ns.
set_max_transition 1.5 [current_design]

# Swath port, image preprocessor
set outside [at_mean_arrival clk]
set swath_inputs [get_ports {swath_valid swath_first swath_data[*]}]
set_input_delay {*}$outside -max 5.6 $swath_inputs
set_input_delay {*}$outside -min 0.0 $swath_inputs
set_output_delay {*}$outside -max 5.6 [get_ports swath_ready]
set_output_delay {*}$outside -min 0.0 [get_ports swath_ready]

# Result port, mapper
set_input_delay {*}$outside -max 5.0 [get_ports result_ready]
set_input_delay {*}$outside -min 0.0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$outside -max 5.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs

# Register port
set outside [at_mean_arrival host_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 10.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 10.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs

# Scan ports
# The chains carry no functional data, and the tester uses them only in shift mode, which times them
# against its own budget. The delays below only give every port a clock in this mode.
set outside [at_mean_arrival clk]
set main_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set main_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$outside -max 5.0 $main_scan_in
set_input_delay {*}$outside -min 0.0 $main_scan_in
set_output_delay {*}$outside -max 5.0 $main_scan_out
set_output_delay {*}$outside -min 0.0 $main_scan_out
set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[10]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[10]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[10]}]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in its own domain, so the port
# paths need no hold check. Assertion runs through the synchronizer's clear arc to every register, including
# each lane's rst_n pin, and is bounded by one main clock period. The reset is held for at least 10 periods.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# Register handshake
# Address, data and read data are held while the request is up, and the request and acknowledge reach the other
# domain through two flops. One period of the receiving clock bounds the skew between them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
