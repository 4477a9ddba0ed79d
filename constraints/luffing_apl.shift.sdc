# Top level, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Every flop shifts, every clock gate is open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Chains on clk, lanes and top main domain
set outside [at_mean_arrival clk]
set main_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set main_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$outside -max 16.0 $main_in
set_input_delay {*}$outside -min 0.0 $main_in
set_output_delay {*}$outside -max 16.0 $main_out
set_output_delay {*}$outside -min 0.0 $main_out

# Chain on host_clk
set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[10]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[10]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[10]}]

# Functional ports
# Every flop takes its scan input, so the functional ports carry nothing that is captured or sent. They keep
# their functional delays against the shift clocks, so that each has a clock, and are not timed.
set outside [at_mean_arrival clk]
set swath_inputs [get_ports {swath_valid swath_first swath_data[*]}]
set_input_delay {*}$outside -max 5.6 $swath_inputs
set_input_delay {*}$outside -min 0.0 $swath_inputs
set_output_delay {*}$outside -max 5.6 [get_ports swath_ready]
set_output_delay {*}$outside -min 0.0 [get_ports swath_ready]
set_input_delay {*}$outside -max 5.0 [get_ports result_ready]
set_input_delay {*}$outside -min 0.0 [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*] result_last}]
set_output_delay {*}$outside -max 5.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set outside [at_mean_arrival host_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 10.0 $reg_inputs
set_input_delay {*}$outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$outside -max 10.0 $reg_outputs
set_output_delay {*}$outside -min 0.0 $reg_outputs
set_false_path -from [concat $swath_inputs [get_ports result_ready] $reg_inputs]
set_false_path -to [concat [get_ports swath_ready] $result_outputs $reg_outputs]

# Resets
# With the synchronizers bypassed the reset ports reach every flop directly. They are held inactive while the
# chains shift, so a bound without a hold check is enough.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]

# Register handshake
# The chains are stitched by clock, so no shift path runs between clk and host_clk. The only paths between
# the two clocks are the functional inputs of the handshake registers, which scan_en deselects while the
# chains shift. They keep a bound of one shift period, without the hold check that the 5 ns gap between
# the two trees would fail.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
