# Lane synthesis

set top $env(SYNTH_TOP)
set results $env(SYNTH_RESULTS)
set reports $env(SYNTH_REPORTS)
file mkdir $results $reports

# Read the slow corner and the layout views
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIB)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library $env(SYNTH_CELL_LEF)
set_thread_count $env(SYNTH_THREADS)

# Keep every register under its own name and polarity, so that the layout
# can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top $top {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $env(SYNTH_SDC)

# Map
puts "synth: mapping $top"
synthesize -stages $results/1_2_stages

# Write the netlist and the SDC for the flow
write_netlist $results/1_2_yosys.v
file copy -force $env(SYNTH_SDC) $results/1_2_yosys.sdc
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_stat.txt
puts "synth: wrote $results/1_2_yosys.v"
