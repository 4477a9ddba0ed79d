# ECO 2 of the compact derivative: result stall flag on spare cells

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_BASE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $::env(ECO2_RECORD) w]

# Net on an instance's pin, which must exist
proc pin_net {block inst_name pin} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco2: no instance $inst_name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: $inst_name/$pin is on no net"
    }
    return $net
}

# Existing net by name, driven by the cell that the base netlist gives it
proc driven_net {block name master} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: no net $name in the base"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set cell [[[$iterm getInst] getMaster] getName]
            if {![string match *__${master}_* $cell]} {
                error "eco2: net $name is driven by $cell, not $master"
            }
            return $net
        }
    }
    error "eco2: net $name has no driver"
}

proc note {record text} {
    puts "eco2: $text"
    puts $record $text
}

# Find STATUS[5]'s flip-flop, its clock leaf, reset, scan enable and the link into it of its chain
# The flag joins the chain ahead of STATUS[5]: the branch of STATUS[5]'s own output to the next scan input
# runs on met4, which the ECO must keep, and the stub of the link into it lies on met1 and met2.
set status5 [$block findInst {u_regs.framing_error_q$_DFFE_PP0P_}]
if {$status5 eq "NULL"} {
    error "eco2: no flip-flop of STATUS\[5\]"
}
set status5_q [[$status5 findITerm Q] getNet]
set clock [[$status5 findITerm CLK] getNet]
set reset [[$status5 findITerm RESET_B] getNet]
set scan_enable [[$status5 findITerm SCE] getNet]
set scan_link [[$status5 findITerm SCD] getNet]
set previous {}
foreach iterm [$scan_link getITerms] {
    if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
    }
}
if {$previous eq "" || ![string match *sdfrtp* [[$previous getMaster] getName]]} {
    error "eco2: the scan input of STATUS\[5\] does not come from a flip-flop"
}
note $record "STATUS\[5\] flip-flop [$status5 getName], clock [$clock getName], reset [$reset getName],\
    scan enable [$scan_enable getName], scan input [$scan_link getName] from [$previous getName]"

# Show that the clock leaf reaches the clk port through buffers and inverters alone
set net $clock
set path {}
while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf)} $cell]} {
        error "eco2: the clock of STATUS\[5\] passes $cell ([[$driver getInst] getName]), not a buffer"
    }
    lappend path "[[$driver getInst] getName] ($cell)"
    set net [[[$driver getInst] findITerm A] getNet]
}
if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    error "eco2: the clock of STATUS\[5\] does not start at the clk port"
}
note $record "clock path from clk: [llength $path] buffers and inverters, no clock gate: [join [lreverse $path] { }]"

# Find the STATUS read select and write strobe beside STATUS[5]
set status_select {}
set strobe_n {}
foreach iterm [$status5_q getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match *__a21oi_* $cell] && $pin eq "A2"} {
        set status_select [[$inst findITerm A1] getNet]
    }
    if {[string match *__o21ai_* $cell] && $pin eq "B1"} {
        set strobe_n [[$inst findITerm A2] getNet]
    }
}
if {$status_select eq "" || $strobe_n eq ""} {
    error "eco2: no STATUS read select or write strobe beside STATUS\[5\]"
}
note $record "STATUS read select [$status_select getName], write strobe (low) [$strobe_n getName]"

# Set term nets of the sequencer's start, and the read data path of bit 6
set ready_n [driven_net $block _00754_ nand3b]
set start_n [driven_net $block _00761_ nand2]
set write6 [pin_net $block {u_host_port.command_write_data_q[6]$_DFF_PP0_} Q]
set template_done [pin_net $block {u_tmpl_store.read_done_q$_DFF_PP0_} Q]
set read6_register [$block findInst {u_host_port.read_data_q[6]$_DFF_PP0_}]
set read6_old [[$read6_register findITerm D] getNet]
note $record "start terms: idle, waiting and not held (low) [$ready_n getName], start (low) [$start_n getName]"
note $record "bit 6 write data [$write6 getName], template read done [$template_done getName],\
    read data register [$read6_register getName] on [$read6_old getName]"

