# Lane constraints of the speed grade for placement and routing

# Leave scan_en and scan_mode free, so that repair buffers the scan enable and
# fixes hold on the shift paths at the functional clock.
set lane_scan_free 1
source constraints/apl_lane_100.func.sdc
