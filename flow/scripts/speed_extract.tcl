# Parasitics of a routed top database at one corner

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(TOP_EXTRACT_DB)
set rules $::env(TOP_RCX_[string toupper $::env(TOP_EXTRACT_CORNER)])
extract_parasitics -ext_model_file $rules
write_spef $::env(TOP_EXTRACT_SPEF)
puts "speed_extract: wrote $::env(TOP_EXTRACT_SPEF) from [file tail $rules]"
