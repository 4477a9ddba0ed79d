# Compact top macro placement

source [file join [file dirname [info script]] compact_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the instances whose names match a pattern, sorted by name
proc compact_instances {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -index 0 $found] { lindex $pair 1 }
}

# Collect the macros: tile SRAMs and the template SRAM share a master, so they are told apart by name
set tiles [compact_instances $block u_tile_sram*.u_macro]
set tmpls [compact_instances $block u_tmpl_sram*.u_macro]
set lanes [compact_instances $block {u_lane[0-9]}]
foreach {role insts count master} [list tile $tiles 4 $::env(TOP_TILE_MACRO) template $tmpls 1 $::env(TOP_TILE_MACRO) \
                                       lane $lanes 4 $::env(TOP_LANE_MACRO)] {
    if {[llength $insts] != $count} {
        error "compact_macros: found [llength $insts] $role macros, expected $count"
    }
    foreach inst $insts {
        if {[[$inst getMaster] getName] ne $master} { error "compact_macros: [$inst getName] is not a $master" }
    }
}
set tile_master [[lindex $tiles 0] getMaster]
set lane_master [[lindex $lanes 0] getMaster]
set plan [compact_plan [list [expr {[$tile_master getWidth] / double($dbu)}] [expr {[$tile_master getHeight] / double($dbu)}]] \
                       [list [expr {[$lane_master getWidth] / double($dbu)}] [expr {[$lane_master getHeight] / double($dbu)}]]]

# Check the outline against the plan
set core [$block getCoreArea]
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
foreach have $core_um want [dict get $plan core] {
    if {abs($have - $want) > 0.01} { error "compact_macros: core $core_um differs from the plan [dict get $plan core]" }
}

# Place and fix the macros
foreach {prefix insts} [list tile $tiles tmpl $tmpls lane $lanes] {
    set k 0
    foreach inst $insts {
        set key [expr {$prefix eq "tmpl" ? "tmpl" : "$prefix$k"}]
        lassign [dict get $plan $key] x y orient
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "compact_macros: %-20s %-4s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] $orient \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        incr k
    }
}

# Keep the channels between lanes and between the column's SRAMs for wires and buffers. Without the
# column's, the placer filled the mouth of read channel B with the fit unit's bank, and global routing
# overflowed there.
foreach name {lane_channel0 lane_channel1 lane_channel2 column_channel0 column_channel1 column_channel2 column_channel3} {
    lassign [lmap value [dict get $plan $name] { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    puts "compact_macros: soft blockage over $name"
}

# Keep cells a halo away from the macros
set halo [expr {round($::env(TOP_MACRO_HALO) * $dbu)}]
foreach inst [concat $tiles $tmpls $lanes] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
