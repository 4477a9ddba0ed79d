# Lane antenna repair

# Repair with a 30% margin on the ratios, because detailed routing takes some
# nets longer than their global route.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
