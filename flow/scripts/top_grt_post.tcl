# Top global route, second pass and antennas

# Route every net again from scratch
# Repair adds about 500 buffers after the first route, and the incremental routes that follow each
# repair left 30 to 120 gcell edges over capacity where the first route had none. The reserve on met1
# to met4 is 15%, as in the lane, since the platform's 20% left one or two edges over by a track in the
# fit unit's clock trees.
set_global_routing_layer_adjustment met1-met4 0.15
# Keep 10% on met2 to met4 (the lane keeps 5% on met3). With the port and state registers gated, single
# edges were left one track over among the gate trees at the lanes' peak pins and below the template
# SRAMs, and the top's detailed route has converged with room at every try.
set_global_routing_layer_adjustment met2-met4 0.10
set report $::env(REPORTS_DIR)/congestion_post_reroute.rpt
file delete $report
puts "top_grt_post: full global route after repair"
set iterations [expr {[info exists ::env(TOP_GRT_CONGESTION_ITERATIONS)] ? $::env(TOP_GRT_CONGESTION_ITERATIONS) : 30}]
global_route -congestion_iterations $iterations -congestion_report_file $report -verbose

# Repair antennas with a 30% margin on the ratios, because detailed routing takes some nets longer than
# their global route. The SRAM and lane inputs carry a gate area in the run-time LEFs, so nets into them
# count.
repair_antennas -iterations 5 -ratio_margin 30

# Repair slew again with the diodes on the nets, 20% inside the flow's limit, which is itself 20% inside
# sign-off's. Sign-off's extraction read single long nets up to 37% slower than such a repair's target.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
