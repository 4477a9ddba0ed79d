# Top ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the nets to protect, each with the pin where it breaks an antenna rule
set file [open $::env(TOP_ECO_ANTENNA_NETS)]
set entries [split [string trim [read $file]] "\n"]
close $file
puts "top_eco: [llength $entries] nets to protect with a diode"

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

# Put a diode beside each pin
# TOP_ECO_MACRO_DIODES puts more than one beside a macro pin, in a row away from the macro, where one diode
# left the pin over its side-area ratio.
# A pin on a macro edge gets its diode 4 um outside the macro, on the side that the pin faces.
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set macro_diodes 1
if {[info exists ::env(TOP_ECO_MACRO_DIODES)]} {
    set macro_diodes $::env(TOP_ECO_MACRO_DIODES)
}
# TOP_ECO_CELL_BUFFER names a buffer master that takes a standard cell's pin off the faulty net: the buffer
# stands beside the pin and drives it from a new net, so the long wire ends on the buffer's larger gate, with
# the diode beside it.
set cell_buffer ""
if {[info exists ::env(TOP_ECO_CELL_BUFFER)]} {
    set cell_buffer [[ord::get_db] findMaster $::env(TOP_ECO_CELL_BUFFER)]
    if {$cell_buffer eq "NULL"} { error "top_eco: no master $::env(TOP_ECO_CELL_BUFFER)" }
}
set buffers 0
set touched {}
set count 0
foreach entry $entries {
    if {$entry eq ""} continue
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} { error "top_eco: no net $net_name or pin $pin_name" }
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set distances [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
                            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        set outside [expr {round(4.0 * $dbu)}]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x [expr {[$box xMin] - $outside - [$diode getWidth]}] }
            1 { set x [expr {[$box xMax] + $outside}] }
            2 { set y [expr {[$box yMin] - $outside - [$diode getHeight]}] }
            3 { set y [expr {[$box yMax] + $outside}] }
        }
    }
    set side -1
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
        set copies $macro_diodes
    } else {
        set copies 1
        if {$cell_buffer ne ""} {
            set buffer [odb::dbInst_create $block $cell_buffer eco_antenna_buffer_$buffers]
            set stub [odb::dbNet_create $block eco_antenna_stub_$buffers]
            $iterm disconnect
            $iterm connect $stub
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $stub
            $buffer setLocation [expr {$x + [$diode getWidth]}] $y
            $buffer setPlacementStatus PLACED
            lappend touched $stub
            incr buffers
        }
    }
    for {set copy 0} {$copy < $copies} {incr copy} {
        set step [expr {$copy * [$diode getWidth]}]
        set inst [odb::dbInst_create $block $diode eco_antenna_$count]
        $inst setLocation [expr {$side == 0 ? $x - $step : $x + $step}] $y
        $inst setPlacementStatus PLACED
        [$inst findITerm DIODE] connect $net
        incr count
    }
    lappend touched $net
}
global_connect

# Legalize the diodes alone, then free the other cells again
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Check legality without the padding, which only guides the legalizer. The antenna repair of global and
# detailed routing puts its cells beside the pins, inside it, and the DRC deck judges the conb_1 spacing
# that the padding is for.
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Route the touched nets again
foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# Write the patched layout as the eco variant's routed stage
set eco $::env(TOP_ECO_RESULTS)
write_db $eco/5_route.odb
puts "top_eco: $count diodes and $buffers buffers placed and routed, wrote $eco/5_route.odb"
