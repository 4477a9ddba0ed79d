# Synthesis

set top $env(SYNTH_TOP)
set results $env(SYNTH_RESULTS)
set reports $env(SYNTH_REPORTS)
file mkdir $results $reports

# Read the slow corner and the layout views
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIB)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library $env(SYNTH_CELL_LEF)
set_thread_count $env(SYNTH_THREADS)

# Read the macros after the cells, since the first library sets the time unit
set macros {}
if {[info exists env(SYNTH_MACRO_LIBS)] && $env(SYNTH_MACRO_LIBS) ne ""} {
    read_liberty {*}$env(SYNTH_MACRO_LIBS)
    foreach lib $env(SYNTH_MACRO_LIBS) {
        set file [open $lib]
        foreach {-> name} [regexp -all -inline {\mcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $file]] {
            lappend macros $name
        }
        close $file
    }
}
if {[info exists env(SYNTH_MACRO_LEFS)] && $env(SYNTH_MACRO_LEFS) ne ""} {
    read_lef -library {*}$env(SYNTH_MACRO_LEFS)
}

# Keep every register under its own name and polarity, so that the layout
# can be proved against the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
# Keep every macro a black box, also the hardened lane whose RTL is among the sources.
foreach macro [lsort -unique $macros] {
    puts "synth: black box $macro"
    read_rtl -blackbox $macro
}
# Parameters of the top, given only for the size table's runs
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
    foreach parameter $env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)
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
