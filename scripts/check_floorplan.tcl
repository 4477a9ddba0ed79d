# Floorplan and scan targets

# Inputs come from the environment: CHECK_LEVEL (lane or top), CHECK_DEF,
# CHECK_LEFS (technology LEF first) and CHECK_CONFIG (the level's config.mk).
set level $env(CHECK_LEVEL)
set failures 0
set checks 0

proc verdict {name ok detail} {
    global failures checks
    incr checks
    if {$ok} {
        puts "floorplan: pass  $name  $detail"
    } else {
        incr failures
        puts "floorplan: FAIL  $name  $detail"
    }
}

# Read the layout
foreach lef $env(CHECK_LEFS) {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

# Read the flow settings
set settings [dict create]
set config [open $env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$level eq "lane"} {
    # The speed grade holds its stacked lane to 1.1 at least (CHECK_LANE_ASPECT_MIN)
    set aspect_min [expr {[info exists env(CHECK_LANE_ASPECT_MIN)] ? $env(CHECK_LANE_ASPECT_MIN) : 1.0}]
    verdict outline/aspect [expr {$aspect >= $aspect_min && $aspect <= 1.3}] [format "%.1f x %.1f um, aspect %.3f, target %.1f to 1.3" $die_width $die_height $aspect $aspect_min]
} else {
    verdict outline/aspect [expr {$aspect <= 1.5}] [format "%.1f x %.1f um, aspect %.3f, target at most 1.5" $die_width $die_height $aspect]
}

# Routing layers
set top_layer [expr {$level eq "lane" ? "met4" : "met5"}]
set max_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
verdict layers/max_routing [expr {$max_layer eq $top_layer}] "MAX_ROUTING_LAYER $max_layer, target $top_layer"

# Standard cells and macros
set cell_area 0.0
set macros {}
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[string match *tapvpwrvgnd* $name] || [string match *fill* $name] || [string match *decap* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {__(sdf|sedf)} $name]} {
        lappend flops $inst
    } elseif {[regexp {__(df|edf|dl[rx]|dlclkp)} $name]} {
        lappend plain_flops $inst
    }
}

# Utilization
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "lane"} {
    verdict utilization [expr {$utilization >= 45.0 && $utilization <= 56.0}] [format "%.1f%% of the core in standard cells, target 50%% at the floorplan and at most 56%% placed" $utilization]
} else {
    verdict utilization [expr {$utilization <= 70.0}] [format "%.1f%% of the free core in standard cells, at most 70%%" $utilization]
}

# Every register is a scan flip-flop
verdict scan/flops [expr {[llength $plain_flops] == 0 && [llength $flops] > 0}] "[llength $flops] scan flip-flops, [llength $plain_flops] without scan"

# Pin sides
proc pin_side {bterm} {
    global block
    set die [$block getDieArea]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set side west
            dict for {key value} $distance {
                if {$value < [dict get $distance $side]} {
                    set side $key
                }
            }
            return [list $side [[$box getTechLayer] getName]]
        }
    }
    return {none none}
}

proc wanted_side {level name} {
    if {$level eq "lane"} {
        return west
    }
    if {[string match swath_* $name]} {
        return west
    }
    if {[string match result_* $name]} {
        return east
    }
    return south
}

set wrong_pins {}
set wrong_supply {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lassign [pin_side $bterm] side layer
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$level eq "lane" && $layer ne "met4"} {
            lappend wrong_supply "$name:$layer"
        }
        continue
    }
    incr signal_pins
    set want [wanted_side $level $name]
    if {$side ne $want} {
        lappend wrong_pins "$name:$side"
    }
}
verdict pins/sides [expr {[llength $wrong_pins] == 0}] "$signal_pins signal pins, off their side: [lrange $wrong_pins 0 9]"
if {$level eq "lane"} {
    verdict pins/supply_layer [expr {[llength $wrong_supply] == 0}] "supply pins off met4: [lrange $wrong_supply 0 9]"
}

