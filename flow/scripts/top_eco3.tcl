# Top ECO 3: reset mend of the host port and the template port

source $::env(SCRIPTS_DIR)/load.tcl

# Pick the level
# The derivative's start is its filled database, since ECO 2 wrote no routed stage, and its address has a bit
# more and its select one bit less.
set level $::env(TOP_ECO3_LEVEL)
switch $level {
    eco3 {
        set base eco1
        set stage 5_route
        set select_names {u_tmpl_store.port0_select_n_q[0] u_tmpl_store.port0_select_n_q[1]}
        set address_bits 8
    }
    compact_eco3 {
        set base compact_eco2
        set stage 6_1_fill
        set select_names {u_tmpl_store.port0_select_n_q}
        set address_bits 9
    }
    default {
        error "top_eco3: no level $level"
    }
}
load_design ../$base/$stage.odb ../$base/$stage.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]
puts "top_eco3: $level from $base/$stage.odb"

proc fail {message} {
    error "top_eco3: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_kind {inst} {
    return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

# Buffers, inverters and delay cells, which carry a signal without changing it
proc is_repeater {inst} {
    return [regexp {^(buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} \
        [cell_kind $inst]]
}

proc is_inverter {inst} {
    return [regexp {^(inv|clkinv|clkinvlp)_} [cell_kind $inst]]
}

proc repeater_output {inst} {
    return [pin_net $inst [expr {[is_inverter $inst] ? "Y" : "X"}]]
}

# Walk a net back through repeaters to its source, with the polarity of the net against it
proc source_of {net} {
    set polarity 0
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "" || ![is_repeater [$iterm getInst]]} { return [list $net $polarity] }
        if {[is_inverter [$iterm getInst]]} { set polarity [expr {1 - $polarity}] }
        set net [pin_net [$iterm getInst] A]
    }
}

# Every net of the repeater tree that holds a net, with its polarity against that net
proc repeater_tree {net} {
    lassign [source_of $net] root offset
    set tree [dict create [$root getName] $offset]
    set queue [list $root $offset]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net polarity]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            set output [repeater_output $inst]
            set output_polarity [expr {[is_inverter $inst] ? 1 - $polarity : $polarity}]
            dict set tree [$output getName] $output_polarity
            lappend queue $output $output_polarity
        }
    }
    return $tree
}

# Follow an input port through single-load repeaters to the net that the logic reads, with its polarity
proc logic_net {port} {
    set net [$::block findNet $port]
    if {$net eq "NULL"} { fail "no port $port" }
    set polarity 0
    while {1} {
        set next [loads $net]
        if {[llength $next] != 1 || ![is_repeater [[lindex $next 0] getInst]]} break
        set inst [[lindex $next 0] getInst]
        if {[is_inverter $inst]} { set polarity [expr {1 - $polarity}] }
        set net [repeater_output $inst]
    }
    return [list $net $polarity]
}

# Cell that drives a pin's net, through repeaters with one load each
proc logic_driver {iterm} {
    set net [$iterm getNet]
    while {1} {
        set source [driver $net]
        if {$source eq ""} { fail "[pin_name $iterm] has no driver" }
        set inst [$source getInst]
        if {![is_repeater $inst]} { return $inst }
        if {[llength [loads $net]] != 1} { fail "[$net getName] before [pin_name $iterm] has other loads" }
        set net [pin_net $inst A]
    }
}

# Registers by their RTL name, without the suffix that synthesis gives a register's cell
set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]]} {
        dict lappend registers [string map {\\ {}} [regsub {\$_[A-Z0-9_]+$} [$inst getName] {}]] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { fail "no register $name" }
    if {[llength [dict get $::registers $name]] != 1} { fail "more than one register $name" }
    return [lindex [dict get $::registers $name] 0]
}

