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
        } elseif {[regexp {^(u_t[a-z]+_sram[0-9]+)[./]} $name -> sram]} {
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
    verdict branches [expr {[dict size $branches] >= 11}] "[lsort [dict keys $branches]]"
    verdict insertion [expr {$insertion <= 6.0}] [format "largest insertion delay %.3f ns, limit 6.0" $insertion]
    verdict skew [expr {$skew <= 0.7}] [format "skew %.3f ns across lane flops, top flops and SRAM clock pins, limit 0.7" $skew]
}

puts "flat: $failures failed"
exit [expr {$failures > 0}]
