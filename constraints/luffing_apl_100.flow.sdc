# Top level of the speed grade, constraints for placement and routing

set top_scan_free 1
source constraints/luffing_apl_100.func.sdc

# Slew limit
# Repair works 20% inside sign-off's 1.5 ns, because extraction read single long nets along the lanes up to
# 1.645 ns after a repair to 1.2 ns at global route.
set_max_transition 1.2 [current_design]
