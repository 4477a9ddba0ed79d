# Flat timing across both levels

# The environment names the sign-off outputs of both levels (FLAT_TOP, FLAT_LANE),
# the corner and mode, the libraries and LEFs, the SDC and the report file.
set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set failures 0

proc verdict {name ok detail} {
    global failures corner mode
    if {$ok} {
        puts "flat: pass  $name/$mode/$corner  $detail"
    } else {
        incr failures
        puts "flat: FAIL  $name/$mode/$corner  $detail"
    }
}

# Read both netlists and link the top over the lanes
foreach lef [expr {[info exists env(FLAT_LEFS)] ? $env(FLAT_LEFS) : {}}] {
    read_lef $lef
}
foreach lib $env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $env(FLAT_LANE)/layout/final.v
read_verilog $env(FLAT_TOP)/layout/final.v
link_design luffing_apl

# Read the parasitics of the top and of each lane copy
read_spef $env(FLAT_TOP)/parasitics/$corner.spef
set lanes {}
foreach cell [get_cells u_lane*] {
    if {[regexp {^u_lane[0-9]+$} [get_full_name $cell]]} {
        lappend lanes [get_full_name $cell]
    }
}
set lanes [lsort $lanes]
foreach lane $lanes {
    read_spef -path $lane $env(FLAT_LANE)/parasitics/$corner.spef
}
puts "flat: linked the top with [llength $lanes] lanes at $corner"

# Read the constraints as sign-off does
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Setup and hold
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict setup [expr {$setup >= 0.0}] [format "worst setup slack %.3f ns" $setup]
verdict hold [expr {$hold >= 0.0}] [format "worst hold slack %.3f ns" $hold]
report_checks -path_delay max -group_path_count 3 -format end > $env(FLAT_REPORT).setup
report_checks -path_delay min -group_path_count 3 -format end > $env(FLAT_REPORT).hold

# Slew at the register clock pins of one leaf, against those of every other leaf
if {[info exists env(FLAT_CLOCK_LEAF)] && $env(FLAT_CLOCK_LEAF) eq ""} {
    verdict clock_leaf 0 "no clock leaf named, as from a missing ECO record"
} elseif {[info exists env(FLAT_CLOCK_LEAF)]} {
    set leaf_worst -1.0
    set tree_worst -1.0
    set tree_worst_leaf none
    foreach pin [all_registers -clock_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[get_full_name $net] eq $env(FLAT_CLOCK_LEAF)} {
            set leaf_worst [expr {max($leaf_worst, $slew)}]
        } elseif {$slew > $tree_worst} {
            set tree_worst $slew
            set tree_worst_leaf [get_full_name $net]
        }
    }
    verdict clock_leaf [expr {$leaf_worst >= 0.0 && $leaf_worst <= $tree_worst}] \
        [format "clock pins of %s at %.3f ns at most, %.3f ns on the other leaves (worst %s)" \
            $env(FLAT_CLOCK_LEAF) $leaf_worst $tree_worst $tree_worst_leaf]
}

# SRAM input slew
# The design limit is the cells' 1.5 ns, and sign-off holds the SRAM address and mask pins to it. The
# SRAM view's own default of 0.5 ns holds here, on every data and control input.
set sram_limit [expr {[info exists env(FLAT_SRAM_SLEW_LIMIT)] ? $env(FLAT_SRAM_SLEW_LIMIT) : 0.5}]
set sram_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"]
set sram_worst 0.0
set sram_count 0
foreach pin $sram_pins {
    if {[string match */clk* [get_full_name $pin]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $sram_worst} {
        set sram_worst $slew
        set sram_worst_pin [get_full_name $pin]
    }
    incr sram_count
}
if {$sram_count == 0} {
    verdict sram_slew 0 "no SRAM input pin found"
} else {
    verdict sram_slew [expr {$sram_worst <= $sram_limit}] \
        [format "largest slew %.3f ns at %s over %d SRAM inputs, limit %.2f" $sram_worst $sram_worst_pin $sram_count $sram_limit]
}

# Insertion delay per branch of the main clock, functional mode only
if {$mode eq "func"} {
    set branches [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        if {[regexp {^(u_lane[0-9]+)/} $name -> lane]} {
            set branch $lane
        } elseif {[regexp {^(u_t[a-z]+_sram[0-9]*)[./]} $name -> sram]} {
            set branch $sram
        } else {
            set branch top
        }
        dict lappend branches $branch $arrival
    }
    set everything {}
    set table [open $env(FLAT_REPORT).branches w]
    puts $table [format "%-16s %8s %8s %8s %8s" branch pins min mean max]
    dict for {branch values} $branches {
        set values [lsort -real $values]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts $table [format "%-16s %8d %8.3f %8.3f %8.3f" $branch [llength $values] [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
        lappend everything {*}$values
    }
    close $table
    set everything [lsort -real $everything]
    set insertion [lindex $everything end]
    set skew [expr {$insertion - [lindex $everything 0]}]
    puts "flat: [dict size $branches] branches, [llength $everything] clock pins on clk"
    set expected [expr {[info exists env(FLAT_BRANCHES)] ? $env(FLAT_BRANCHES) : 11}]
    verdict branches [expr {[dict size $branches] >= $expected}] "[lsort [dict keys $branches]], at least $expected"
    verdict insertion [expr {$insertion <= 6.0}] [format "largest insertion delay %.3f ns, limit 6.0" $insertion]
    verdict skew [expr {$skew <= 0.7}] [format "skew %.3f ns across lane flops, top flops and SRAM clock pins, limit 0.7" $skew]
}

puts "flat: $failures failed"
exit [expr {$failures > 0}]
