# Correlator lane of the speed grade, layout settings

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_SCRIPTS = $(LANE_ROOT)/flow/scripts
SKY130_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane

# Design
export DESIGN_NAME = apl_lane_100
export DESIGN_NICKNAME = apl_lane_100
export PLATFORM = sky130hd
export NUM_CORES = 8

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Synthesis
export SDC_FILE = $(LANE_ROOT)/constraints/apl_lane_100.flow.sdc
export LANE_FLOW_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan (speed grade document, section Lane outline)
export DIE_AREA ?= 0 0 780.62 606.56
export CORE_AREA ?= 4.6 5.44 776.02 601.12
export FOOTPRINT_TCL = $(LANE_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(LANE_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = uniform
export PRE_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/lane_gpl.tcl
# Full adder padding in sites, and the score area (x1 y1 x2 y2 in um) with its
# density cap in percent, which global placement alone sees
export LANE_ADDER_PAD ?= 2
export LANE_SCORE_AREA ?= 308 185 483 339 80
export GLOBAL_PLACEMENT_ARGS ?= -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(LANE_SCRIPTS)/lane_gpl_post.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = clk:0 clk:1
export PRE_DETAIL_PLACE_TCL = $(LANE_SCRIPTS)/cell_padding.tcl
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(LANE_SCRIPTS)/cell_padding.tcl
export CTS_ARGS = -max_skew 0.1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_SCRIPTS)/lane_grt.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LANE_SCRIPTS)/lane_antenna.tcl
export LANE_GRT_MIN_SETUP_SLACK = -0.1

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
# Leave metal fill to the top. The flow's fill reaches met5, where the top's
# straps cross the lane and the abstract would block them, and the GDS merge
# drops the database's fill shapes.
export USE_FILL = 0
export LANE_RCX_slow = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export LANE_RCX_fast = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
export LANE_RCX_typical = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export LANE_LIB_slow = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LANE_LIB_fast = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export LANE_LIB_typical = $(SKY130_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Abstract
export LANE_ABSTRACT_SDC = $(LANE_ROOT)/constraints/apl_lane_100.abstract.sdc
export LANE_ANTENNA_GATE_AREA = 0.06
