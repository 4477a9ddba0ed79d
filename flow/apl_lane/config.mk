# Correlator lane layout settings

LANE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_SCRIPTS = $(LANE_ROOT)/flow/scripts
SKY130_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = apl_lane
export DESIGN_NICKNAME = apl_lane
export PLATFORM = sky130hd
export NUM_CORES = 8

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Synthesis
export SDC_FILE = $(LANE_ROOT)/constraints/apl_lane.flow.sdc
export LANE_FLOW_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v

# Floorplan (doc/lane_budgets.rst)
export DIE_AREA ?= 0 0 760.38 590.24
export CORE_AREA ?= 4.6 5.44 755.78 584.8
export FOOTPRINT_TCL = $(LANE_SCRIPTS)/lane_pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(LANE_SCRIPTS)/lane_pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_SCRIPTS)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_SCRIPTS)/cell_padding.tcl
export TNS_END_PERCENT = 100

# Clock tree
export PRE_CTS_TCL = $(LANE_SCRIPTS)/cell_padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LANE_SCRIPTS)/cell_padding.tcl
