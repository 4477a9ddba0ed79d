# Top clock tree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_insertion $::env(TOP_LANE_INSERTION)

# The hook runs inside a procedure, so the procedures below share this as a global
set ::top_tolerance 0.1
set chain_pitch 3.68
estimate_parasitics -placement

# Mean rising arrival of clock pins, at the slow corner
proc top_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Insert clock buffers before the load pins until the watched clock pins arrive at the target, and
# report how many were needed. Each adds about 0.25 ns at the slow corner, so the result lies within
# 0.15 ns of the target.
# The chain is laid out in a line along the step, so that each of its nets is one short hop. Stacked on
# one point, the legalizer scattered the chain and its nets crossed back and forth, which overflowed the
# gcells beside the lane pins. Into one pin, the newest buffer stays at the location and the older ones,
# with the lead cells, move one step away with each insertion. Into spread loads, each new buffer goes
# one step further from the location. The newest buffer drives the loads and is a clkbuf_16, the others
# are clkbuf_4 (a clkbuf_4 on the root's long wire gave 0.62 ns of slew at the slow corner).
proc top_delay_until {loads watched target location step tag {lead {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $step dx dy
    set chain $lead
    set count 0
    for {set round 0} {$round < 40} {incr round} {
        set gap [expr {$target - [top_mean_arrival $watched]}]
        if {$gap < $::top_tolerance} { break }
        set place $location
        if {[llength $loads] == 1} {
            foreach member $chain {
                lassign [$member getLocation] x y
                top_place $member [expr {$x / double($dbu) + $dx}] [expr {$y / double($dbu) + $dy}]
            }
        } else {
            set place [list [expr {[lindex $location 0] + ($count + 1) * $dx}] \
                            [expr {[lindex $location 1] + ($count + 1) * $dy}]]
        }
        if {$count > 0} { replace_cell [[lindex $chain end] getName] sky130_fd_sc_hd__clkbuf_4 }
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $loads -location $place \
            -buffer_name top_cts_$tag -net_name top_cts_${tag}_net]
        lappend chain [[ord::get_db_block] findInst [get_full_name $buffer]]
        top_place [lindex $chain end] {*}$place
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# Put a cell at a place in um, kept inside the core
proc top_place {cell x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - $height)}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# Place of an instance pin in um, moved out of its macro by a few um
proc top_pin_outside {iterm {distance 4.0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set distances [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
        0 { set x [expr {$x0 - $distance}] }
        1 { set x [expr {$x1 + $distance}] }
        2 { set y [expr {$y0 - $distance}] }
        3 { set y [expr {$y1 + $distance}] }
    }
    list $x $y
}

# Step of one chain pitch straight out of a macro from one of its pins
proc top_pin_step {iterm pitch} {
    lassign [top_pin_outside $iterm] x0 y0
    lassign [top_pin_outside $iterm [expr {4.0 + $pitch}]] x1 y1
    list [expr {$x1 - $x0}] [expr {$y1 - $y0}]
}

# Nearest place in um to a point that lies clear of every macro
proc top_free_place {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu) - 5.0}]
        set x1 [expr {[$box xMax] / double($dbu) + 5.0}]
        set y0 [expr {[$box yMin] / double($dbu) - 5.0}]
        set y1 [expr {[$box yMax] / double($dbu) + 5.0}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set distances [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
        switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
            0 { set x $x0 }
            1 { set x $x1 }
            2 { set y $y0 }
            3 { set y $y1 }
        }
    }
    list $x $y
}

# Place of an instance in um
proc top_inst_xy {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# Net one stage up the tree from a net, with the place of the stage and whether it inverts, or nothing
# below a port or a gate. The port's own net is never returned, since its driver is the weak cell that
# the constraints assume.
proc top_upper_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__clkinv|__inv_|__bufinv_} $master]} {
        set inverts 1
    } elseif {[regexp {__clkbuf|__buf_|__bufbuf_} $master]} {
        set inverts 0
    } else {
        return {}
    }
    set upper [[$inst findITerm A] getNet]
    if {[$upper getFirstOutput] eq "NULL"} { return {} }
    list $upper [top_inst_xy $inst] $inverts
}

