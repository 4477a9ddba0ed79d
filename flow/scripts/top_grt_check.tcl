# Top global route check

# Count the overflow of the last route after repair, from the last column of the last Total row of a
# congestion table. The congestion report files can still hold an earlier route's markers.
set file [open $::env(LOG_DIR)/5_1_grt.log]
set log [read $file]
close $file
set start [string last "top_grt_post: full global route" $log]
if {$start < 0} {
    puts "top_grt_check: FAIL, 5_1_grt.log shows no full global route after repair"
    exit 1
}
set log [string range $log $start end]
set lengths [regexp -all -inline {Total wirelength: (\d+)} $log]
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log]
if {$lengths eq {} || $totals eq {}} {
    puts "top_grt_check: FAIL, the full global route after repair did not finish"
    exit 1
}
set wirelength [lindex $lengths end]
set edges [lindex $totals end]

# Tell the routing reserve from the tracks. The router says of each route whether the gcell edges over the
# adjusted capacity all still have free tracks, which detailed routing can use, or some have more wires
# than free tracks. Only the last route's word counts.
set free [string last "all have free tracks" $log]
set short [string last "have more wires than free tracks" $log]
set reserve_only [expr {$edges > 0 && $free > $short}]

# Read the setup slack at the end of the step
set file [open $::env(LOG_DIR)/5_1_grt.json]
set metrics [read $file]
close $file
if {![regexp {"globalroute__timing__setup__ws"\s*:\s*([-0-9.eE+]+)} $metrics -> setup]} {
    puts "top_grt_check: FAIL, 5_1_grt.json holds no setup slack"
    exit 1
}

# Antenna violations left after repair, from the last check in the log
set antennas 0
foreach {line count} [regexp -all -inline {ANT-0002\] Found (\d+) net violations} $log] {
    set antennas $count
}

set floor $::env(TOP_GRT_MIN_SETUP_SLACK)
puts [format "top_grt_check: %d tracks over the adjusted capacity%s, %d um of wire, %d antenna nets, setup WNS %.3f ns (floor %.3f ns)" \
    $edges [expr {$reserve_only ? " (all with free tracks)" : ""}] $wirelength $antennas $setup $floor]
if {($edges > 0 && !$reserve_only) || $setup < $floor} {
    puts "top_grt_check: FAIL, detailed routing would not converge or not meet timing"
    exit 1
}
puts "top_grt_check: PASS"
