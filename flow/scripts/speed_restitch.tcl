# Scan chains ordered again on the final global placement

# The first stitch follows the placement without pins, and the placement with pins moves flip-flops across
# the lane column, so the chains are stitched again on that placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set ::env(SCAN_STITCH_PLACED) 1
source [file join [file dirname [info script]] scan_stitch.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
