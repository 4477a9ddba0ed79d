# Lane clock insertion delay

set corner $::env(LANE_CORNER)
set stage $::env(LANE_STAGE)

# Load the stage with one corner alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LANE_LIB_$corner)
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(LANE_ABSTRACT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF)} {
    read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Collect the rising clock arrival at every flip-flop
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set sum 0.0
foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
set first [lindex $arrivals 0]
set last [lindex $arrivals end]

# Report insertion delay and skew from the clk pin
set line [format "%s %s: clk insertion delay min %.3f mean %.3f max %.3f ns, skew %.3f ns, %d flip-flops" \
    $stage $corner $first [expr {$sum / $count}] $last [expr {$last - $first}] $count]
puts "lane_clock: $line"
set report [open $::env(REPORTS_DIR)/lane_clock_${stage}_$corner.rpt w]
puts $report $line
close $report
