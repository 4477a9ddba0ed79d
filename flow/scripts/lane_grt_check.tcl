# Global route gate

# Count the overflowing edges of the last global route
# The router writes no congestion report when nothing overflows, so the step's
# log must show a finished global route before a missing report counts as zero.
set reports $::env(REPORTS_DIR)
set file [open $::env(LOG_DIR)/5_1_grt.log]
set log [read $file]
close $file
if {![regexp {GRT-0018\] Total wirelength} $log]} {
    puts "lane_grt_check: FAIL, no finished global route in 5_1_grt.log"
    exit 1
}
set overflow 0
set last "no congestion report"
foreach name {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt congestion_post_recover_power.rpt} {
    if {[file exists $reports/$name]} { set last $reports/$name }
}
if {[file exists $last]} {
    set file [open $last]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}

# Read the setup slack at the end of the step
set file [open $::env(LOG_DIR)/5_1_grt.json]
set metrics [read $file]
close $file
if {![regexp {"globalroute__timing__setup__ws"\s*:\s*([-0-9.eE+]+)} $metrics -> setup]} {
    puts "lane_grt_check: FAIL, no setup slack in 5_1_grt.json"
    exit 1
}
set floor $::env(LANE_GRT_MIN_SETUP_SLACK)

puts [format "lane_grt_check: %d overflowing edges in %s, setup WNS %.3f ns (floor %.3f ns)" \
    $overflow [file tail $last] $setup $floor]
if {$overflow > 0 || $setup < $floor} {
    puts "lane_grt_check: FAIL, detailed routing would not converge or not meet timing"
    exit 1
}
puts "lane_grt_check: PASS"
