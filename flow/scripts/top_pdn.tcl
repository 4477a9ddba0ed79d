# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD)$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS)$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The met5 straps run out to the die's west and east edges, where the chip's ring feeds them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs, joined from met5 to their met4 rings
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Lanes, joined from met5 to their met4 straps
define_pdn_grid -name lane -macro -cells [list $::env(TOP_LANE_MACRO)] -halo 2.0 -grid_over_boundary
add_pdn_connect -grid lane -layers {met4 met5}