# Choose the nearest unused spare of a cell to the centre of some instances
set used {}
proc nearest_spare {block master anchors} {
    global used
    set x 0
    set y 0
    foreach anchor $anchors {
        set box [$anchor getBBox]
        set x [expr {$x + [$box xCenter] / double([llength $anchors])}]
        set y [expr {$y + [$box yCenter] / double([llength $anchors])}]
    }
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [lsearch -exact $used $name] >= 0} {
            continue
        }
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master"} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: no spare $master left"
    }
    lappend used [$best getName]
    return $best
}

# Root of the repeater tree that holds a net, with the net's polarity against it
proc tree_root {net} {
    set polarity 0
    while {1} {
        set driver [driver_of $net]
        set cell [[$driver getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $cell]} {
            return [list $net $polarity]
        }
        if {[regexp {__(inv|clkinv)_} $cell]} {
            set polarity [expr {1 - $polarity}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# Nets of the repeater tree that holds a net, each with its polarity against that net
proc repeater_tree {net} {
    lassign [tree_root $net] root offset
    set found {}
    foreach {tree_net polarity} [tree_nets $root] {
        lappend found $tree_net [expr {$polarity ^ $offset}]
    }
    return $found
}

proc tree_nets {root} {
    set found [list $root 0]
    set queue [list $root 0]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net polarity]
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $cell]} {
                continue
            }
            set inverting [regexp {__(inv|clkinv)_} $cell]
            set output [[[$iterm getInst] findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
            if {$output ne "NULL"} {
                lappend found $output [expr {$inverting ? 1 - $polarity : $polarity}]
                lappend queue $output [expr {$inverting ? 1 - $polarity : $polarity}]
            }
        }
    }
    return $found
}

# Highest routing level of a net's wire: 1 for li1, 4 for met3
proc wire_level {net} {
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        return 0
    }
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            set shape_level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set shape_level [[$shape getTechLayer] getRoutingLevel]
        }
        set level [expr {max($level, $shape_level)}]
    }
    return $level
}

# Net of a tree with a given polarity whose nearest pin is nearest to a point. Nets wired on met1 to met3
# alone come first, since the ECO keeps every shape of a tapped net and may add none on met4.
proc nearest_tap {root polarity x y} {
    set best ""
    foreach {net net_polarity} [repeater_tree $root] {
        if {$net_polarity != $polarity} {
            continue
        }
        set held [expr {[wire_level $net] > 4}]
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $held < $best_held || ($held == $best_held && $distance < $best_distance)} {
                set best $net
                set best_held $held
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco2: no net of polarity $polarity in the tree of [$root getName]"
    }
    return $best
}

# Driver of the net nearest the root of a tree, with a given polarity, that is wired on met1 to met3 alone
proc tap_anchor {root polarity} {
    foreach {net net_polarity} [repeater_tree $root] {
        if {$net_polarity == $polarity && [wire_level $net] <= 4} {
            return [driver_of $net]
        }
    }
    error "eco2: no net of polarity $polarity on met1 to met3 in the tree of [$root getName]"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2: net [$net getName] has no driver"
}

