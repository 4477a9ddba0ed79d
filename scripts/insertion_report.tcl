# Clock insertion delay per branch

set mode $env(INSERTION_MODE)
set corner $env(INSERTION_CORNER)
set case "$mode $corner"
puts "insertion: $case from $env(INSERTION_TOP_NETLIST)"

# Stop on any read or link error, since a case that can't be read must not pass
proc fail {message} {
    global case
    puts "insertion: FAIL  $case  $message"
    exit 1
}

# Read both netlists and link the top over the lanes
foreach file [concat $env(INSERTION_LIBS) $env(INSERTION_LANE_NETLIST) $env(INSERTION_TOP_NETLIST) \
        $env(INSERTION_TOP_SPEF) $env(INSERTION_LANE_SPEF) $env(INSERTION_SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
if {[catch {
    foreach lib $env(INSERTION_LIBS) {
        read_liberty $lib
    }
    read_verilog $env(INSERTION_LANE_NETLIST)
    read_verilog $env(INSERTION_TOP_NETLIST)
    link_design luffing_apl
} message]} {
    fail "link: $message"
}

# Read the parasitics of the top and of each lane copy
set lanes [lsort [lmap cell [get_cells u_lane*] {
    set name [get_full_name $cell]
    if {![regexp {^u_lane[0-9]+$} $name]} continue
    set name
}]]
if {[llength $lanes] != 4} {
    fail "found [llength $lanes] lanes, expected 4"
}
if {[catch {
    read_spef $env(INSERTION_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $env(INSERTION_LANE_SPEF)
    }
} message]} {
    fail "parasitics: $message"
}

# Read the constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
if {[catch {source $env(INSERTION_SDC)} message]} {
    fail "constraints: $message"
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "insertion: clocks $clocks"
foreach clock {clk host_clk} {
    if {$clock ni $clocks} {
        fail "no clock $clock in $env(INSERTION_SDC)"
    }
}
set_propagated_clock [all_clocks]

# Check that every loaded net of the clock network has parasitics
# A SPEF of another layout reads with warnings only. Unloaded outputs and tie nets carry none and are
# not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "unparsed annotation report: [string range [string trim $text] 0 200]"
}
set bare {}
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin] || ![sta::is_clock $pin]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
        lappend bare $name
    }
}
puts "insertion: $unannotated drivers without parasitics, [llength $bare] of them in the clock network"
if {[llength $bare]} {
    fail "clock nets without parasitics, driven by [lrange $bare 0 4]"
}

# Sort each clock pin into its branch
proc branch_of {name} {
    if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
        return $lane
    }
    if {[regexp {^(u_t[a-z]+_sram[0-9]*)[./]u_macro/(clk[01])$} $name -> sram pin]} {
        return "$sram/$pin"
    }
    return top
}

# The compact top has one template SRAM (INSERTION_SRAMS)
set expected [dict create clk {top u_lane0 u_lane1 u_lane2 u_lane3} host_clk {top}]
set srams {u_tile_sram0 u_tile_sram1 u_tile_sram2 u_tile_sram3 u_tmpl_sram0 u_tmpl_sram1}
if {[info exists env(INSERTION_SRAMS)]} {
    set srams $env(INSERTION_SRAMS)
}
foreach sram $srams {
    dict lappend expected clk $sram/clk0 $sram/clk1
}

# Give the count, least, mean, most and spread of a list of delays
proc spread {values} {
    set values [lsort -real $values]
    set least [lindex $values 0]
    set most [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [format %.3f $least] [format %.3f $mean] [format %.3f $most] [format %.3f [expr {$most - $least}]]
}

# Take the latest arrival of the rising edge at each pin, as the flat check does
set row "%-6s %-13s %-9s %-18s %6s %7s %7s %7s %7s"
set table [open $env(INSERTION_TABLE) w]
set failures 0
dict for {clock branches} $expected {
    set found [dict create]
    foreach branch $branches {
        dict set found $branch {}
    }
    set unreached 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            incr unreached
            continue
        }
        dict lappend found [branch_of [get_full_name $pin]] $arrival
    }

    set everything {}
    dict for {branch values} $found {
        if {![llength $values]} {
            puts $table [format $row $mode $corner $clock $branch 0 - - - -]
            puts "insertion: FAIL  $case  $clock branch $branch has no sinks"
            incr failures
            continue
        }
        puts $table [format $row $mode $corner $clock $branch {*}[spread $values]]
        lappend everything {*}$values
    }

    # Add the spread over every sink of the clock
    if {[llength $everything]} {
        set figures [spread $everything]
        puts $table [format $row $mode $corner $clock "all sinks" {*}$figures]
        puts [format "insertion: %s  %s %d sinks, %s to %s ns, skew %s ns, %d unreached" $case $clock \
            {*}[lrange $figures 0 1] [lindex $figures 3] [lindex $figures 4] $unreached]
    }
    if {$unreached > 0} {
        puts "insertion: FAIL  $case  $unreached $clock pins without an arrival"
        incr failures
    }
}
close $table

puts "insertion: $case $failures failed"
exit [expr {$failures > 0}]