proc vector {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Edit record
set record [open $::env(TOP_ECO3_RECORD) w]
set swapped {}
set added {}
set removed {}
set rewired {}
set touched {}
proc note {kind text} {
    puts $::record "$kind $text"
}

# Registers that lose their reset
set host_command [concat u_host_port.host_write_q [vector u_host_port.host_address_q 8] \
    [vector u_host_port.host_write_data_q 32]]
set read_data [vector u_host_port.read_data_q 32]
set template_request [concat $select_names u_tmpl_store.port0_write_n_q \
    [vector u_tmpl_store.port0_address_q $address_bits] [vector u_tmpl_store.port0_write_data_q 32]]
set unreset {}
foreach name [concat $host_command $read_data $template_request] {
    lappend unreset [register $name]
}
puts "top_eco3: [llength $unreset] registers lose their reset: [llength $host_command] host command,\
    [llength $read_data] read data, [llength $template_request] template request"

# Read the host command's load select
# Each register loads through an a22o: the bus bit under !request_q in one term, its own output under request_q
# in the other. Pin swaps of repair may put any signal on any pin, so each pin is told by its source.
set request_q [pin_net [register u_host_port.request_q] Q]
set load_pins {}
set hold_pins {}
set command_gates {}
foreach name $host_command {
    set flop [register $name]
    set gate [[driver [pin_net $flop D]] getInst]
    if {![string match a22o_* [cell_kind $gate]]} {
        fail "$name loads through [$gate getName] ([cell_kind $gate]), not an a22o"
    }
    set roles {}
    foreach pin {A1 A2 B1 B2} {
        lassign [source_of [pin_net $gate $pin]] root polarity
        if {$root eq [pin_net $flop Q] && $polarity == 0} {
            dict set roles [string index $pin 0] own $pin
        } elseif {$root eq $request_q} {
            dict set roles [string index $pin 0] [expr {$polarity ? "load" : "hold"}] $pin
        } elseif {[llength [$root getBTerms]] == 1 && [string match reg_* [[lindex [$root getBTerms] 0] getName]]} {
            dict set roles [string index $pin 0] bus $pin
        } else {
            fail "[$gate getName]/$pin of $name reads [$root getName], which is neither the bus, request_q nor $name"
        }
    }
    set load {}
    set hold {}
    foreach term {A B} {
        set kinds [lsort [dict keys [dict get $roles $term]]]
        if {$kinds eq {bus load}} {
            set load [dict get $roles $term load]
        } elseif {$kinds eq {hold own}} {
            set hold [dict get $roles $term hold]
        }
    }
    if {$load eq "" || $hold eq ""} { fail "[$gate getName] of $name is not a load and hold select ($roles)" }
    lappend load_pins [$gate findITerm $load]
    lappend hold_pins [$gate findITerm $hold]
    lappend command_gates $gate
}
lassign [logic_net reg_req] request_in request_in_polarity
puts "top_eco3: [llength $command_gates] a22o selects on request_q [$request_q getName],\
    reg_req read as [$request_in getName] (polarity $request_in_polarity)"

# Read the acknowledge
# reg_ack_q's D and the read data gate's enable share an and2 of the synchronized acknowledge and
# main_alive_host. Both take the acknowledge alone now.
set acknowledge_register [register u_host_port.reg_ack_q]
set acknowledge_and [[driver [pin_net $acknowledge_register D]] getInst]
set acknowledge_root [pin_net [register u_host_port.u_acknowledge_sync.stage2_q] Q]
set alive_root [pin_net [register u_host_port.main_alive_host] Q]
if {![string match and2_* [cell_kind $acknowledge_and]]} {
    fail "reg_ack_q's D comes from [$acknowledge_and getName] ([cell_kind $acknowledge_and]), not an and2"
}
foreach pin {A B} {
    set root [lindex [source_of [pin_net $acknowledge_and $pin]] 0]
    if {$root eq $acknowledge_root} {
        set acknowledge [pin_net $acknowledge_and $pin]
    } elseif {$root eq $alive_root} {
        set alive [pin_net $acknowledge_and $pin]
    }
}
if {![info exists acknowledge] || ![info exists alive]} {
    fail "[$acknowledge_and getName] does not join the acknowledge and main_alive_host"
}
set rdata_gate [find_inst u_host_port.u_rdata_gate.u_cell]
set rdata_enable [logic_driver [$rdata_gate findITerm GATE]]
set acknowledge_loads [loads [pin_net $acknowledge_and X]]
foreach iterm $acknowledge_loads {
    if {[$iterm getInst] ne $acknowledge_register && [$iterm getInst] ne $rdata_enable} {
        fail "[$acknowledge_and getName] also drives [pin_name $iterm]"
    }
}
set host_reset [pin_net $acknowledge_register RESET_B]
set scan_mode [pin_net $rdata_gate SCE]
if {[source_of $scan_mode] ne [list [$block findNet scan_mode] 0]} {
    fail "the read data gate's test enable [$scan_mode getName] is not scan_mode"
}
puts "top_eco3: acknowledge [$acknowledge getName], main_alive_host [$alive getName], host reset [$host_reset getName],\
    scan_mode [$scan_mode getName]"

# Read the reset term of the read gate's enable
# The gate opens in reset through a pin on the main reset tree, which also resets read_data_q. With rst_n held
# at 1, each known cell becomes a smaller one of the other pins.
set main_reset [repeater_tree [pin_net [register u_host_port.read_data_q\[0\]] RESET_B]]
set read_gate [find_inst u_host_port.u_read_gate.u_cell]
set read_enable [logic_driver [$read_gate findITerm GATE]]
set read_reset_pin ""
foreach iterm [$read_enable getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set name [[$iterm getNet] getName]
    if {[dict exists $main_reset $name] && [dict get $main_reset $name] == 0} { set read_reset_pin [[$iterm getMTerm] getName] }
}
set read_kind [cell_kind $read_enable]
regexp {^([a-z0-9]+)_([0-9]+)$} $read_kind -> read_function read_drive
set read_drive [expr {max($read_drive, 1)}]
switch "$read_function $read_reset_pin" {
    "nand2 A" { set read_mend [list inv_$read_drive A [pin_net $read_enable B]] }
    "nand2 B" { set read_mend [list inv_$read_drive A [pin_net $read_enable A]] }
    "o21ai B1" { set read_mend [list nor2_$read_drive A [pin_net $read_enable A1] B [pin_net $read_enable A2]] }
    default {
        fail "the read gate's enable comes from [$read_enable getName] ($read_kind) with rst_n on '$read_reset_pin'"
    }
}
set read_enable_net [pin_net $read_enable Y]
if {[llength [loads $read_enable_net]] != 1} { fail "[$read_enable getName] drives more than the read gate" }
puts "top_eco3: read gate enable [$read_enable getName] ($read_kind), rst_n on $read_reset_pin"

# Keep every placed cell where it is
# The derivative's database holds its metal fill, which the final stages draw again.
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "top_eco3: $fills metal fill shapes taken out"
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}
set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] 1
}

