# Lane constraints of the speed grade for the timing views

# Leave scan_en and scan_mode free, so that each view holds the arcs of both
# modes, and leave out the port drivers.
set lane_scan_free 1
set lane_port_drivers 0
source constraints/apl_lane_100.func.sdc
