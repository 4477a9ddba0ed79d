# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the design once, so that the chains can follow the layout
if {[all_pins_placed]} {
    global_placement -density $::env(PLACE_DENSITY)
}

# Collect the scan flip-flops with their places
set flops {}
foreach cell [all_registers -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] eq "NULL"} {
        error "[$inst getName] is not a scan flip-flop; run the scan swap first."
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
set count [llength $flops]

# Mark the first stage of every synchronizer: a flip-flop under a
# synchronizer instance whose data does not come from that same synchronizer.
set first_stages {}
foreach entry $flops {
    set inst [lindex $entry 0]
    set name [$inst getName]
    if {![regexp {^(.*sync[^.]*)\.} $name -> owner]} continue
    set driver ""
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {[string first "$owner." $driver] != 0} { dict set first_stages $name 1 }
}

# Split the flip-flops at the median height into two chains of equal length,
# chain 0 in the south half and chain 1 in the north half
set flops [lsort -real -index 2 $flops]
set half [expr {($count + 1) / 2}]
set halves [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

# Order each chain as a serpentine of horizontal stripes from north to south,
# starting at the west edge next to the scan pins
set stripe 20.0
set chains {}
foreach members $halves {
    set stripes {}
    foreach entry $members {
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
    set last [expr {[llength $chain] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain $last-1 $last [lindex $chain $last] [lindex $chain $last-1]]
        incr last -1
    }
    lappend chains $chain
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
foreach chain $chains {
    foreach inst $chain {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $enable
    }
}

# Link each chain from its scan_in through its flip-flops to its scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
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
    $bterm disconnect
    $bterm connect $previous
    puts "scan_stitch: chain $index has [llength $chain] flip-flops"
    incr index
}
close $report

# Remove the tie cells that scan_out no longer needs
eliminate_dead_logic
