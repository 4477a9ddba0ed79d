# Lane pin placement

set block [ord::get_db_block]

# Group the signal ports by bus, bits in ascending order
set buses {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        dict lappend buses $bus [list $bit $name]
    } else {
        dict lappend buses $name [list 0 $name]
    }
}

# Order the west edge by data flow
set flow_order {
    row_data
    tmpl_valid tmpl_pair tmpl_pattern tmpl_mask
    peak_valid peak_data
    row_valid row_first row_pass row_col
    scan_en scan_mode scan_in scan_out
}
set centre_pins {clk rst_n}
set order {}
foreach bus $flow_order {
    if {![dict exists $buses $bus]} {
        error "Port $bus is missing from the lane."
    }
    foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
        lappend order [lindex $entry 1]
    }
    dict unset buses $bus
}
foreach pin $centre_pins { dict unset buses $pin }
if {[dict size $buses]} {
    error "Ports without a place on the west edge: [dict keys $buses]"
}

# Put the clock and reset at the middle of the edge
set middle [expr {[llength $order] / 2}]
set order [linsert $order $middle {*}$centre_pins]

# Spread the pins evenly along the edge, bit 0 of row_data at the south end
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set bottom [expr {[$die yMin] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set margin 10.0
set pitch [expr {($height - 2 * $margin) / ([llength $order] - 1)}]
set index 0
foreach pin $order {
    set y [expr {$bottom + $margin + $index * $pitch}]
    place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary
    incr index
}
puts "lane_pins: [llength $order] pins on the west edge at a pitch of [format %.2f $pitch] um"
