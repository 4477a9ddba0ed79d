# Top clock tree balance

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_insertion $::env(TOP_LANE_INSERTION)

# The hook runs inside a procedure, so the procedures below share this as a global
set ::top_tolerance 0.1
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
proc top_delay_until {loads watched target location tag} {
    set count 0
    for {set step 0} {$step < 40} {incr step} {
        set gap [expr {$target - [top_mean_arrival $watched]}]
        if {$gap < $::top_tolerance} { break }
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $loads -location $location \
            -buffer_name top_cts_$tag -net_name top_cts_${tag}_net
        estimate_parasitics -placement
        incr count
    }
    return $count
}

# Place of an instance pin in um, moved out of its macro by a few um
proc top_pin_outside {iterm} {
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
        0 { set x [expr {$x0 - 4.0}] }
        1 { set x [expr {$x1 + 4.0}] }
        2 { set y [expr {$y0 - 4.0}] }
        3 { set y [expr {$y1 + 4.0}] }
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
    if {[regexp {__clkinv|__inv_} $master]} {
        set inverts 1
    } elseif {[regexp {__clkbuf|__buf_} $master]} {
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
        if {[regexp {__clk(buf|inv)|__buf_|__inv_} [$master getName]]} {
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

# Collect the top's flop clock pins on clk
set flop_pins {}
foreach cell [all_registers -edge_triggered -clock clk] {
    if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
    lappend flop_pins {*}[get_pins -of_objects $cell -filter "is_register_clock==1"]
}
set target [top_mean_arrival $flop_pins]
puts [format "top_cts: %d top flops on clk, mean clock arrival %.3f ns" [llength $flop_pins] $target]

# Clock each lane's root gate from high up the tree, beside its lane. Each gate then drives its lane's
# clk pin first, and its own repeater flops through a delay chain.
set lanes {}
foreach entry $::top_lane_clocks {
    lassign $entry lane_name net_name
    set lane [$block findInst $lane_name]
    set gate_net [$block findNet $net_name]
    set gate [[$gate_net getFirstOutput] getInst]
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
foreach entry $lanes {
    lassign $entry lane gate_net gate
    set loads {}
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    dict set gate_loads [$gate getName] $loads
    [$lane findITerm clk] connect $gate_net
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [$lane getName]/clk] \
        -location [top_pin_outside [$lane findITerm clk]] -buffer_name top_cts_lane -net_name top_cts_lane_net
}
estimate_parasitics -placement
set latest 0.0
foreach entry $lanes {
    set latest [expr {max($latest, [get_property [get_pins [[lindex $entry 0] getName]/clk] arrival_max_rise])}]
}

# Delay the other branches of the highest tapped net when the tree is too shallow for the lanes to lead
# it by their insertion delay
set root_net [lindex [lsort -real -index 0 $tap_nets] 0 1]
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $tap_pins $iterm] >= 0} continue
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set count [top_delay_until $loads $flop_pins [expr {$latest + $lane_insertion}] \
    [top_inst_xy [[$root_net getFirstOutput] getInst]] root]
puts [format "top_cts: latest lane pin at %.3f ns, %d delay cells at the root of the other branches" $latest $count]

# Aim the lanes and their gates' flops at the middle between the earliest other top flop and the latest
# SRAM clock pin. The SRAM branches come out of the tree later than the flops, and the lanes can go
# anywhere in between.
set repeaters {}
foreach entry $lanes {
    foreach pin [top_flop_clocks [lindex $entry 1]] { dict set repeaters [get_full_name $pin] 1 }
}
set arrivals {}
foreach pin $flop_pins {
    if {![dict exists $repeaters [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach pin_name {clk0 clk1} { lappend arrivals [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise] }
}
set arrivals [lsort -real $arrivals]
set target [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
puts [format "top_cts: top flops and SRAM clock pins from %.3f to %.3f ns, lanes aimed at %.3f ns" \
    [lindex $arrivals 0] [lindex $arrivals end] $target]

# Bring each SRAM clock pin that is early up to the same aim. The SRAMs can sit on short branches behind
# their gates and be clocked well ahead of the flops.
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
    foreach pin_name {clk0 clk1} {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$pin_name]
        set count [top_delay_until $pin $pin $target [top_pin_outside $iterm] sram]
        puts [format "top_cts: %s/%s at %.3f ns after %d delay cells" [$inst getName] $pin_name \
            [get_property $pin arrival_max_rise] $count]
    }
}

# Delay each lane gate's own flops to the common arrival, and each lane pin to lead it by the lane's own
# insertion delay
set lane_target [expr {$target - $lane_insertion}]
foreach entry $lanes {
    lassign $entry lane gate_net gate
    set gate_flops [top_flop_clocks $gate_net]
    set count [top_delay_until [dict get $gate_loads [$gate getName]] $gate_flops $target [top_inst_xy $gate] repeat]
    puts [format "top_cts: %d flops behind %s at %.3f ns after %d delay cells" [llength $gate_flops] \
        [$gate getName] [top_mean_arrival $gate_flops] $count]

    set pin [get_pins [$lane getName]/clk]
    set count [top_delay_until $pin $pin $lane_target [top_pin_outside [$lane findITerm clk]] lane]
    puts [format "top_cts: %s/clk at %.3f ns, target %.3f ns, after %d delay cells" [$lane getName] \
        [get_property $pin arrival_max_rise] $lane_target $count]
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
