# Compact derivative of the top, one template SRAM

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Views
# The template SRAM is the tiles' 2 KB macro.
export TOP_TEMPLATE_MACRO = $(TOP_TILE_MACRO)
export ADDITIONAL_LEFS = $(TOP_VIEWS)/$(TOP_TILE_MACRO).lef \
                         $(TOP_VIEWS)/apl_lane.lef
export ADDITIONAL_GDS = $(SRAM_GDS_DIR)/$(TOP_TILE_MACRO).gds \
                        $(TOP_LANE_VIEWS)/apl_lane.gds
SRAM_LIBS = $(TOP_VIEWS)/$(TOP_TILE_MACRO)_TT_1p8V_25C.flow.lib

# Floorplan margins in um, from west to east and south to north. The spine holds the logic and the wires
# to the lanes' west edges, and no macro.
export TOP_SPINE_WIDTH = 390
export TOP_TEMPLATE_CHANNEL = 60

# Floorplan
TOP_OUTLINE := $(shell ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" TOP_TILE_MACRO=$(TOP_TILE_MACRO) TOP_LANE_MACRO=$(TOP_LANE_MACRO) \
    TOP_DIE_MARGIN=$(TOP_DIE_MARGIN) TOP_INGEST_WIDTH=$(TOP_INGEST_WIDTH) TOP_WRITE_MARGIN=$(TOP_WRITE_MARGIN) \
    TOP_READ_CHANNEL=$(TOP_READ_CHANNEL) TOP_WRITE_CHANNEL=$(TOP_WRITE_CHANNEL) \
    TOP_TEMPLATE_CHANNEL=$(TOP_TEMPLATE_CHANNEL) TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) \
    TOP_LANE_CHANNEL=$(TOP_LANE_CHANNEL) TOP_EAST_MARGIN=$(TOP_EAST_MARGIN) \
    tclsh $(TOP_ROOT)/flow/scripts/compact_outline.tcl)
export MACRO_PLACEMENT_TCL = $(TOP_ROOT)/flow/scripts/compact_macros.tcl

# Placement
# At the top's 0.50 the fit unit packed into the spine beside lane 2 and global routing overflowed there on
# met2 and met4. 0.45 spreads it into the free rows south of it.
export PLACE_DENSITY = 0.45

# Clock tree
# The spine's tree leaves more hold ends at the fast corner than the top's. A margin of 0.10 ns in place of
# the top's 0.15 ns took 400 fewer hold buffers and the resizing that came with them, and hold still met.
export HOLD_SLACK_MARGIN = 0.10
