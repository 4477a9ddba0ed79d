# Lane stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LANE_STAGE)
load_design $stage.odb $::env(LANE_STAGE_SDC)
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF)} {
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/lane_$stage.rpt w]
proc note {report text} {
    puts $text
    puts $report $text
}

# Slack at each corner
foreach corner {slow fast} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    note $report [format "%s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $corner $setup $tns $hold]
}

# Cells and area, without taps for the count and without filler cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set taps 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    switch [$master getType] {
        CORE_SPACER { continue }
        CORE_WELLTAP { incr taps }
        default { incr cells }
    }
    set area [expr {$area + $size}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
note $report [format "%s: %d cells and %d taps, %.0f um2, core %.0f um2, utilization %.1f%%" \
    $stage $cells $taps $area $core_area [expr {100.0 * $area / $core_area}]]

# Worst paths at the slow corner
report_checks -path_delay max -group_path_count 5 -scene slow -format end > $::env(REPORTS_DIR)/lane_${stage}_ends.rpt
report_checks -path_delay max -scene slow -fields {slew cap fanout} > $::env(REPORTS_DIR)/lane_${stage}_path.rpt
close $report

# Write the layout for tools that cannot read the database
write_def $::env(RESULTS_DIR)/$stage.def
