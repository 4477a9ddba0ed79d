# Registers of the swath and result ports

# Inputs come from the environment: PORT_DEF (final layout) and PORT_LEFS (technology LEF first).
# Every register that a swath pin reaches, or that reaches it, must stand west of the SRAM column, and every
# register of a result pin east of the lane column, so that the outside delays of 5.6 and 5.0 ns leave the
# inside budget to short wires.
foreach lef $env(PORT_LEFS) {
    read_lef $lef
}
read_def $env(PORT_DEF)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Find the SRAM column's west edge and the lane column's east edge
set column_west 1e9
set lanes_east 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[string match sky130_sram* [$master getName]]} {
        set column_west [expr {min($column_west, [$box xMin] / $units)}]
    } else {
        set lanes_east [expr {max($lanes_east, [$box xMax] / $units)}]
    }
}
if {$column_west == 1e9 || $lanes_east == 0.0} {
    puts "ports: FAIL  no SRAM or lane macro in the layout"
    exit 1
}
puts [format "ports: SRAM column from x %.1f um, lane column to x %.1f um" $column_west $lanes_east]

# Registers reached from a port through combinational cells, found on the netlist: a flip-flop, latch or
# clock gate stops the walk, any other cell passes it on
proc sequential {inst} {
    return [regexp {__(s?e?df|dl|sdl|edf)} [[$inst getMaster] getName]]
}
proc walk {bterm} {
    set registers {}
    set seen [dict create]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set io [$iterm getIoType]
            if {($input && $io ne "INPUT") || (!$input && $io ne "OUTPUT")} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [sequential $inst]} {
                lappend registers $inst
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next getSigType] ni {SIGNAL CLOCK}} continue
                if {($input && [$next getIoType] eq "OUTPUT") || (!$input && [$next getIoType] eq "INPUT")} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# Check the registers behind each port of a group against one side of the die
set failures 0
set ports 0
foreach {pattern side limit} [list swath_* west $column_west result_* east $lanes_east] {
    set worst ""
    set worst_distance -1e9
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        incr ports
        set registers 0
        foreach inst [walk $bterm] {
            incr registers
            set pin [$inst getName]
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set outside [expr {$side eq "west" ? $x - $limit : $limit - $x}]
            if {$outside > 0} {
                incr failures
                puts [format "ports: FAIL  %s: register %s at x %.1f um, %.1f um %s of the %s strip" $name \
                    $pin $x $outside [expr {$side eq "west" ? "east" : "west"}] $side]
            }
            if {$outside > $worst_distance} {
                set worst_distance $outside
                set worst "$name to $pin"
            }
        }
        if {$registers == 0} {
            incr failures
            puts "ports: FAIL  $name reaches no register"
        }
    }
    if {$worst_distance > 0} {
        puts [format "ports: %s, farthest register %.1f um outside the %s strip (%s)" $pattern $worst_distance $side $worst]
    } else {
        puts [format "ports: %s, every register in the %s strip, the innermost %.1f um from its edge (%s)" $pattern $side \
            [expr {-$worst_distance}] $worst]
    }
}
if {$ports == 0} {
    puts "ports: FAIL  no swath or result port found"
    exit 1
}
if {$failures > 0} {
    puts "ports: FAIL  $failures registers of $ports ports outside their strips"
    exit 1
}
puts "ports: pass  every register of the $ports swath and result ports stands in its edge strip"
