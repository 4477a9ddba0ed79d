# Project checks

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/sky130hd/lef
CHECK_LANE_DEF ?= $(LANE_RESULTS)/3_place.def
CHECK_BASE_LEFS = $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef

.PHONY: ci check-floorplan-lane check-floorplan-top check-floorplan-fault

# Landing checks
ci:
	bash scripts/ci.sh

# Floorplan and scan targets of the placed lane
check-floorplan-lane: lane-place
	CHECK_LEVEL=lane CHECK_DEF=$(CHECK_LANE_DEF) CHECK_LEFS="$(CHECK_BASE_LEFS)" \
	CHECK_CONFIG=flow/apl_lane/config.mk $(OPENROAD_VIEW) scripts/check_floorplan.tcl

# The same check on a lane whose pins were moved off the west edge must fail
check-floorplan-fault: lane-place
	bash scripts/check_floorplan_fault.sh $(CHECK_LANE_DEF) "$(CHECK_BASE_LEFS)" "$(OPENROAD_VIEW)"

# Floorplan and scan targets of the placed top
TOP_CHECK_LEFS = $(CHECK_BASE_LEFS) $(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF)
check-floorplan-top: top-place
	CHECK_LEVEL=top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	CHECK_CONFIG=flow/luffing_apl/config.mk $(OPENROAD_VIEW) scripts/check_floorplan.tcl

# Small pictures of the final layouts for the documents
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_BASE_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def \
	PICTURE_RESOLUTION=1.5 PICTURE_FILE=$(CURDIR)/doc/images/apl_lane.png $(OPENROAD_VIEW) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_CHECK_LEFS)" PICTURE_DEF=$(TOP_RESULTS)/6_final.def \
	PICTURE_RESOLUTION=4 PICTURE_FILE=$(CURDIR)/doc/images/luffing_apl.png $(OPENROAD_VIEW) scripts/picture.tcl