# Map the change onto spares. Each gate is anchored at the cells whose pins it joins, and each input that taps
# an existing signal takes the net of its repeater tree, of the right polarity, that comes nearest the spare,
# so that no long branch loads a weak driver on the sequencer's start path. A gate that only taps sits by the
# first net of its tree that lies on met1 to met3, and its own output makes the long run: the flag flip-flop
# alone drove 400 um to the read data register at 1.62 ns and 126 fF at ss.
set read_mux [driver_of $read6_old]
set gates [list \
    flag sdfrtp_1 [list CLK $clock D eco2_next RESET_B $reset SCE $scan_enable SCD $scan_link] Q eco2_flag \
        [list $status5] \
    set nor2_2 [list A [list $ready_n 0] B [list $start_n 1]] Y eco2_set \
        [list [tap_anchor $ready_n 0] [tap_anchor $start_n 1]] \
    set_n inv_2 [list A eco2_set] Y eco2_set_n [list $status5] \
    write6_n inv_2 [list A [list $write6 0]] Y eco2_write6_n [list [tap_anchor $write6 0]] \
    keep_n o21ai_2 [list A1 [list $strobe_n 0] A2 eco2_write6_n B1 eco2_flag] Y eco2_keep_n [list $status5] \
    next nand2_2 [list A eco2_set_n B eco2_keep_n] Y eco2_next [list $status5] \
    read_n nand2_2 [list A [list $status_select 0] B eco2_flag] Y eco2_read_n \
        [list [tap_anchor $status_select 0] $status5] \
    read_term nor2_2 [list A [list $template_done 0] B eco2_read_n] Y eco2_read_term [list $read_mux $read6_register] \
    read_or_n nor2_2 [list A $read6_old B eco2_read_term] Y eco2_read_or_n [list $read_mux $read6_register] \
    read6 inv_2 [list A eco2_read_or_n] Y eco2_read6 [list $read_mux $read6_register] \
]

# Create the new nets
foreach {function master inputs output_pin output anchors} $gates {
    odb::dbNet_create $block $output
}

# Connect each spare: inputs off its tie net onto their nets, the output onto its new net
set moved {}
set touched {}
set new_pins {}
foreach {function master inputs output_pin output anchors} $gates {
    set spare [nearest_spare $block $master $anchors]
    set box [$spare getBBox]
    foreach {pin net} $inputs {
        if {[string match eco2_* $net]} {
            set net [$block findNet $net]
        } elseif {[llength $net] == 2} {
            set net [nearest_tap {*}$net [$box xCenter] [$box yCenter]]
        }
        set iterm [$spare findITerm $pin]
        set tie [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        lappend moved [list [$tie getName] [$spare getName] $pin]
        if {![string match eco2_* [$net getName]]} {
            lappend touched [$net getName]
            lappend new_pins [list [$net getName] [$spare getName] $pin]
            note $record "tap [$net getName] (driven by [[driver_of $net] getName]) at [$spare getName]/$pin"
        }
    }
    [$spare findITerm $output_pin] connect [$block findNet $output]
    note $record [format "spare %-28s %-14s as %-10s at %7.1f %7.1f um" [$spare getName] $master $function \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Every tapped net must lie on met1 to met3, so that its wire can stay as it is
foreach name [lsort -unique $touched] {
    set level [wire_level [$block findNet $name]]
    if {$level > 4} {
        error "eco2: tapped net $name has wire above met3"
    }
}

# Move the read data register's D pin onto the new OR, and splice the flag into the chain ahead of STATUS[5]
set read6_d [$read6_register findITerm D]
$read6_d disconnect
$read6_d connect [$block findNet eco2_read6]
lappend moved [list [$read6_old getName] [$read6_register getName] D]
set status5_scan [$status5 findITerm SCD]
$status5_scan disconnect
$status5_scan connect [$block findNet eco2_flag]
lappend moved [list [$scan_link getName] [$status5 getName] SCD]

# Write the nets to route and the pins whose stubs are cut
set file [open $::env(ECO2_NETS) w]
foreach {function master inputs output_pin output anchors} $gates {
    puts $file "new $output"
}
foreach net [lsort -unique $touched] {
    set pins {}
    foreach entry $new_pins {
        if {[lindex $entry 0] eq $net} {
            lappend pins "[lindex $entry 1]/[lindex $entry 2]"
        }
    }
    puts $file "branch $net [join $pins { }]"
}
foreach entry $moved {
    puts $file "moved [join $entry { }]"
}
close $file
note $record "[llength $used] spares used, [llength [lsort -unique $touched]] nets tapped, [llength $moved] pins moved"
close $record

write_def $::env(ECO2_PATCHED_DEF)
