# Lane timing view

set corner $::env(LANE_CORNER)

# Load the routed lane with one corner alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LANE_LIB_$corner)
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# Write the view with the tree's insertion delay in its arcs
set lane $::env(DESIGN_NAME)
set view $::env(LANE_VIEWS)/${lane}_$corner.lib
write_timing_model -library_name ${lane}_$corner -cell_name $lane $view
puts "lane_abstract: wrote $view from [file tail $::env(LANE_LIB_$corner)]"
