# Lane constraints of the speed grade, functional mode

source /opt/signoff/sdc.tcl

# Main clock
set period 10.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Scan is idle in functional mode. The flow sets lane_scan_free to leave both
# pins open, so that repair also sees the shift paths.
if {![info exists lane_scan_free] || !$lane_scan_free} {
    # Hold scan shift off in functional mode
    set_case_analysis 0 [get_ports scan_en]
    # Hold test mode off, so clock gates and the reset synchronizer work normally
    set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port environment
# The abstract sets lane_port_drivers to 0, because a timing model would count
# the driver of clk into every arc.
if {![info exists lane_port_drivers] || $lane_port_drivers} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Boundary budgets (speed grade document, section Lane budgets)
set skew 0.7
set outside_max [expr {$skew + ($period - $skew) / 2.0}]
set input_min -0.5
set output_min -0.75
set outside [at_mean_arrival clk]

# Row interface
set row_inputs [get_ports {row_valid row_first row_pass[*] row_col[*] row_data[*]}]
set_input_delay {*}$outside -max $outside_max $row_inputs
set_input_delay {*}$outside -min $input_min $row_inputs

# Template interface
set template_inputs [get_ports {tmpl_valid tmpl_pair[*] tmpl_pattern[*] tmpl_mask[*]}]
set_input_delay {*}$outside -max $outside_max $template_inputs
set_input_delay {*}$outside -min $input_min $template_inputs

# Peak interface
set peak_outputs [get_ports {peak_valid peak_data[*]}]
set_output_delay {*}$outside -max $outside_max $peak_outputs
set_output_delay {*}$outside -min $output_min $peak_outputs

# Scan interface
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min $input_min $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out[*]}]

# Reset
# rst_n comes from the lane's own reset stage on clk, one flip-flop and the
# scan bypass beside the lane's west edge, so it keeps only 2.0 ns outside and
# recovery and removal at the lane's registers get the rest of the period.
set reset_outside_max [expr {$skew + 2.0}]
set_input_delay {*}$outside -max $reset_outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min [get_ports rst_n]

# Output slew
# Drive every output with a sharp edge, because the top holds the lane's pins
# to its own limit of 1.5 ns after its wires are added.
set_max_transition 0.3 [all_outputs]
