# Compact top die and core outline

source [file join [file dirname [info script]] compact_plan.tcl]

set lefs $::env(ADDITIONAL_LEFS)
set plan [compact_plan [top_lef_size $lefs $::env(TOP_TILE_MACRO)] [top_lef_size $lefs $::env(TOP_LANE_MACRO)]]

# Print die then core, for make
puts [lmap value [concat [dict get $plan die] [dict get $plan core]] { format %.3f $value }]