# Join the supply pins of new cells and fillers as the grid script does. The derivative's database was read
# from a DEF and holds no such rules, so fillers placed there would stand on no supply.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground

# Route as the flow does, and track the changes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Add a cell, named after the net it drives, with its pins on the given nets
proc add_cell {kind name place connections} {
    set master [$::db findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} { fail "no cell $kind" }
    set inst [odb::dbInst_create $::block $master eco3_g_$name]
    if {$inst eq "NULL"} { fail "cannot create eco3_g_$name" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
        lappend ::touched [$net getName]
    }
    lappend ::added $inst
    note added [format "%-32s %-10s at %.3f %.3f um" [$inst getName] $kind \
        [expr {[lindex $place 0] / double($::dbu)}] [expr {[lindex $place 1] / double($::dbu)}]]
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { fail "cannot create net $name" }
    return $net
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched [$old getName] [$net getName]
    lappend ::rewired [list [pin_name $iterm] [$old getName] [$net getName]]
    note rewired "[pin_name $iterm] [$old getName] -> [$net getName]"
}

proc remove_cell {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    lappend ::removed [$inst getName]
    note removed [format "%-32s %s" [$inst getName] [cell_kind $inst]]
    odb::dbInst_destroy $inst
    lappend ::touched {*}$nets
    return $nets
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x / double([llength $insts])}]
        set y [expr {$y + $inst_y / double([llength $insts])}]
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

# Swap each register for the same flip-flop without reset, at the same origin
# sdfxtp is narrower than sdfrtp and sdfstp of the same drive, so it fits where the old cell stood. The old
# cell's reset or set net is returned, to be swept.
proc swap_register {inst} {
    set kind [cell_kind $inst]
    if {![regexp {^sdf[rs]tp_([0-9]+)$} $kind -> drive]} { fail "[$inst getName] is $kind, not sdfrtp or sdfstp" }
    set master [$::db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
    set name [$inst getName]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin {D SCD SCE CLK Q} {
        dict set nets $pin [pin_net $inst $pin]
    }
    set reset_pin [expr {[string match sdfr* $kind] ? "RESET_B" : "SET_B"}]
    set reset [pin_net $inst $reset_pin]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
        lappend ::touched [$net getName]
    }
    lappend ::touched [$reset getName]
    lappend ::swapped $inst
    note swapped [format "%-48s %-9s -> sdfxtp_%s, %s was on %s" $name $kind $drive $reset_pin [$reset getName]]
    return $reset
}

