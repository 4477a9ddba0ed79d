# Route of the ECO's nets with every other wire held

# The held nets become special nets whose shapes are special wires, so that the router can neither move
# nor reroute them, and the ECO's nets are routed on met1 to met3 alone. A tapped net keeps its wire, which
# lies on met1 to met3, and the router adds the branch to its new pins. Only the ECO's wiring is taken from
# this session; the layout keeps its own copy of every held shape.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# Read the nets to route: new nets, and tapped nets, whose wire the router keeps and extends to the new pins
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
    if {$kind eq "branch"} {
        puts "eco route: branch of $name to [lrange $words 2 end], on its own wire"
    }
}
close $file
puts "eco route: [llength $routed] nets to route"

# Hold every other net as special wiring
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held 0
set shapes 0
set swires {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [lsearch -exact $routed $name] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set swire [odb::dbSWire_create $net ROUTED]
        lappend swires $swire
        odb::dbWireShapeItr_begin $iterator $wire
        while {[odb::dbWireShapeItr_next $iterator $shape]} {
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
