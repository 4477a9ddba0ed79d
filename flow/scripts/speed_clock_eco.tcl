# Clock leaf splitting on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Read the drivers to split
set file [open $::env(TOP_CLOCK_SLEW_LIST)]
set entries [split [string trim [read $file]] "\n"]
close $file
if {[llength $entries] == 0} {
    puts "speed_clock_eco: no clock driver over the target, layout unchanged"
    exit 0
}

# Keep every placed cell where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_route -start_incremental

# Next stronger cell of a buffer or inverter family
set sizes [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} [$master getName] -> family size]} {
            dict lappend sizes $family $size
        }
    }
}
proc stronger {sizes name} {
    if {![regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $name -> family size]} { return "" }
    foreach next [lsort -integer [dict get $sizes $family]] {
        if {$next > $size} { return ${family}_$next }
    }
    return ""
}

# Split each driver's sinks in two halves along the longer side of their spread, and give the far half a
# copy of the driver placed at its centre, fed from the driver's own input net. A stronger cell in the
# driver's place did not help there: its leaf's slew came from the wire, and the wider cell had to move. A
# driver of fewer than four pins takes the next stronger cell of its kind instead.
set dbu [$block getDbUnitsPerMicron]
set touched {}
set split 0
foreach entry $entries {
    lassign $entry name slew
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "speed_clock_eco: no instance $name" }
    set input {}
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { set input [$iterm getNet] } else { set output [$iterm getNet] }
    }
    if {$input eq "" || $output eq ""} { error "speed_clock_eco: $name has no input or output net" }
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend sinks [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
        }
    }
    if {[llength $sinks] < 4} {
        set master [[$inst getMaster] getName]
        set next [stronger $sizes $master]
        if {$next eq "" && $slew > $::env(TOP_CLOCK_SLEW_LIMIT)} {
            error "speed_clock_eco: $name drives [llength $sinks] pins, too few to split, at [expr {$slew * 1000}] ps"
        }
        if {$next eq ""} {
            puts [format "speed_clock_eco: %s drives %d pins, left at %.1f ps" $name [llength $sinks] [expr {$slew * 1000}]]
            continue
        }
        $inst swapMaster [$db findMaster $next]
        $inst setPlacementStatus PLACED
        lappend touched $input $output
        incr split
        puts [format "speed_clock_eco: %s (%.1f ps at tt) drives %d pins, from %s to %s" $name [expr {$slew * 1000}] \
            [llength $sinks] $master $next]
        continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sinks [lsort -real -index [expr {$width > $height ? 1 : 2}] $sinks]
    set box [$inst getBBox]
    set here [expr {$width > $height ? [$box xCenter] / double($dbu) : [$box yCenter] / double($dbu)}]
    set half [expr {[llength $sinks] / 2}]
    set low [lrange $sinks 0 [expr {$half - 1}]]
    set high [lrange $sinks $half end]
    set axis [expr {$width > $height ? 1 : 2}]
    set low_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $low {lindex $sink $axis}]]] / [llength $low]}]
    set high_mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $high {lindex $sink $axis}]]] / [llength $high]}]
    set far [expr {abs($high_mean - $here) > abs($low_mean - $here) ? $high : $low}]

    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_split]
    set copy_net [odb::dbNet_create $block [$output getName]_split]
    $copy_net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { $iterm connect $input } else { $iterm connect $copy_net }
    }
    foreach sink $far {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far])}]
    $copy setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $copy setPlacementStatus PLACED
    lappend touched $input $output $copy_net
    incr split
    puts [format "speed_clock_eco: %s (%.1f ps at tt) split, %d of its %d pins on a copy at %.1f %.1f um" $name \
        [expr {$slew * 1000}] [llength $far] [llength $sinks] $cx $cy]
}
global_connect

# Legalize the copies alone, then free the other cells again
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Route the touched nets again
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/clock_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
puts "speed_clock_eco: $split of [llength $entries] clock drivers split or upsized and their nets routed again"
