# Route of the ECO's nets with every other wire held

# The held nets become special nets whose shapes are special wires, so that the router can neither move
# nor reroute them, and the ECO's nets are routed on met1 to met3 alone. Only the ECO's wiring is taken from
# this session; the layout keeps its own copy of every held shape.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the nets to route: whole new nets, and the branch from new pins of a tapped net to its nearest old pin
set routed {}
set file [open $::env(ECO_NETS)]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0} {
        continue
    }
    lassign $words kind name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    set name [$net getName]
    lappend routed $name
    if {$kind ne "branch"} {
        continue
    }

    # Keep the new pins and the old pin nearest to them. The net's other pins and its wire, but for the access
    # of that pin, go to a held copy, so that no other ECO net is routed over them.
    set new_pins {}
    set x 0
    set y 0
    set pins [lrange $words 2 end]
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco route: no pin $pin"
        }
        lappend new_pins $iterm
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $pins])}]
        set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    if {[llength [$net getBTerms]] > 0} {
        error "eco route: tapped net $name reaches a port"
    }
    set nearest ""
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] >= 0} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $iterm
            set nearest_distance $distance
        }
    }
    set copy [odb::dbNet_create $block "${name}_held"]
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_pins $iterm] < 0 && $iterm ne $nearest} {
            $iterm disconnect
            $iterm connect $copy
        }
    }
    set held_copies($name) [list $copy [$nearest getBBox]]
    puts [format "eco route: branch of %s from %s to %s/%s, %.1f um" $name $pins \
        [[$nearest getInst] getName] [[$nearest getMTerm] getName] [expr {$nearest_distance / 1000.0}]]
}
close $file
puts "eco route: [llength $routed] nets to route"

# Hold every other net as special wiring
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set shapes 0
set swires {}
set margin 300
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    set owner $net
    set clear ""
    if {[info exists held_copies($name)]} {
        lassign $held_copies($name) owner clear
    } elseif {[lsearch -exact $routed $name] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set swire [odb::dbSWire_create $owner ROUTED]
        lappend swires $swire
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
            if {[$shape isVia]} {
                set level [[[$shape getTechVia] getBottomLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            if {$clear ne "" && $level <= 2 && [$shape xMax] > [$clear xMin] - $margin \
                    && [$shape xMin] < [$clear xMax] + $margin && [$shape yMax] > [$clear yMin] - $margin \
                    && [$shape yMin] < [$clear yMax] + $margin} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    if {$owner ne $net} {
        $owner setSpecial
        continue
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held, $shapes shapes made special"

# Route the ECO's nets on met1 to met3
set_routing_layers -signal met1-met3
global_route -allow_congestion -guide_file $::env(ECO_OUT)/eco_route.guide
detailed_route -no_timing \
    -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -droute_end_iter 20
# Drop the held shapes again, since only the ECO's wiring is written
foreach swire $swires {
    odb::dbSWire_destroy $swire
}
write_def $::env(ECO_OUT)/eco_route.def
exit
