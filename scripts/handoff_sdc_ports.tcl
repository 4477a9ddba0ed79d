# Port slack for the constraints check

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}

# Load the signed-off layout and parasitics at one corner
foreach lib $::env(PORTS_LIBS) {
    read_liberty $lib
}
read_db $::env(PORTS_DB)
read_parasitics $::env(PORTS_SPEF)

# Read the constraints and set up the analysis as sign-off does
set ::clock_tree_built 1
source $::env(PORTS_SDC)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again, because the loads that the constraints set reach no net before
read_parasitics $::env(PORTS_SPEF)

# Write the worst setup and hold slack of the paths from each input and to each output
set ports [lsort -index 0 [lmap port [concat [all_inputs] [all_outputs]] { list [get_full_name $port] $port }]]
set output [open $::env(PORTS_TABLE) w]
puts $output "ports [llength $ports]"
foreach entry $ports {
    lassign $entry name port
    set direction [get_property $port direction]
    set row [list $name $direction]
    foreach side {max min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $side]
        } else {
            set paths [find_timing_paths -to $port -path_delay $side]
        }
        set slacks [lmap path $paths { get_property $path slack }]
        lappend row [expr {[llength $slacks] ? [format %.6f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    puts $output [join $row " "]
}
puts $output "end"
close $output
puts "handoff_sdc_ports: [llength $ports] ports of [file tail $::env(PORTS_SDC)] at [file rootname [file tail $::env(PORTS_SPEF)]]"
