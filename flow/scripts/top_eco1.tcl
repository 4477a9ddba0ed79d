# Top ECO 1: framing error status

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(TOP_ECO1_RESULTS)
set reports $::env(TOP_ECO1_REPORTS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "top_eco1: no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "top_eco1: $inst_name/$pin is not connected" }
    return $net
}

# Follow an input port through its input and hold buffers to the net that the logic reads
proc logic_net {port} {
    set net [$::block findNet $port]
    while {1} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] NULL]
        set loads [lmap iterm $loads { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set master [[[lindex $loads 0] getInst] getMaster]
        if {![regexp {__(buf|dlygate|clkbuf)} [$master getName]]} break
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}

# Add a cell, named and placed as given, with its pins on the listed nets
# Gates of the ECO take the name of the net they drive, after eco1_g_, since a Verilog netlist can't give
# a cell and a net one name.
set added {}
set touched {}
proc add_cell {kind name place connections} {
    regsub {^eco1_} $name eco1_g_ name
    set master [$::db findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} { error "top_eco1: no cell $kind" }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} { error "top_eco1: cannot create $name" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        lappend ::touched [$net getName]
    }
    lappend ::added $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "top_eco1: cannot create net $name" }
    lappend ::created_nets $net
    return $net
}
set created_nets {}

# Keep every placed cell where it is
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}
global_route -start_incremental

# Read the existing nets
# The flag and the counter sit beside ingest, whose registers and swath inputs decide the events at the
# far west of the core, and the read and clear decode sits beside the host port, 500 um east.
set anchor {u_ingest.swath_ready_q$_DFF_PP0_}
set clock [pin_net $anchor CLK]
set reset [pin_net $anchor RESET_B]
set scan_enable [pin_net $anchor SCE]
set chain_in [pin_net $anchor Q]
set ingest_site [[find_inst $anchor] getLocation]
set host_site [[find_inst {u_host_port.state_q\[0\]$_DFF_PP0_} ] getLocation]

set accept [pin_net {u_ingest.in_valid_q$_DFF_PP0_} D]
set swath_first_logic [logic_net swath_first]
set in_tile [pin_net {u_ingest.in_tile_q$_DFF_PP0_} Q]
set template_read [pin_net {u_tmpl_store.read_done_q$_DFF_PP0_} Q]
set command_write [pin_net {u_host_port.command_write_q$_DFF_PP0_} Q]
set write_data5 [pin_net {u_host_port.command_write_data_q\[5\]$_DFF_PP0_} Q]
for {set bit 0} {$bit < 8} {incr bit} {
    set address($bit) [pin_net "u_host_port.command_address_q\\\[$bit\\\]\$_DFF_PP0_" Q]
}
for {set bit 0} {$bit < 3} {incr bit} {
    set state($bit) [pin_net "u_host_port.state_q\\\[$bit\\\]\$_DFF_PP0_" Q]
}
puts "top_eco1: clock [$clock getName], reset [$reset getName], scan enable [$scan_enable getName]"
puts "top_eco1: accept [$accept getName], swath_first [$swath_first_logic getName]"

# Find the flip-flop that follows the anchor in its chain
set next_scan {}
foreach iterm [$chain_in getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { lappend next_scan $iterm }
}
if {[llength $next_scan] != 1} { error "top_eco1: [llength $next_scan] scan inputs on [$chain_in getName]" }
set next_scan [lindex $next_scan 0]
puts "top_eco1: chain $anchor -> [[$next_scan getInst] getName] splits here"

# Clock the new flip-flops from a leaf buffer of their own, beside the anchor's
# Nine more sinks on the anchor's leaf took its slew at tt from under 129 ps to 186 ps, over the limit
# of 150 ps, and a buffer behind that leaf put them 0.33 ns late at ss. The new leaf hangs on the net
# that feeds the anchor's leaf buffer, so its sinks are as deep in the tree as the anchor.
foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_buffer [$iterm getInst] }
}
set clock_parent [[$leaf_buffer findITerm A] getNet]
set eco_clock [new_net eco1_clock]
$eco_clock setSigType CLOCK
add_cell [regsub {^sky130_fd_sc_hd__} [[$leaf_buffer getMaster] getName] {}] eco1_clock [$leaf_buffer getLocation] \
    [list A $clock_parent X $eco_clock]
puts "top_eco1: new leaf beside [$leaf_buffer getName], fed by [$clock_parent getName]"