# Clock a gate from a net higher up the tree through a tap of its own beside the net's driver, an
# inverter where the net has the opposite polarity. An earlier tap of the gate is removed.
proc top_retap {gate net place inverting} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clock [$gate findITerm CLK]
    set old_net [$clock getNet]
    set driver [$old_net getFirstOutput]
    $clock disconnect
    if {$driver ne "NULL" && [string match top_cts_tap* [[$driver getInst] getName]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old_net
    }
    set name top_cts_tap_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
    set master [[ord::get_db] findMaster [expr {$inverting ? "sky130_fd_sc_hd__clkinv_16" : "sky130_fd_sc_hd__clkbuf_16"}]]
    set tap [odb::dbInst_create $block $master $name]
    $tap setLocation [expr {round([lindex $place 0] * $dbu)}] [expr {round([lindex $place 1] * $dbu)}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block ${name}_net]
    [$tap findITerm [expr {$inverting ? "Y" : "X"}]] connect $tap_net
    $clock connect $tap_net
    return $tap
}

# Clock pins of the flops behind a net, through clock buffers and inverters
proc top_flop_clocks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[regexp {__clk(buf|inv)|__buf_|__bufbuf_|__bufinv_|__inv_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[top_flop_clocks [$output getNet]]
                }
            }
        } else {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $found
}

# SRAM clock pins behind a net, through clock buffers and inverters
proc top_sram_clocks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sky130_sram_* $master]} {
            lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } elseif {[regexp {__clk(buf|inv)|__buf_|__bufbuf_|__bufinv_|__inv_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[top_sram_clocks [$output getNet]]
                }
            }
        }
    }
    return $found
}

# Latest rising arrival of clock pins, at the slow corner
proc top_max_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}

# Repeat a tap wire longer than the spacing with clock buffers. The 1.8 mm wire to the far lane's gate
# missed the slew limit after routing, and repair then strung plain buffers into the clock (0.8 ns late).
proc top_repeat_tap {tap gate} {
    lassign [top_inst_xy $tap] x0 y0
    lassign [top_inst_xy $gate] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil($length / $::env(TOP_TAP_REPEATER_SPACING))) - 1}]
    for {set step 1} {$step <= $count} {incr step} {
        set fraction [expr {double($step) / ($count + 1)}]
        set place [top_free_place [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [$gate getName]/CLK] \
            -location $place -buffer_name top_cts_reach -net_name top_cts_reach_net
    }
    estimate_parasitics -placement
    puts [format "top_cts: %s tapped %.0f um away, %d repeaters" [$gate getName] $length [expr {max($count, 0)}]]
}

# Collect the top's flop clock pins on clk
set flop_pins {}
foreach cell [all_registers -edge_triggered -clock clk] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    lappend flop_pins {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
}
set target [top_mean_arrival $flop_pins]
puts [format "top_cts: %d top flops on clk, mean clock arrival %.3f ns" [llength $flop_pins] $target]

