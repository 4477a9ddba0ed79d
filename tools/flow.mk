# Tool set

SKY130_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SKY130_PLATFORM ?= $(FLOW_HOME)/platforms/sky130hd

# Synthesis
SYNTH = gatesyn tools/synth.tcl
SYNTH_LIB = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_TECH_LEF = $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef
SYNTH_CELL_LEF = $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SYNTH_THREADS = 8

# Scan flip-flops come from the layout's scan swap, and the probe and
# low-power cells have no use in the lane
SYNTH_DONT_USE = sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*

# Placement and routing, run by the ORFS stages
OPENROAD_EXE = /usr/local/bin/laypnr

# Pictures, which the router does not draw, and those with highlights, which need the GUI session
OPENROAD_VIEW = openroad -exit -no_splash
OPENROAD_GUI = openroad -gui -no_splash

# Hand-off constraints, timed as sign-off times the layout
HANDOFF_TIMER = openroad -no_splash -no_init -exit -threads 1

# Equivalence
EQCHECK = eqcheck

# Equivalence of the lane netlist with its RTL
LANE_EQUIVALENCE = tools/lane_eqcheck.sh
COMPACT_EQUIVALENCE = tools/compact_eqcheck.sh