# Flag and counter flip-flops, named as synthesis names them
set flag_q [new_net u_regs.framing_error_q]
set flag_d [new_net eco1_framing_error_d]
for {set bit 0} {$bit < 8} {incr bit} {
    set count_q($bit) [new_net "u_regs.dropped_tiles_q\\\[$bit\\\]"]
    set count_d($bit) [new_net eco1_dropped_tiles_d_$bit]
}
add_cell sdfrtp_1 {u_regs.framing_error_q$_DFFE_PP0P_} $ingest_site \
    [list CLK $eco_clock RESET_B $reset SCE $scan_enable SCD $chain_in D $flag_d Q $flag_q]
set scan_from $flag_q
for {set bit 0} {$bit < 8} {incr bit} {
    add_cell sdfrtp_1 "u_regs.dropped_tiles_q\\\[$bit\\\]\$_DFFE_PP0P_" $ingest_site \
        [list CLK $eco_clock RESET_B $reset SCE $scan_enable SCD $scan_from D $count_d($bit) Q $count_q($bit)]
    set scan_from $count_q($bit)
}

# Close the chain behind the new flip-flops
$next_scan disconnect
$next_scan connect $scan_from
lappend touched [$chain_in getName] [$scan_from getName]

# Decode the register address
foreach name {high_zero low_0b low_01 select_0b select_01 issue write_clear clear_n} {
    set signal($name) [new_net eco1_$name]
}
add_cell nor4_2 eco1_high_zero $host_site [list A $address(7) B $address(6) C $address(5) D $address(4) Y $signal(high_zero)]
add_cell and4b_1 eco1_low_0b $host_site [list A_N $address(2) B $address(3) C $address(1) D $address(0) X $signal(low_0b)]
add_cell nor4b_1 eco1_low_01 $host_site [list A $address(3) B $address(2) C $address(1) D_N $address(0) Y $signal(low_01)]
add_cell and3b_1 eco1_select_0b $host_site [list A_N $template_read B $signal(high_zero) C $signal(low_0b) X $signal(select_0b)]
add_cell and3b_1 eco1_select_01 $host_site [list A_N $template_read B $signal(high_zero) C $signal(low_01) X $signal(select_01)]

# Clear the flag on a write of 1 to STATUS[5]
add_cell nor3b_1 eco1_issue $host_site [list A $state(2) B $state(1) C_N $state(0) Y $signal(issue)]
add_cell and3_1 eco1_write_clear $host_site [list A $signal(issue) B $command_write C $write_data5 X $signal(write_clear)]
add_cell nand3_1 eco1_clear_n $host_site [list A $signal(write_clear) B $signal(high_zero) C $signal(low_01) Y $signal(clear_n)]

# Tap swath_first beside its input buffer
# The swath logic that reads it lies at the west edge, 750 um from ingest's registers, and its net is
# short. A buffer of its own keeps the new load off it.
foreach iterm [$swath_first_logic getITerms] {
    if {[$iterm isOutputSignal]} { set first_driver [$iterm getInst] }
}
set swath_first [new_net eco1_swath_first]
add_cell buf_2 eco1_swath_first [$first_driver getLocation] [list A $swath_first_logic X $swath_first]

# Set the flag on either framing event, ahead of a clear
# The accepted beat is taken from the D net of ingest's in_valid_q, whose next state it is.
foreach name {first_match framing_set restart low_n high_n not_full} {
    set signal($name) [new_net eco1_$name]
}
add_cell xnor2_1 eco1_first_match $ingest_site [list A $swath_first B $in_tile Y $signal(first_match)]
add_cell and2_1 eco1_framing_set $ingest_site [list A $accept B $signal(first_match) X $signal(framing_set)]
add_cell a21o_1 eco1_framing_next $ingest_site [list A1 $flag_q A2 $signal(clear_n) B1 $signal(framing_set) X $flag_d]