# Clock each lane's root gate from high up the tree, beside its lane, so that it drives its lane's clk
# pin early.
set lanes {}
set strong_gates {}
foreach entry $::top_lane_clocks {
    lassign $entry lane_name net_name
    set lane [$block findInst $lane_name]
    set gate_net [$block findNet $net_name]
    set gate [[$gate_net getFirstOutput] getInst]

    # Drive the lane's pin buffer from the strongest gate, which the flow's repair had cut to sdlclkp_1
    # (0.5 ns at the slow corner)
    replace_cell [$gate getName] sky130_fd_sc_hd__sdlclkp_4
    lappend strong_gates [$gate getName]
    lassign [top_pin_outside [$lane findITerm clk]] x y
    $gate setLocation [expr {round(($x - 12.0) * $dbu)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    lappend lanes [list $lane $gate_net $gate]
}
estimate_parasitics -placement

# Walk each gate up the tree until it can clock its lane early enough, or reaches the top
set lane_target [expr {$target - $lane_insertion}]
set tap_pins {}
set tap_nets {}
foreach entry $lanes {
    lassign $entry lane gate_net gate
    set gate_clock [$gate findITerm CLK]
    set gate_delay [expr {[get_property [get_pins [$gate getName]/GCLK] arrival_max_rise] - \
                          [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]}]
    set net [$gate_clock getNet]
    set inverted 0
    set moved 0
    while {[get_property [get_pins [$gate getName]/CLK] arrival_max_rise] + $gate_delay > $lane_target} {
        set upper [top_upper_net $net]
        if {$upper eq {}} break
        lassign $upper net place inverts
        set inverted [expr {$inverted ^ $inverts}]
        set tap [top_retap $gate $net $place $inverted]
        estimate_parasitics -placement
        incr moved
    }

    if {$moved} { top_repeat_tap $tap $gate }
    set tap_pin $gate_clock
    if {$moved} { set tap_pin [$tap findITerm A] }
    lappend tap_pins $tap_pin
    lappend tap_nets [list [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] [$tap_pin getNet]]
    puts [format "top_cts: %s beside %s, clocked %d levels up the tree, CLK at %.3f ns" [$gate getName] \
        [$lane getName] $moved [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]]
}

global_connect

# Hang each lane on its gate through a buffer at its pin, keeping the gate's own loads apart
set gate_loads {}
set pin_buffers {}
foreach entry $lanes {
    lassign $entry lane gate_net gate
    set loads {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    dict set gate_loads [$gate getName] $loads
    [$lane findITerm clk] connect $gate_net
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [$lane getName]/clk] \
        -location [top_pin_outside [$lane findITerm clk]] -buffer_name top_cts_lane -net_name top_cts_lane_net]
    dict set pin_buffers [$lane getName] [$block findInst [get_full_name $buffer]]
}
estimate_parasitics -placement
set latest 0.0
foreach entry $lanes {
    set latest [expr {max($latest, [get_property [get_pins [[lindex $entry 0] getName]/clk] arrival_max_rise])}]
}

# Delay the other branches of the highest tapped net when the tree is too shallow for the lanes to lead
# it by their insertion delay. The lane gates' own flops are left out of the mean, since they get their own
# delay cells below.
set repeaters {}
foreach entry $lanes {
    foreach pin [top_flop_clocks [lindex $entry 1]] { dict set repeaters [get_full_name $pin] 1 }
}
set other_pins {}
foreach pin $flop_pins {
    if {![dict exists $repeaters [get_full_name $pin]]} { lappend other_pins $pin }
}
set root_net [lindex [lsort -real -index 0 $tap_nets] 0 1]
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $tap_pins $iterm] >= 0} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set count [top_delay_until $loads $other_pins [expr {$latest + $lane_insertion}] \
    [top_inst_xy [[$root_net getFirstOutput] getInst]] [list -$chain_pitch 0] root]
puts [format "top_cts: latest lane pin at %.3f ns, %d delay cells at the root of the other branches" $latest $count]

# Aim the lanes, the SRAMs and the lane gates' flops at the middle of the other top flops
set arrivals {}
foreach pin $other_pins { lappend arrivals [get_property $pin arrival_max_rise] }
set arrivals [lsort -real $arrivals]
set target [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
puts [format "top_cts: top flops from %.3f to %.3f ns, lanes and SRAMs aimed at %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end] $target]

# Clock each SRAM gate whose pins come late from higher up the tree. Below a gate at a leaf, the tree's
# own branch to spread SRAMs put their pins up to 0.35 ns after the latest flop.
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} continue
    set pins [top_sram_clocks [[$inst findITerm GCLK] getNet]]
    if {$pins eq {}} continue
    replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
    lappend strong_gates [$inst getName]
    estimate_parasitics -placement
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    set moved 0
    while {[top_max_arrival $pins] > $target + $::top_tolerance} {
        set upper [top_upper_net $net]
        if {$upper eq {}} break
        lassign $upper net place inverts
        set inverted [expr {$inverted ^ $inverts}]
        set tap [top_retap $inst $net $place $inverted]
        estimate_parasitics -placement
        incr moved
    }
    if {$moved} { top_repeat_tap $tap $inst }
    puts [format "top_cts: %s clocked %d levels higher, %d SRAM clock pins by %.3f ns" [$inst getName] $moved \
        [llength $pins] [top_max_arrival $pins]]
}
global_connect

