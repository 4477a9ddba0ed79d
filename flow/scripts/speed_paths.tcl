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

# Cells whose names match a glob, found in the database
proc cells_matching {block pattern} {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend names [$inst getName] }
    }
    return $names
}

# Cells of a bus register whose bit lies in [first, last]
proc bus_cells {block name first last} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \\.} $name]\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit] && $bit >= $first && $bit <= $last} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Worst path between two sets of cells or pins, as a row of the table
proc hop {report block dbu label from to} {
    if {[llength $from] == 0 || [llength $to] == 0} {
        note $report "$label: FAIL, no cell or pin at one end"
        return
    }
    set paths [find_timing_paths -path_delay max -from $from -to $to -scene slow -group_path_count 1]
    if {[llength $paths] == 0} {
        note $report "$label: FAIL, no timed path"
        return
    }
    puts -nonewline $report [format "%-24s" $label]
    puts -nonewline [format "%-24s" $label]
    path_row $report $block $dbu [lindex $paths 0]
}

# Both hops of every lane's row and template paths, and each lane's reset release
note $report "$stage slow: row, template and reset paths of each lane"
set rows u_sequencer.u_rows
set row_register [get_cells [cells_matching $block "$rows.row_data_q*"]]
set loader [get_cells [concat [cells_matching $block "$rows.load_*_q*"] [cells_matching $block "u_tmpl_sram.u_macro"]]]
set pipe [get_cells [cells_matching $block "$rows.tmpl_pipe_*_q*"]]
hop $report $block $dbu "template load to pipe" $loader $pipe
set main_release [get_cells [cells_matching $block "u_main_reset_sync.stage2_q*"]]
foreach lane {0 1 2 3} {
    set repeaters [get_cells [bus_cells $block $rows.repeat_row_data_q [expr {128 * $lane}] [expr {128 * $lane + 127}]]]
    hop $report $block $dbu "row hop 1, lane $lane" $row_register $repeaters
    hop $report $block $dbu "row hop 2, lane $lane" $repeaters [get_pins u_lane$lane/row_data*]
    set template [get_cells [concat \
        [bus_cells $block $rows.repeat_tmpl_pattern_q [expr {32 * $lane}] [expr {32 * $lane + 31}]] \
        [bus_cells $block $rows.repeat_tmpl_mask_q [expr {32 * $lane}] [expr {32 * $lane + 31}]]]]
    hop $report $block $dbu "template hop 1, lane $lane" $pipe $template
    hop $report $block $dbu "template hop 2, lane $lane" $template [get_pins "u_lane$lane/tmpl_pattern* u_lane$lane/tmpl_mask*"]
    set stage [get_cells [cells_matching $block "u_lane_reset$lane.release_q*"]]
    hop $report $block $dbu "reset to stage, lane $lane" $main_release $stage
    hop $report $block $dbu "reset to lane $lane" $stage [get_pins u_lane$lane/rst_n]
}
close $report
