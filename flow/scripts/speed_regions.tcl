# Result edge stage region of the speed grade

# Keep the result port's edge stage in the strip east of the lanes, beside the result pins at the channel
# between lanes 1 and 2, so that its registers drive the pins and take result_ready over short wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TOP_LANE_MACRO)} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $lanes] != 4} {
    error "speed_regions: [llength $lanes] lanes found, 4 expected"
}
set lanes [lsort -integer -index 1 $lanes]
set core [$block getCoreArea]
set x0 [tcl::mathfunc::max {*}[lmap lane $lanes {lindex $lane 2}]]
set x1 [$core xMax]
set middle [expr {([lindex $lanes 1 3] + [lindex $lanes 2 1]) / 2}]
set half [expr {round($::env(TOP_RESULT_EDGE_HEIGHT) / 2.0 * $dbu)}]

set region [odb::dbRegion_create $block result_edge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $x0 [expr {$middle - $half}] $x1 [expr {$middle + $half}]
set group [odb::dbGroup_create $region result_edge]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_result_edge.* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "speed_regions: no cell of u_result_edge in the netlist"
}
puts [format "speed_regions: %d cells of u_result_edge in x %.1f to %.1f, y %.1f to %.1f um" $members \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {($middle - $half) / double($dbu)}] \
    [expr {($middle + $half) / double($dbu)}]]

# Main reset synchronizer beside the lanes at the channel between lanes 1 and 2
# Its release fans out over the whole core to every main register and clock gate enable in one 10 ns
# cycle. Left free, the placer put it by the north edge, 950 um from the middle of its loads, and the
# release reached the far clock gates 0.25 ns late.
set reset_region [odb::dbRegion_create $block main_reset]
$reset_region setRegionType INCLUSIVE
set west_of_lanes [tcl::mathfunc::min {*}[lmap lane $lanes {lindex $lane 0}]]
set reset_half [expr {round(50 * $dbu)}]
odb::dbBox_create $reset_region [expr {$west_of_lanes - 3 * $reset_half}] [expr {$middle - $reset_half}] \
    [expr {$west_of_lanes - round(10 * $dbu)}] [expr {$middle + $reset_half}]
set reset_group [odb::dbGroup_create $reset_region main_reset]
set members 0
foreach inst [$block getInsts] {
    if {[string match u_main_reset_sync.* [$inst getName]]} {
        $reset_group addInst $inst
        incr members
    }
}
if {$members == 0} {
    error "speed_regions: no cell of u_main_reset_sync in the netlist"
}
puts [format "speed_regions: %d cells of u_main_reset_sync west of the lanes at y %.1f um" $members \
    [expr {$middle / double($dbu)}]]
