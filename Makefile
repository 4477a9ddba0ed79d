# luffing-apl build

SHELL := /bin/bash

include tools/flow.mk

LANE := apl_lane
LANE_BUILD ?= build/$(LANE)
LANE_RTL ?= rtl/apl_lane.sv $(sort $(wildcard rtl/apl_lane_*.sv)) rtl/apl_clock_gate.sv rtl/apl_sync.sv rtl/apl_reset_sync.sv
LANE_CONFIG := flow/$(LANE)/config.mk
LANE_WORK := $(CURDIR)/$(LANE_BUILD)
LANE_RESULTS := $(LANE_WORK)/results/sky130hd/$(LANE)/base
LANE_REPORTS := $(LANE_WORK)/reports/sky130hd/$(LANE)/base
LANE_STAMP := $(LANE_BUILD)/stamp
SCRIPTS := flow/scripts
LANE_SDC := constraints/$(LANE).flow.sdc constraints/$(LANE).func.sdc

# ORFS, with the synthesized netlist taken as made
LANE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	-o $(LANE_RESULTS)/1_2_yosys.v -o $(LANE_RESULTS)/1_2_yosys.sdc

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-early clean-lane
lane-synth: $(LANE_STAMP)/synth
lane-floorplan: $(LANE_STAMP)/floorplan
lane-gpl: $(LANE_STAMP)/gpl
lane-place: $(LANE_STAMP)/place $(LANE_BUILD)/placed.png

# Synthesis
$(LANE_STAMP)/synth: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl tools/flow.mk
	@mkdir -p $(@D)
	SYNTH_TOP=$(LANE) SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=constraints/$(LANE).flow.sdc \
	SYNTH_RESULTS=$(LANE_RESULTS) SYNTH_REPORTS=$(LANE_REPORTS) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(LANE_BUILD)/synth.log; test $${PIPESTATUS[0]} -eq 0
	$(LANE_ORFS) do-1_synth
	@touch $@

# Floorplan: outline, pins, scan swap, taps and grid
$(LANE_STAMP)/floorplan: $(LANE_STAMP)/synth $(LANE_CONFIG) $(SCRIPTS)/lane_pins.tcl $(SCRIPTS)/scan_swap.tcl $(SCRIPTS)/lane_pdn.tcl
	$(LANE_ORFS) do-floorplan
	@touch $@

# Global placement, with the scan chains stitched after a first placement
$(LANE_STAMP)/gpl: $(LANE_STAMP)/floorplan $(SCRIPTS)/scan_stitch.tcl
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(LANE_ORFS) run RUN_SCRIPT=$(SCRIPTS)/lane_report.tcl LANE_STAGE=3_3_place_gp LANE_STAGE_SDC=2_floorplan.sdc
	@touch $@

# Repair and detailed placement
$(LANE_STAMP)/place: $(LANE_STAMP)/gpl $(SCRIPTS)/cell_padding.tcl
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(LANE_ORFS) run RUN_SCRIPT=$(SCRIPTS)/lane_report.tcl LANE_STAGE=3_place LANE_STAGE_SDC=3_place.sdc
	@touch $@

$(LANE_BUILD)/placed.png: $(LANE_STAMP)/place $(SCRIPTS)/lane_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_IMAGE=$@ \
	$(OPENROAD_VIEW) $(SCRIPTS)/lane_image.tcl

# Early sign-off of the constraints and taps on the placed lane
lane-early: $(LANE_STAMP)/place
	signoff run signoff/$(LANE).toml --early $(LANE_BUILD)/results/sky130hd/$(LANE)/base/3_place.def

clean-lane:
	rm -rf $(LANE_BUILD)