# Bring each SRAM clock pin that is early up to the same aim. The SRAMs can sit on short branches behind
# their gates and be clocked well ahead of the flops.
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        set count [top_delay_until $pin $pin $target [top_pin_outside $iterm] [top_pin_step $iterm $chain_pitch] sram]
        puts [format "top_cts: %s/%s at %.3f ns after %d delay cells" [$inst getName] $pin_name \
            [get_property $pin arrival_max_rise] $count]
    }
}

# Delay any flops of a lane gate's own to the common arrival, and each lane pin to lead it by the lane's
# own insertion delay
set lane_target [expr {$target - $lane_insertion}]
foreach entry $lanes {
    lassign $entry lane gate_net gate
    set gate_flops [top_flop_clocks $gate_net]
    if {$gate_flops ne {}} {
        set count [top_delay_until [dict get $gate_loads [$gate getName]] $gate_flops $target [top_inst_xy $gate] \
            [list -$chain_pitch 0] repeat]
        puts [format "top_cts: %d flops behind %s at %.3f ns after %d delay cells" [llength $gate_flops] \
            [$gate getName] [top_mean_arrival $gate_flops] $count]
    }

    set pin [get_pins [$lane getName]/clk]
    set clk [$lane findITerm clk]
    set count [top_delay_until $pin $pin $lane_target [top_pin_outside $clk] [top_pin_step $clk $chain_pitch] lane \
        [list [dict get $pin_buffers [$lane getName]]]]
    puts [format "top_cts: %s/clk at %.3f ns, target %.3f ns, after %d delay cells" [$lane getName] \
        [get_property $pin arrival_max_rise] $lane_target $count]

    # Take the tree's wide rule off the last hop into the lane pin. The lane's blockage leaves four
    # tracks at the pin for clk, rst_n and a data pin, and the rule's double spacing overflowed them.
    [$clk getNet] setNonDefaultRule NULL
}

# Take the tree's wide rule off the last hop into each SRAM clock pin where TOP_SRAM_PIN_RULE is 0. In the
# speed grade, the five SRAM clk0 leaves kept one gcell edge a track over at their pins through 30 rounds of
# rip-up, until the router dropped their rules itself.
if {[info exists ::env(TOP_SRAM_PIN_RULE)] && !$::env(TOP_SRAM_PIN_RULE)} {
    set plain 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        foreach pin_name {clk0 clk1} {
            set net [[$inst findITerm $pin_name] getNet]
            if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr plain
            }
        }
    }
    puts "top_cts: $plain SRAM clock nets without the tree's wide rule"
}

# Report insertion delay and skew over the top's flops, the SRAM clock pins and the lanes' flops
set arrivals {}
foreach pin $flop_pins { lappend arrivals [get_property $pin arrival_max_rise] }
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_sram_* $master]} {
        foreach pin_name {clk0 clk1} { lappend arrivals [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise] }
    } elseif {$master eq $::env(TOP_LANE_MACRO)} {
        lappend arrivals [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $lane_insertion}]
    }
}
set arrivals [lsort -real $arrivals]
set line [format "slow: clk insertion delay min %.3f max %.3f ns, skew %.3f ns over %d sinks (lanes by their insertion delay)" \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
puts "top_cts: $line"
set report [open $::env(REPORTS_DIR)/top_clock_4_cts.rpt w]
puts $report $line
close $report

# Keep the strengthened gates through repair
foreach name $strong_gates { set_dont_touch [get_cells $name] }

# Repair against the constraints as read with the tree in place
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] top_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