# Remove every cell that a change left driving nothing, and then the cells before it that drive nothing else
proc sweep {names} {
    while {[llength $names] > 0} {
        set names [lassign $names name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0} continue
        set source [driver $net]
        if {$source eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$source getInst]
        if {[[$inst getMaster] isBlock] || [string match conb_* [cell_kind $inst]] || [$inst findITerm CLK] ne "NULL"
                || [$inst findITerm GATE] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
            fail "$name is left without a load on [$inst getName] ([cell_kind $inst])"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                if {[llength [loads [$iterm getNet]]] > 0} { fail "[$inst getName] drives $name and more" }
            }
        }
        set inputs [remove_cell $inst]
        odb::dbNet_destroy $net
        lappend names {*}[lsearch -all -inline -not -exact $inputs $name]
    }
}

# Edit the netlist
set dead {}
foreach inst $unreset {
    lappend dead [[swap_register $inst] getName]
}

# Load the host command while a request is presented and not yet up
set command_site [centre $command_gates]
set load [new_net eco3_command_load]
set hold [new_net eco3_command_hold]
if {$request_in_polarity == 0} {
    add_cell and2b_4 command_load $command_site [list A_N $request_q B $request_in X $load]
    add_cell or2b_4 command_hold $command_site [list A $request_q B_N $request_in X $hold]
} else {
    add_cell nor2_4 command_load $command_site [list A $request_q B $request_in Y $load]
    add_cell or2_4 command_hold $command_site [list A $request_q B $request_in X $hold]
}
foreach iterm $load_pins {
    lappend dead [[$iterm getNet] getName]
    move_pin $iterm $load
}
foreach iterm $hold_pins {
    lappend dead [[$iterm getNet] getName]
    move_pin $iterm $hold
}

# Acknowledge without main_alive_host, cleared by a main reset unless in scan mode
lappend dead [[pin_net $acknowledge_and X] getName]
foreach iterm $acknowledge_loads {
    move_pin $iterm $acknowledge
}
set acknowledge_reset [new_net eco3_acknowledge_reset_n]
add_cell o21a_1 acknowledge_reset_n [$acknowledge_register getLocation] \
    [list A1 $alive A2 $scan_mode B1 $host_reset X $acknowledge_reset]
move_pin [$acknowledge_register findITerm RESET_B] $acknowledge_reset

# Keep the read gate shut in reset
set read_site [$read_enable getLocation]
lappend dead {*}[remove_cell $read_enable]
add_cell [lindex $read_mend 0] read_enable $read_site [concat [lrange $read_mend 1 end] [list Y $read_enable_net]]

sweep $dead
global_connect
puts "top_eco3: [llength $swapped] swapped, [llength $added] added, [llength $removed] removed, [llength $rewired] pins rewired"

# Legalize the new cells alone
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}

# Check legality without the padding, as the eco variant does
set_placement_padding -instances [get_cells {u_sequencer.u_collect.g_hold*}] -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach inst $added {
    lassign [$inst getLocation] x y
    note placed [format "%-32s %10.3f %10.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Route every net whose pins changed or moved again
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    note rerouted $name
    incr rerouted
}
puts "top_eco3: $rerouted nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
set eco_pins [get_pins -of_objects [get_cells eco3_g_*]]
report_checks -through $eco_pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/eco3_setup_grt.rpt
report_checks -through $eco_pins -path_delay min -format full_clock_expanded -digits 3 > $reports/eco3_hold_grt.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco3_electrical_grt.rpt

detailed_route -output_drc $reports/eco3_route_drc.rpt -verbose 1

# Repair antennas that the new wires break, at most three times
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $reports/eco3_route_drc.rpt -verbose 1
}
foreach inst [$block getInsts] {
    if {[string match ANTENNA* [$inst getName]] && ![dict exists $original [$inst getName]]} {
        lappend added $inst
        note added "[$inst getName] [cell_kind $inst], antenna repair"
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_antennas

# Write the mended layout as the level's routed stage
write_db $results/5_route.odb
set summary "edit of $level: [llength $swapped] registers swapped, [llength $added] cells added,\
    [llength $removed] removed, [llength $rewired] pins rewired, $rerouted nets routed again"
note summary $summary
close $record
puts "top_eco3: $summary"
