# Top clock insertion delay and skew

set corner $::env(TOP_CORNER)
set stage $::env(TOP_STAGE)
set lane_insertion $::env(TOP_LANE_INSERTION_[string toupper $corner])

# Load the stage with one corner alone
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TOP_PARASITICS)] && $::env(TOP_PARASITICS) eq "extracted"} {
    read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# Collect rising arrivals: top flops, SRAM clock pins, and each lane's flops as its clk pin plus the
# lane's own insertion delay
set flops {}
set srams {}
set lanes {}
foreach cell [all_registers -edge_triggered -clock clk] {
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match sky130_sram_* $master]} {
            lappend srams $arrival
        } elseif {$master eq $::env(TOP_LANE_MACRO)} {
            lappend lanes [expr {$arrival + $lane_insertion}]
        } else {
            lappend flops $arrival
        }
    }
}
set host {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock host_clk] -filter "is_register_clock==1"] {
    lappend host [get_property $pin arrival_max_rise]
}

# Report each group and the main domain as a whole
set report [open $::env(REPORTS_DIR)/top_clock_${stage}_$corner.rpt w]
proc top_line {report text} {
    puts "top_clock: $text"
    puts $report $text
}
foreach {name values} [list "top flops" $flops "SRAM clock pins" $srams "lane flops" $lanes "host_clk flops" $host] {
    set values [lsort -real $values]
    top_line $report [format "%s %s: %-15s %5d, arrival %.3f to %.3f ns" $stage $corner $name [llength $values] \
        [lindex $values 0] [lindex $values end]]
}
set main [lsort -real [concat $flops $srams $lanes]]
set insertion [lindex $main end]
set skew [expr {$insertion - [lindex $main 0]}]
top_line $report [format "%s %s: clk insertion delay at most %.3f ns, skew %.3f ns" $stage $corner $insertion $skew]
close $report

# Hold the main domain to the specification's limits
set faults 0
if {$insertion > $::env(TOP_CLOCK_MAX_INSERTION)} {
    puts "top_clock: insertion delay $insertion ns is over $::env(TOP_CLOCK_MAX_INSERTION) ns"
    incr faults
}
if {$skew > $::env(TOP_CLOCK_MAX_SKEW)} {
    puts "top_clock: skew $skew ns is over $::env(TOP_CLOCK_MAX_SKEW) ns"
    incr faults
}
if {$faults} { error "top_clock: $stage $corner misses the clock targets" }
