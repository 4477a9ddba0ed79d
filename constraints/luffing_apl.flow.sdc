# Top level, constraints for placement and routing

set top_scan_free 1
source constraints/luffing_apl.func.sdc
