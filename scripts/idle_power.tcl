# Idle standard-cell power against full load

# The environment names the corner (POWER_CORNER) and whether its run judges the idle share or
# reports full load against its target (POWER_JUDGE, share or load).
set corner $env(POWER_CORNER)
set judge $env(POWER_JUDGE)
set limit 15.0
read_liberty $env(POWER_KIT_LIB)/sky130_fd_sc_hd__$corner.lib

# The kit has the SRAMs at the typical corner only, so every corner reads those views. Their power is
# left out of each figure.
foreach lib $env(POWER_MACRO_LIBS) {
    read_liberty $lib
}

read_verilog $env(POWER_LANE)/layout/final.v
read_verilog $env(POWER_TOP)/layout/final.v
link_design luffing_apl
read_spef $env(POWER_TOP)/parasitics/$corner.spef
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $lane $env(POWER_LANE)/parasitics/$corner.spef
}
set ::clock_tree_built 1
source $env(POWER_SDC)
set_propagated_clock [all_clocks]

# Power of one window, standard cells only
proc cell_power {vcd} {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set total ""
    set macro 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set total $value
        }
        if {[regexp {^\s*Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> value]} {
            set macro $value
        }
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s} $line]} {
            puts "power: $::corner   [string trim $line]"
        }
    }
    if {$total eq ""} {
        puts $text
        error "power: $::corner no total in the report for $vcd"
    }
    return [list [expr {$total - $macro}] $total $macro]
}

# Unit of an instance: the lane copy, or the first part of a flattened top name
proc unit_of {name} {
    if {[regexp {^(u_lane[0-3])/} $name -> lane]} {
        return $lane
    }
    if {[regexp {^([A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

# Find the clock gate that feeds a clock tree cell, walking up through the tree
proc branch_of {inst} {
    if {[info exists ::branch($inst)]} {
        return $::branch($inst)
    }
    set ::branch($inst) "ungated"
    set lib_cell [$inst liberty_cell]
    if {$lib_cell ne "NULL" && [string match "*dlclkp*" [get_name $lib_cell]]} {
        set ::branch($inst) "[unit_of [get_full_name $inst]] gate"
        return $::branch($inst)
    }
    foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set ::branch($inst) [branch_of [get_cells -of_objects $driver]]
        }
    }
    return $::branch($inst)
}

# Idle power by unit and kind, and the register groups that take the most
proc breakdown {name} {
    set scene [sta::cmd_scene]
    array unset ::by_unit
    array unset ::by_register
    set iterator [sta::leaf_instance_iterator]
    while {[$iterator has_next]} {
        set inst [$iterator next]
        set lib_cell [$inst liberty_cell]
        if {$lib_cell eq "NULL" || ![string match "sky130_fd_sc_hd__*" [get_name $lib_cell]]} {
            continue
        }
        set path [get_full_name $inst]
        set cell [get_name $lib_cell]
        set power [lindex [sta::instance_power $inst $scene] 3]
        set unit [unit_of $path]
        if {[string match "*dlclkp*" $cell]} {
            set kind "clock gates"
        } elseif {[regexp {^(clkbuf_|clkload|top_cts_)} [file tail $path]]} {
            set kind "clock tree"
            if {$unit eq ""} {
                set unit [branch_of $inst]
            }
        } elseif {[regexp {__(s?e?e?df|dl[rx])} $cell]} {
            set kind "registers"
            regsub {\[[0-9]+\].*$} $path "" group
            regsub {\$.*$} $group "" group
            regsub {^u_lane[0-3]/} $group "lane " group
            set ::by_register($group) [expr {[info exists ::by_register($group)] ? $::by_register($group) + $power : $power}]
        } else {
            set kind "logic"
        }
        if {$unit eq ""} {
            set unit "other"
        }
        set key "$unit, $kind"
        set ::by_unit($key) [expr {[info exists ::by_unit($key)] ? $::by_unit($key) + $power : $power}]
    }
    $iterator finish
    set rows {}
    foreach key [array names ::by_unit] {
        lappend rows [list $key $::by_unit($key)]
    }
    puts "power: $::corner   $name by unit and kind, largest first:"
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 14] {
        puts [format "power: %s     %-36s %7.3f mW" $::corner [lindex $row 0] [expr {[lindex $row 1] * 1e3}]]
    }
    set rows {}
    foreach key [array names ::by_register] {
        lappend rows [list $key $::by_register($key)]
    }
    puts "power: $::corner   $name registers, largest first:"
    foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
        puts [format "power: %s     %-36s %7.3f mW" $::corner [lindex $row 0] [expr {[lindex $row 1] * 1e3}]]
    }
}

lassign [cell_power $env(POWER_LOAD_VCD)] load load_total load_macro
puts [format "power: %s full load %.3f mW of standard cells (%.3f mW with macros)" $corner [expr {$load * 1e3}] [expr {$load_total * 1e3}]]

# Weigh each idle window against the full load
set worst ""
set worst_share -1.0
set over {}
set shares {}
set file [open $env(POWER_WINDOWS)]
set windows [split [string trim [read $file]] "\n"]
close $file
if {[llength $windows] == 0} {
    puts "power: FAIL  $corner no idle window to weigh"
    exit 1
}
foreach window $windows {
    lassign $window name from to
    lassign [cell_power $env(POWER_VCD_DIR)/$name.vcd] idle idle_total idle_macro
    set share [expr {100.0 * $idle / $load}]
    puts [format "power: %s idle %s, %d to %d ns: %.3f mW of standard cells (%.3f mW with macros), %.1f%% of full load" \
        $corner $name $from $to [expr {$idle * 1e3}] [expr {$idle_total * 1e3}] $share]
    lappend shares [format "%s %.1f%%" $name $share]
    if {$judge eq "share" && $share > $limit} {
        lappend over $name
        breakdown $name
    }
    if {$share > $worst_share} {
        set worst $name
        set worst_share $share
    }
}

set summary "idle [join $shares {, }] of full load"

# Full load against its release target
if {$judge eq "load"} {
    set target_load_mw [expr {[info exists env(POWER_TARGET_MW)] ? $env(POWER_TARGET_MW) : 33.0}]
    set load_mw [expr {$load * 1e3}]
    puts [format "power: %s target full load at most %.1f mW: %s, %.3f mW" $corner $target_load_mw \
        [expr {$load_mw <= $target_load_mw ? "met" : "missed"}] $load_mw]
    puts [format "power: weighed  %s full load %.3f mW, %s" $corner $load_mw $summary]
    exit 0
}

# Idle share against the limit, with the release target beside it
set target_idle 13.5
puts [format "power: %s target idle at most %.1f%% of full load: %s, worst %s %.1f%%" $corner $target_idle \
    [expr {$worst_share <= $target_idle ? "met" : "missed"}] $worst $worst_share]
if {[llength $over] == 0} {
    puts "power: pass  $corner $summary, worst $worst, limit 15%"
    exit 0
}
puts "power: FAIL  $corner $summary, over 15% in [join $over {, }]"
exit 1
