# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the design once, so that the chains can follow the layout
if {[all_pins_placed]} {
    global_placement -density $::env(PLACE_DENSITY)
}

# Read the chain plan, one clock:index word per chain (SCAN_CHAINS)
if {![info exists ::env(SCAN_CHAINS)] || $::env(SCAN_CHAINS) eq ""} {
    error "SCAN_CHAINS is not set; give one clock:index word per chain."
}
set plan {}
foreach word $::env(SCAN_CHAINS) {
    if {![regexp {^([^:]+):([0-9]+)$} $word -> clock index]} {
        error "Bad chain $word in SCAN_CHAINS; write clock:index."
    }
    dict lappend plan $clock $index
}

# Collect the scan flip-flops by clock, with their places. Macros (lanes and
# SRAMs) are timed as registers, but carry their own chains or none.
set domains {}
set macros 0
foreach cell [all_registers -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock]} {
        incr macros
        continue
    }
    if {[$inst findITerm SCD] eq "NULL"} {
        error "[$inst getName] is not a scan flip-flop; run the scan swap first."
    }

    set clocks {}
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock==1"] {
        foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by {$clocks}, not by exactly one clock."
    }
    if {![dict exists $plan $clocks]} {
        error "[$inst getName] is on clock $clocks, which SCAN_CHAINS gives no chain."
    }

    set box [$inst getBBox]
    dict lappend domains $clocks [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
puts "scan_stitch: $macros macros left out"

# Mark the first stage of every synchronizer: a flip-flop under a
# synchronizer instance whose data does not come from that same synchronizer.
set first_stages {}
dict for {clock members} $domains {
    foreach entry $members {
        set inst [lindex $entry 0]
        set name [$inst getName]
        if {![regexp {^(.*sync[^./]*)[./]} $name -> owner]} continue
        set driver ""
        set data [[$inst findITerm D] getNet]
        if {$data ne "NULL"} {
            foreach iterm [$data getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
            }
        }
        set inside [expr {[string first "$owner." $driver] == 0 || [string first "$owner/" $driver] == 0}]
        if {!$inside} {
            dict set first_stages $name 1
        }
    }
}

# Split the flip-flops of each clock into bands of equal count from south to
# north, one band per chain of that clock in the order of SCAN_CHAINS
set stripe 20.0
set chains {}
dict for {clock indexes} $plan {
    if {![dict exists $domains $clock]} {
        error "Clock $clock has chains in SCAN_CHAINS but no flip-flops."
    }
    set members [lsort -real -index 2 [dict get $domains $clock]]
    set count [llength $members]
    set bands [llength $indexes]
    set band 0
    foreach index $indexes {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        incr band

        # Order the band as a serpentine of horizontal stripes from north to
        # south, starting at the west edge next to the scan pins
        set stripes {}
        foreach entry [lrange $members $first $last] {
            dict lappend stripes [expr {int(floor([lindex $entry 2] / $stripe))}] $entry
        }
        set chain {}
        set eastward 1
        foreach key [lsort -integer -decreasing [dict keys $stripes]] {
            set row [lsort -real -index 1 [dict get $stripes $key]]
            if {!$eastward} { set row [lreverse $row] }
            foreach entry $row { lappend chain [lindex $entry 0] }
            set eastward [expr {!$eastward}]
        }

        # Never end a chain on a synchronizer's first stage
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [dict exists $first_stages [[lindex $chain $end] getName]]} {
            set chain [lreplace $chain $end-1 $end [lindex $chain $end] [lindex $chain $end-1]]
            incr end -1
        }
        if {[dict exists $first_stages [[lindex $chain end] getName]]} {
            error "Chain $index on $clock can only end on a synchronizer's first stage."
        }
        lappend chains [list $index $clock $chain]
    }
}

# Find or make the net of a port
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "Port $name is missing." }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Drive every scan enable from scan_en
set enable [port_net $block scan_en]
foreach entry $chains {
    foreach inst [lindex $entry 2] {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $enable
    }
}

# Link each chain from its scan_in through its flip-flops to its scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach entry $chains {
    lassign $entry index clock chain
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    foreach inst $chain {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
        puts $report "$index $position [$inst getName]"
        incr position
    }

    # Move scan_out off its tie cell onto the last flip-flop
    set bterm [$block findBTerm "scan_out\[$index\]"]
    if {$bterm eq "NULL"} { error "Port scan_out\[$index\] is missing." }
    $bterm disconnect
    $bterm connect $previous
    puts "scan_stitch: chain $index on $clock has [llength $chain] flip-flops"
}
close $report

# Remove the tie cells that scan_out no longer needs
eliminate_dead_logic