# Count restarts up to 255
# Each bit's next value is prepared from the counter alone, and the restart, which arrives late from
# the swath pins, only selects it.
add_cell and3_1 eco1_restart $ingest_site [list A $accept B $swath_first C $in_tile X $signal(restart)]
add_cell nand4_1 eco1_low_n $ingest_site [list A $count_q(0) B $count_q(1) C $count_q(2) D $count_q(3) Y $signal(low_n)]
add_cell nand4_1 eco1_high_n $ingest_site [list A $count_q(4) B $count_q(5) C $count_q(6) D $count_q(7) Y $signal(high_n)]
add_cell or2_1 eco1_not_full $ingest_site [list A $signal(low_n) B $signal(high_n) X $signal(not_full)]
set ones(1) $count_q(0)
foreach {bit kind inputs} {
    2 and2_1 {A 0 B 1}
    3 and3_1 {A 0 B 1 C 2}
    4 and4_1 {A 0 B 1 C 2 D 3}
} {
    set ones($bit) [new_net eco1_ones_$bit]
    add_cell $kind eco1_ones_$bit $ingest_site [concat {*}[lmap {pin source} $inputs { list $pin $count_q($source) }] X $ones($bit)]
}
foreach {bit kind inputs} {
    5 and2_1 {B 4}
    6 and3_1 {B 4 C 5}
    7 and4_1 {B 4 C 5 D 6}
} {
    set ones($bit) [new_net eco1_ones_$bit]
    add_cell $kind eco1_ones_$bit $ingest_site [concat A $ones(4) {*}[lmap {pin source} $inputs { list $pin $count_q($source) }] \
        X $ones($bit)]
}
set toggle(0) $signal(not_full)
for {set bit 1} {$bit < 8} {incr bit} {
    set toggle($bit) [new_net eco1_toggle_$bit]
    add_cell and2_1 eco1_toggle_$bit $ingest_site [list A $signal(not_full) B $ones($bit) X $toggle($bit)]
}
for {set bit 0} {$bit < 8} {incr bit} {
    set counted [new_net eco1_counted_$bit]
    add_cell xor2_1 eco1_counted_$bit $ingest_site [list A $count_q($bit) B $toggle($bit) X $counted]
    add_cell mux2_1 eco1_count_$bit $ingest_site [list A0 $count_q($bit) A1 $counted S $signal(restart) X $count_d($bit)]
}

# Put the fields into read data bits 0 to 7, beside each read data flip-flop
for {set bit 0} {$bit < 8} {incr bit} {
    set flop [find_inst "u_host_port.read_data_q\\\[$bit\\\]\$_DFF_PP0_"]
    set data [$flop findITerm D]
    set old [$data getNet]
    set new [new_net eco1_read_data_$bit]
    $data disconnect
    $data connect $new
    lappend touched [$old getName] [$new getName]
    if {$bit == 5} {
        add_cell a221o_1 eco1_read_data_$bit [$flop getLocation] [list A1 $signal(select_0b) A2 $count_q($bit) \
            B1 $signal(select_01) B2 $flag_q C1 $old X $new]
    } else {
        add_cell a21o_1 eco1_read_data_$bit [$flop getLocation] [list A1 $signal(select_0b) A2 $count_q($bit) \
            B1 $old X $new]
    }
}
global_connect
puts "top_eco1: [llength $added] cells added"

# Legalize the new cells alone
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement

# Repair the new nets alone, with every cell and net of the release held
# The event and counter nets join ingest and the host port, 500 um apart. Repair buffers them against
# the flow's slew margin, and hold repair uses the flow's margin.
set new_nets [dict create]
foreach net $created_nets {
    dict set new_nets [$net getName] 1
}
foreach inst [$block getInsts] {
    if {[dict exists $original [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} { $net setDoNotTouch 1 }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -verbose
repair_timing -setup -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Free the release's cells again, and check legality without the padding, as the eco variant does
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Report the new cells and where they went
set eco_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $original [$inst getName]]} { lappend eco_cells $inst }
}
set report [open $reports/eco1_cells.rpt w]
foreach inst $eco_cells {
    lassign [$inst getLocation] x y
    puts $report [format "%-40s %-28s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report
puts "top_eco1: [llength $eco_cells] cells in all, [expr {[llength $eco_cells] - [llength $added]}] of them from repair"

# Route the touched nets again
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] in {SIGNAL CLOCK RESET SCAN}} { lappend touched [$pin_net getName] }
    }
}
set touched [lsort -unique $touched]
puts "top_eco1: [llength $touched] nets to route again"
# A net that repair merged away is gone, and its survivor is on a new cell's pin.
set report [open $reports/eco1_nets.rpt w]
foreach name $touched {
    set touched_net [$block findNet $name]
    if {$touched_net eq "NULL"} continue
    puts $report $name
    if {[$touched_net getWire] ne "NULL"} { odb::dbWire_destroy [$touched_net getWire] }
}
close $report
global_route -end_incremental
estimate_parasitics -global_routing
set eco_inputs [get_pins -of_objects [get_cells {u_regs.framing_error_q* u_regs.dropped_tiles_q*}] -filter "direction == input"]
report_checks -through [get_pins eco1_*/*] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/eco1_setup_grt.rpt
report_checks -to $eco_inputs -path_delay max -group_path_count 9 -digits 3 >> $reports/eco1_setup_grt.rpt
report_checks -through [get_pins eco1_*/*] -path_delay min -format full_clock_expanded -digits 3 > $reports/eco1_hold_grt.rpt
report_checks -to $eco_inputs -path_delay min -group_path_count 9 -digits 3 >> $reports/eco1_hold_grt.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $reports/eco1_electrical_grt.rpt
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# Write the patched layout as the eco1 variant's routed stage
write_db $results/5_route.odb
puts "top_eco1: [llength $added] cells placed and routed, wrote $results/5_route.odb"
