# Top placement report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $::env(TOP_STAGE_SDC)
set parasitics placement
if {[info exists ::env(TOP_PARASITICS)]} { set parasitics $::env(TOP_PARASITICS) }
switch $parasitics {
    placement { estimate_parasitics -placement }
    global_routing {
        if {![grt::have_routes]} { read_guides $::env(RESULTS_DIR)/route.guide }
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
    }
    extracted {
        set_propagated_clock [all_clocks]
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_$corner.spef
        }
    }
}

set report [open $::env(REPORTS_DIR)/top_$stage.rpt w]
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

# Cells and area, without taps, filler cells or macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
note $report [format "%s: %d cells, %.0f um2 of cells (%s parasitics)" $stage $cells $area $parasitics]

# Macros: placed, fixed and inside the core
set core [$block getCoreArea]
set faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {$status ni {FIRM LOCKED COVER} || !$inside} {
        note $report "$stage: macro [$inst getName] is $status, inside the core: $inside"
        incr faults
    }
    note $report [format "%s: %-14s %-4s %9.3f %9.3f" $stage [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Supply pins, every one on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            note $report "$stage: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            incr faults
        }
    }
}

# Grid and legality, once the cells stand on their rows
if {$::env(TOP_STAGE_LEGAL)} {
    foreach name {VDD VSS} {
        if {[catch {check_power_grid -net $name} message]} {
            note $report "$stage: check_power_grid $name: $message"
            incr faults
        }
    }
    if {[catch {check_placement -verbose} message]} {
        note $report "$stage: check_placement: $message"
        incr faults
    }
}

write_def $::env(RESULTS_DIR)/$stage.def
close $report
if {$faults} { error "top_report: $faults faults at $stage" }
