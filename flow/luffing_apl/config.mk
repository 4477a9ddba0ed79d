# Top level, luffing_apl

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = luffing_apl
export DESIGN_NICKNAME = luffing_apl
export PLATFORM = sky130hd

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(TOP_ROOT)/constraints/luffing_apl.flow.sdc

# Views
# The SRAM views are run-time copies (build/luffing_apl/views): the Liberty with a 0.5 ns slew limit on
# every input in place of the kit's 0.04 ns on address and mask pins, the LEF with an antenna gate area on
# every input. The lane LEF is a copy
# without the met5 obstruction of its abstract.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TOP_VIEWS ?= $(TOP_ROOT)/build/luffing_apl/views
TOP_LANE_VIEWS ?= $(TOP_ROOT)/build/apl_lane/abstract
export TOP_TILE_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
export TOP_TEMPLATE_MACRO = sky130_sram_1kbyte_1rw1r_32x256_8
export TOP_LANE_MACRO = apl_lane
SRAM_GDS_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds

export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(TOP_TILE_MACRO).lef \
                         $(TOP_VIEWS)/$(TOP_TEMPLATE_MACRO).lef \
                         $(TOP_VIEWS)/apl_lane.lef
export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/$(TOP_TILE_MACRO).gds \
                        $(SRAM_GDS_DIR)/$(TOP_TEMPLATE_MACRO).gds \
                        $(TOP_LANE_VIEWS)/apl_lane.gds
SRAM_LIBS = $(TOP_VIEWS)/$(TOP_TILE_MACRO)_TT_1p8V_25C.flow.lib \
            $(TOP_VIEWS)/$(TOP_TEMPLATE_MACRO)_TT_1p8V_25C.flow.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_LANE_VIEWS)/apl_lane_slow.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS) $(TOP_LANE_VIEWS)/apl_lane_slow.lib
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS) $(TOP_LANE_VIEWS)/apl_lane_fast.lib

export NUM_CORES = 4

# Floorplan margins in um, from west to east and south to north
export TOP_DIE_MARGIN = 10
export TOP_INGEST_WIDTH = 80
export TOP_WRITE_MARGIN = 40
export TOP_READ_CHANNEL = 60
export TOP_WRITE_CHANNEL = 50
export TOP_ADDRESS_CHANNEL = 60
export TOP_TEMPLATE_CHANNEL = 60
export TOP_LOGIC_STRIP = 240
export TOP_LANE_CHANNEL = 30
export TOP_EAST_MARGIN = 40
export TOP_STRIP_MOUTH = 120
export TOP_MACRO_HALO = 2
export TOP_RESULT_PIN_SPAN = 160
export MACRO_PLACE_HALO = 0 0

# Floorplan
TOP_OUTLINE := $(shell ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" TOP_TILE_MACRO=$(TOP_TILE_MACRO) \
    TOP_TEMPLATE_MACRO=$(TOP_TEMPLATE_MACRO) TOP_LANE_MACRO=$(TOP_LANE_MACRO) \
    TOP_DIE_MARGIN=$(TOP_DIE_MARGIN) TOP_INGEST_WIDTH=$(TOP_INGEST_WIDTH) TOP_WRITE_MARGIN=$(TOP_WRITE_MARGIN) \
    TOP_READ_CHANNEL=$(TOP_READ_CHANNEL) TOP_WRITE_CHANNEL=$(TOP_WRITE_CHANNEL) \
    TOP_ADDRESS_CHANNEL=$(TOP_ADDRESS_CHANNEL) TOP_TEMPLATE_CHANNEL=$(TOP_TEMPLATE_CHANNEL) \
    TOP_LOGIC_STRIP=$(TOP_LOGIC_STRIP) TOP_LANE_CHANNEL=$(TOP_LANE_CHANNEL) TOP_EAST_MARGIN=$(TOP_EAST_MARGIN) TOP_STRIP_MOUTH=$(TOP_STRIP_MOUTH) \
    tclsh $(TOP_ROOT)/flow/scripts/top_outline.tcl)
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scripts/top_macros.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(TOP_ROOT)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(TOP_ROOT)/flow/scripts/top_power_sources.tcl

# Placement
# The top's own flip-flops form chains 8 and 9 on clk and chain 10 on host_clk. Chains 0 to 7 run inside
# the lanes.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = clk:8 clk:9 host_clk:10
export PRE_IO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scripts/top_pins.tcl
# At 0.55 the anchor table and the peak collector's clock gates below the template SRAMs left four met3
# gcell edges one track over at global route; 0.50 spreads them.
export PLACE_DENSITY = 0.50
export PRE_DETAIL_PLACE_TCL = $(TOP_ROOT)/flow/scripts/top_padding.tcl

# Clock tree
# The lane clock pins are held out of the tree and hung back on early by the lane's own insertion delay at
# the slow corner (TOP_LANE_INSERTION, from the lane's clock report). Repair runs after that, with the
# port budgets counted from the finished tree.
export PRE_CTS_TCL = $(TOP_ROOT)/flow/scripts/top_cts_detach.tcl
export POST_CTS_TCL = $(TOP_ROOT)/flow/scripts/top_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.15
export TOP_CLOCK_MAX_INSERTION = 6.0
export TOP_CLOCK_MAX_SKEW = 0.7
# Longest stretch of a lane gate's tap wire between clock buffers, in um
export TOP_TAP_REPEATER_SPACING = 1000

# Global route
# After repair, every net is routed again and antennas are repaired, in place of the flow's own pass,
# which has no ratio margin.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/top_padding.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/flow/scripts/top_grt_post.tcl
export TOP_GRT_MIN_SETUP_SLACK = 0.0

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
export USE_FILL = 1
export TOP_RCX_SLOW = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export TOP_RCX_FAST = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
