# Database of an ECO's wired DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Write it as the filled stage, since the base's fill is kept
write_db $::env(RESULTS_DIR)/6_1_fill.odb
