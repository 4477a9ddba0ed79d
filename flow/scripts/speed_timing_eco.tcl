# Setup repair on the routed top

# The flow's estimates at global route left paths that extraction puts over the clock: the closure layout's
# final report read -0.121 ns at ss on the main reset's release into lane 0's clock gate enable, with +0.245 ns
# at global route. Repair setup with the routed layout's own parasitics, then place and route the changed
# cells' nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
read_spef -corner slow $::env(TOP_TIMING_ECO_SPEF_SLOW)
read_spef -corner fast $::env(TOP_TIMING_ECO_SPEF_FAST)
set before [sta::worst_slack_cmd max]
puts [format "speed_timing_eco: setup WNS %.3f ns before" $before]
if {$before >= $::env(TOP_TIMING_ECO_MARGIN)} {
    puts "speed_timing_eco: nothing to repair, layout unchanged"
    exit 0
}

# Note each cell's master, so that repair's changes can be found
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(TOP_TIMING_ECO_MARGIN) -skip_pin_swap

# Move only the new and resized cells, and route their nets again
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/timing_eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

write_db $::env(RESULTS_DIR)/5_route.odb
puts [format "speed_timing_eco: %d cells new or resized, %d nets routed again" [llength $changed] \
    [llength [lsort -unique $touched]]]
