# Top macro placement

source [file join [file dirname [info script]] top_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instances of a master, sorted by name
proc top_instances {block master} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

proc top_size {insts} {
    set master [[lindex $insts 0] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Collect the macros
set tiles [top_instances $block $::env(TOP_TILE_MACRO)]
set tmpls [top_instances $block $::env(TOP_TEMPLATE_MACRO)]
set lanes [top_instances $block $::env(TOP_LANE_MACRO)]
foreach {role insts count} [list tile $tiles 4 template $tmpls 2 lane $lanes 4] {
    if {[llength $insts] != $count} {
        error "top_macros: found [llength $insts] $role macros, expected $count"
    }
}
set plan [top_plan [top_size $tiles] [top_size $tmpls] [top_size $lanes]]

# Check the outline against the plan
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
foreach have $core_um want [dict get $plan core] {
    if {abs($have - $want) > 0.01} { error "top_macros: core $core_um differs from the plan [dict get $plan core]" }
}

# Place and fix the macros
foreach {prefix insts} [list tile $tiles tmpl $tmpls lane $lanes] {
    set k 0
    foreach inst $insts {
        lassign [dict get $plan $prefix$k] x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "top_macros: %-14s %-4s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] $orient \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr k
    }
}

# Keep the channels between lanes and beside the template SRAMs for wires and buffers
foreach name {address_channel lane_channel0 lane_channel1 lane_channel2 strip_mouth} {
    lassign [lmap value [dict get $plan $name] { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    puts "top_macros: soft blockage over $name"
}

# Keep cells a halo away from the macros
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
foreach inst [concat $tiles $tmpls $lanes] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
