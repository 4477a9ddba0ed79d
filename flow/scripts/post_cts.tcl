# Repair after the clock tree

# Read the constraints again with the tree in place, so that the port budgets
# count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
