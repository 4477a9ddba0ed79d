# Lane parasitic extraction

set corner $::env(LANE_CORNER)

# Load the final layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract with the corner's rules
puts "lane_extract: $corner from [file tail $::env(LANE_RCX_$corner)]"
extract_parasitics -ext_model_file $::env(LANE_RCX_$corner)
write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
