# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the design once, so that the chains can follow the layout, unless SCAN_STITCH_PLACED says that the
# stitch runs again on a finished global placement
set placed [expr {[info exists ::env(SCAN_STITCH_PLACED)] && $::env(SCAN_STITCH_PLACED)}]
if {[all_pins_placed] && !$placed} {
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

# Set aside the flip-flops east of a macro column (SCAN_EAST_OF names its master), to be stitched as one
# segment entered and left at the channel between two of its macros nearest to them, so that no link
# of a chain runs over the column
set east {}
set channel_y 0.0
if {[info exists ::env(SCAN_EAST_OF)] && $::env(SCAN_EAST_OF) ne ""} {
    set column_east 0.0
    set column {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SCAN_EAST_OF)} continue
        set box [$inst getBBox]
        set column_east [expr {max($column_east, [$box xMax] / double($dbu))}]
        lappend column [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    if {[llength $column] < 2} {
        error "SCAN_EAST_OF names $::env(SCAN_EAST_OF), which has [llength $column] instances, not a column."
    }
    dict for {clock members} $domains {
        set west_members {}
        foreach entry $members {
            if {[lindex $entry 1] > $column_east} {
                dict lappend east $clock $entry
            } else {
                lappend west_members $entry
            }
        }
        dict set domains $clock $west_members
    }

    # Channel between two macros of the column nearest to the middle of the flip-flops set aside
    set ys [lsort -real [concat {*}[lmap {clock members} $east {lmap entry $members {lindex $entry 2}}]]]
    if {[llength $ys] > 0} {
        set middle [lindex $ys [expr {[llength $ys] / 2}]]
        set column [lsort -real -index 0 $column]
        set best 1e9
        foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
            set y [expr {([lindex $lower 1] + [lindex $upper 0]) / 2.0}]
            if {abs($y - $middle) < $best} {
                set best [expr {abs($y - $middle)}]
                set channel_y $y
            }
        }
        puts [format "scan_stitch: %d flip-flops east of the %s column from x %.1f um, entered at the channel at y %.1f um" \
            [llength $ys] $::env(SCAN_EAST_OF) $column_east $channel_y]
    }
}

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

# Put each clock's east segment into that clock's chain where it lengthens the chain least. The segment
# runs north from the channel through the flip-flops above it, then from the southernmost back up to the
# channel, so that both of its links to the rest of the chain start there.
proc manhattan {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}
proc place_of {block dbu inst} {
    set box [$inst getBBox]
    return [list $inst [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
dict for {clock members} $east {
    set upper {}
    set lower {}
    foreach entry $members {
        if {[lindex $entry 2] >= $channel_y} { lappend upper $entry } else { lappend lower $entry }
    }
    set segment {}
    foreach part [list [lsort -real -index 2 $upper] [lsort -real -index 2 $lower]] {
        set stripes {}
        foreach entry $part {
            dict lappend stripes [expr {int(floor([lindex $entry 2] / $stripe))}] $entry
        }
        set eastward 0
        foreach key [lsort -integer [dict keys $stripes]] {
            set row [lsort -real -index 1 [dict get $stripes $key]]
            if {!$eastward} { set row [lreverse $row] }
            lappend segment {*}$row
            set eastward [expr {!$eastward}]
        }
    }
    set first [lindex $segment 0]
    set last [lindex $segment end]

    set best 1e12
    set target -1
    set position -1
    set number 0
    foreach entry $chains {
        if {[lindex $entry 1] eq $clock} {
            set chain [lmap inst [lindex $entry 2] {place_of $block $dbu $inst}]
            for {set i 0} {$i < [llength $chain] - 1} {incr i} {
                set before [lindex $chain $i]
                set after [lindex $chain $i+1]
                set cost [expr {[manhattan $before $first] + [manhattan $last $after] - [manhattan $before $after]}]
                if {$cost < $best} {
                    set best $cost
                    set target $number
                    set position $i
                }
            }
        }
        incr number
    }
    if {$target < 0} {
        error "No chain of $clock can take the [llength $segment] flip-flops east of the column."
    }
    lassign [lindex $chains $target] index chain_clock chain
    set chain [linsert $chain [expr {$position + 1}] {*}[lmap entry $segment {lindex $entry 0}]]
    lset chains $target [list $index $chain_clock $chain]
    puts [format "scan_stitch: chain %d on %s takes the %d flip-flops east of the column after position %d, %.1f um longer" \
        $index $clock [llength $segment] $position $best]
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