# Macros and channels
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {$level eq "top"} {
    set tile_orient {R0 MX R0 MX}
    set previous {}
    for {set index 0} {$index < 4} {incr index} {
        set inst [$block findInst "u_tile_sram$index.u_macro"]
        if {$inst eq "NULL"} {
            verdict macros/u_tile_sram$index 0 "not found"
            continue
        }
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        verdict macros/u_tile_sram$index [expr {$orient eq [lindex $tile_orient $index] && $status in {FIRM LOCKED COVER}}] "$orient $status, target [lindex $tile_orient $index], fixed"
        if {$previous ne {}} {
            lassign [box_of $previous] px0 py0 px1 py1
            lassign [box_of $inst] x0 y0 x1 y1
            verdict stack/u_tile_sram$index [expr {$y0 >= $py1 && abs($x0 - $px0) < 0.01}] [format "above the previous one by %.2f um" [expr {$y0 - $py1}]]
        }
        set previous $inst
    }

    # Template SRAM of the compact top: in the west column above tile SRAM 3, read edge north, and no
    # macro between the column and the lanes
    set single [$block findInst "u_tmpl_sram.u_macro"]
    set lower [$block findInst "u_tmpl_sram0.u_macro"]
    set upper [$block findInst "u_tmpl_sram1.u_macro"]
    set tile3 [$block findInst "u_tile_sram3.u_macro"]
    set lane0 [$block findInst "u_lane0"]
    if {$single ne "NULL"} {
        lassign [box_of $single] sx0 sy0 sx1 sy1
        if {$tile3 eq "NULL" || $lane0 eq "NULL"} {
            verdict macros/template 0 "tile SRAM 3 or lane 0 not found"
        } else {
            lassign [box_of $tile3] tx0 ty0 tx1 ty1
            lassign [box_of $lane0] ax0 ay0 ax1 ay1
            verdict macros/template [expr {[$single getOrient] eq "R0" && $sy0 >= $ty1 && abs($sx0 - $tx0) < 0.01 && \
                [$single getPlacementStatus] in {FIRM LOCKED COVER}}] \
                [format "%s %s, %.2f um above tile SRAM 3 in the column, target R0 (read edge north), fixed" \
                [$single getOrient] [$single getPlacementStatus] [expr {$sy0 - $ty1}]]
            set in_spine {}
            foreach macro $macros {
                lassign [box_of $macro] mx0 my0 mx1 my1
                if {$mx1 > $tx1 + 0.001 && $mx0 < $ax0 - 0.001} { lappend in_spine [$macro getName] }
            }
            verdict macros/spine [expr {[llength $in_spine] == 0}] [format "spine %.1f um wide between the column and the lanes, macros in it: %s" \
                [expr {$ax0 - $tx1}] $in_spine]
        }
    } elseif {$lower eq "NULL" || $upper eq "NULL"} {
        verdict macros/templates 0 "not found"
    } else {
        lassign [box_of $lower] lx0 ly0 lx1 ly1
        lassign [box_of $upper] ux0 uy0 ux1 uy1
        set facing [expr {[$lower getOrient] eq "R0" && [$upper getOrient] eq "MX" && $uy0 >= $ly1}]
        verdict macros/templates $facing "[$lower getOrient] below [$upper getOrient], read edges facing"
        if {$tile3 ne "NULL"} {
            lassign [box_of $tile3] tx0 ty0 tx1 ty1
            verdict macros/templates_in_spine [expr {$lx0 >= $tx1}] [format "template SRAMs start %.1f um east of the tile column" [expr {$lx0 - $tx1}]]
        }
    }

    # Lane column and its channels
    set previous {}
    for {set index 0} {$index < 4} {incr index} {
        set inst [$block findInst "u_lane$index"]
        if {$inst eq "NULL"} {
            verdict macros/u_lane$index 0 "not found"
            continue
        }
        set orient [$inst getOrient]
        verdict macros/u_lane$index [expr {$orient in {R0 MX} && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$orient [$inst getPlacementStatus], target R0 or MX, fixed"
        if {$previous ne {}} {
            lassign [box_of $previous] px0 py0 px1 py1
            lassign [box_of $inst] x0 y0 x1 y1
            set channel [expr {$y0 - $py1}]
            verdict channels/u_lane$index [expr {$channel >= 0.0 && $channel <= 30.0 && abs($x0 - $px0) < 0.01}] [format "%.2f um above u_lane[expr {$index - 1}], at most 30" $channel]
        }
        set previous $inst
    }

    # Keep-outs: no standard cell inside a macro's halo
    set halo 2.0
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        lassign [box_of $inst] cx0 cy0 cx1 cy1
        foreach macro $macros {
            lassign [box_of $macro] mx0 my0 mx1 my1
            if {$cx1 > $mx0 - $halo + 0.001 && $cx0 < $mx1 + $halo - 0.001 && $cy1 > $my0 - $halo + 0.001 && $cy0 < $my1 + $halo - 0.001} {
                lappend intruders [$inst getName]
                break
            }
        }
        if {[llength $intruders] > 10} {
            break
        }
    }
    verdict keepouts/halo [expr {[llength $intruders] == 0}] "cells within ${halo} um of a macro: [lrange $intruders 0 9]"
}

# Clock of a register, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq {}} {
            return none
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A A_N} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set next [$term getNet]
                break
            }
        }
        set net $next
    }
    return none
}

# Scan chains
proc scan_input {inst} {
    foreach pin {SCD} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} {
            return $term
        }
    }
    return NULL
}

# Nets behind the buffers and inverters that a net drives
proc repeated_nets {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
            continue
        }
        foreach pin {X Y} {
            set out [$inst findITerm $pin]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend found [list [$out getNet] [expr {$pin eq "Y"}]]
            }
        }
    }
    return $found
}

