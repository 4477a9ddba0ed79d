# Path table of a speed grade placement

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPEED_STAGE)
load_design $stage.odb $::env(SPEED_STAGE_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/speed_paths_$stage.rpt w]
proc note {report text} {
    puts $text
    puts $report $text
}

# Location of a pin's instance, or of a port
proc pin_location {block dbu pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    return [list [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}]]
}

# Unit of a register or port, from its hierarchical name
proc unit_of {name} {
    if {[regexp {^(u_[a-z0-9_]+)\.(u_[a-z0-9_]+)\.} $name -> top sub]} { return $top.$sub }
    if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> top]} { return $top }
    regsub {\[.*$} $name {} name
    return $name
}

# Report one path as a row: slack, logic and wire span, start and end
proc path_row {report block dbu path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [pin_location $block $dbu $start] x0 y0
    lassign [pin_location $block $dbu $end] x1 y1
    set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    note $report [format "%8.3f %8.3f %7.0f  %-58s %s" [get_property $path slack] \
        [get_property $path arrival] $span [get_full_name $start] [get_full_name $end]]
}

# Worst path of each pair of units at the slow corner
note $report "$stage slow: worst path of each start and end unit (slack, arrival in ns, span in um)"
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 4000 -endpoint_path_count 1 -unique_paths_to_endpoint \
                  -slack_max 1.5 -sort_by_slack -scene slow] {
    set key "[unit_of [get_full_name [get_property $path startpoint]]] [unit_of [get_full_name [get_property $path endpoint]]]"
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    path_row $report $block $dbu $path
}

# Named paths, each a from and to pattern
if {[info exists ::env(SPEED_NAMED_PATHS)]} {
    note $report "$stage slow: named paths"
    foreach {label from to} $::env(SPEED_NAMED_PATHS) {
        set paths [find_timing_paths -path_delay max -from [get_pins $from] -to $to -scene slow -group_path_count 1]
        if {[llength $paths] == 0} {
            note $report "$label: FAIL, no path from $from to $to"
            continue
        }
        puts -nonewline $report "$label: "
        path_row $report $block $dbu [lindex $paths 0]
    }
}
close $report
