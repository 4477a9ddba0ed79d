# Top parasitic extraction

set corner $::env(TOP_CORNER)

# Load the final layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract with the corner's rules
set rules $::env(TOP_RCX_[string toupper $corner])
puts "top_extract: $corner from [file tail $rules]"
extract_parasitics -ext_model_file $rules
write_spef $::env(RESULTS_DIR)/6_final_$corner.spef