# Next scan input or port along the chain, searched breadth first through
# the buffer and inverter trees that repair puts on a flip-flop's output
proc chain_step {net inverted depth stop_port} {
    set frontier [list [list $net $inverted]]
    set seen [dict create]
    for {set hop 0} {$hop < 40 && [llength $frontier] > 0} {incr hop} {
        set next {}
        foreach entry $frontier {
            lassign $entry here parity
            foreach term [$here getITerms] {
                if {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SCD"} {
                    return [list flop [$term getInst] $parity]
                }
            }
            foreach bterm [$here getBTerms] {
                if {[$bterm getName] eq $stop_port} {
                    return [list port {} $parity]
                }
            }
            foreach step [repeated_nets $here] {
                lassign $step out flip
                if {![dict exists $seen [$out getId]]} {
                    dict set seen [$out getId] 1
                    lappend next [list $out [expr {$parity ^ $flip}]]
                }
            }
        }
        set frontier $next
    }
    return {}
}

proc follow_chain {start_net stop_port} {
    set net $start_net
    set members {}
    for {set count 0} {$count < 200000} {incr count} {
        set step [chain_step $net 0 0 $stop_port]
        if {$step eq {}} {
            return [list broken $members]
        }
        lassign $step kind inst inverted
        if {$inverted} {
            return [list broken $members]
        }
        if {$kind eq "port"} {
            return $members
        }
        lappend members $inst
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            return [list broken $members]
        }
        set net [$q getNet]
    }
    return [list broken $members]
}

if {$level eq "lane"} {
    set chains {0 1}
    set expected_clock {0 clk 1 clk}
} else {
    set chains {8 9 10}
    set expected_clock {8 clk 9 clk 10 host_clk}
}
set chained 0
set chain_members {}
foreach index $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        verdict scan/chain$index 0 "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set members [follow_chain [$port getNet] "scan_out\[$index\]"]
    if {[lindex $members 0] eq "broken"} {
        set last_member [lindex $members 1 end]
        verdict scan/chain$index 0 "broken after [llength [lindex $members 1]] flip-flops, at [expr {$last_member eq {} ? {the input} : [$last_member getName]}]"
        continue
    }
    set clocks {}
    foreach inst $members {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni $clocks} {
            lappend clocks $root
        }
    }
    set last [lindex $members end]
    set ends_on_sync [expr {$last ne {} && [string match *stage1_q* [$last getName]]}]
    set want [dict get $expected_clock $index]
    set ok [expr {[llength $members] > 0 && $clocks eq [list $want] && !$ends_on_sync}]
    verdict scan/chain$index $ok "[llength $members] flip-flops on $clocks (target $want only), ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"
    incr chained [llength $members]
    lappend chain_members {*}$members
}
if {$level eq "lane"} {
    verdict scan/coverage [expr {$chained == [llength $flops]}] "$chained of [llength $flops] scan flip-flops on a chain"
} else {
    # Lane chains pass straight through the top
    for {set index 0} {$index < 8} {incr index} {
        set lane [$block findInst "u_lane[expr {$index / 2}]"]
        set port [$block findBTerm "scan_in\[$index\]"]
        set ok 0
        if {$lane ne "NULL" && $port ne "NULL" && [$port getNet] ne "NULL"} {
            set term [$lane findITerm "scan_in\[[expr {$index % 2}]\]"]
            # Search the port's buffer and inverter tree for the lane pin
            set frontier [list [list [$port getNet] 0]]
            for {set hop 0} {$hop < 40 && !$ok && [llength $frontier] > 0} {incr hop} {
                set next {}
                foreach entry $frontier {
                    lassign $entry net inverted
                    if {$term ne "NULL" && [$term getNet] eq $net && !$inverted} {
                        set ok 1
                        break
                    }
                    foreach step [repeated_nets $net] {
                        lassign $step out flip
                        lappend next [list $out [expr {$inverted ^ $flip}]]
                    }
                }
                set frontier $next
            }
        }
        verdict scan/lane_chain$index $ok "scan_in\[$index\] drives u_lane[expr {$index / 2}] scan_in\[[expr {$index % 2}]\]"
    }
    # List the unused spare flip-flops, which stay outside the chains, by name
    set spares {}
    foreach inst $flops {
        if {[string match spare_* [$inst getName]] && [lsearch -exact $chain_members $inst] < 0} {
            lappend spares [$inst getName]
        }
    }
    if {[llength $spares] > 0} {
        puts "floorplan: [llength $spares] spare flip-flops outside the chains: [join $spares { }]"
    }
    set top_flops [expr {[llength $flops] - [llength $spares]}]
    verdict scan/coverage [expr {$chained == $top_flops}] "$chained of $top_flops top scan flip-flops on a chain"
}

puts "floorplan: $checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
exit 0
