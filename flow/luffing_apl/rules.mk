# Top level, make targets

TOP := luffing_apl
TOP_BUILD ?= build/$(TOP)
TOP_WORK := $(CURDIR)/$(TOP_BUILD)
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/base
TOP_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/base
TOP_STAMP := $(TOP_BUILD)/stamp
TOP_VIEWS := $(TOP_WORK)/views
TOP_LANE_VIEWS ?= $(CURDIR)/build/apl_lane/abstract
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/$(TOP).flow.sdc constraints/$(TOP).func.sdc
TOP_SCRIPTS := $(addprefix flow/scripts/,top_plan.tcl top_outline.tcl top_macros.tcl top_pdn.tcl \
    top_power_sources.tcl top_pins.tcl scan_swap.tcl)
TOP_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_VIEWS := $(foreach sram,$(TOP_SRAMS),$(TOP_VIEWS)/$(sram)_TT_1p8V_25C.flow.lib $(TOP_VIEWS)/$(sram).lef)

# ORFS, with the synthesized netlist taken as made
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) TOP_VIEWS=$(TOP_VIEWS) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-views top-synth top-floorplan top-gpl top-place clean-top
top-views: $(TOP_SRAM_VIEWS)
top-synth: $(TOP_STAMP)/synth
top-floorplan: $(TOP_STAMP)/floorplan
top-gpl: $(TOP_STAMP)/gpl
top-place: $(TOP_STAMP)/place $(TOP_BUILD)/placed.png

# Run-time SRAM views
# Drop the kit's 0.04 ns slew limit on address and mask pins, which no cell meets; the SDC sets its own.
$(TOP_VIEWS)/%_TT_1p8V_25C.flow.lib: $(TOP_SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@
	! grep -q 'max_transition *: *0\.04' $@

# Give every input an antenna gate area, which the kit's LEF leaves out, so that the router protects the nets.
$(TOP_VIEWS)/%.lef: $(TOP_SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# Synthesis, or a netlist given as TOP_NETLIST
$(TOP_STAMP)/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk $(TOP_SRAM_VIEWS)
	@mkdir -p $(@D) $(TOP_RESULTS) $(TOP_REPORTS)
ifdef TOP_NETLIST
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP).flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
else
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(TOP_RESULTS) SYNTH_REPORTS=$(TOP_REPORTS) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(TOP_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane.lef" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(TOP_BUILD)/synth.log; test $${PIPESTATUS[0]} -eq 0
endif
	$(TOP_ORFS) do-1_synth
	@touch $@

# Floorplan: outline, macros, scan swap, taps, grid and feed points
$(TOP_STAMP)/floorplan: $(TOP_STAMP)/synth $(TOP_CONFIG) $(TOP_SCRIPTS)
	$(TOP_ORFS) do-floorplan
	@touch $@

# Global placement, then pins
$(TOP_STAMP)/gpl: $(TOP_STAMP)/floorplan
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl TOP_STAGE=3_3_place_gp TOP_STAGE_SDC=2_floorplan.sdc TOP_STAGE_LEGAL=0
	@touch $@

# Repair and detailed placement
$(TOP_STAMP)/place: $(TOP_STAMP)/gpl
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl TOP_STAGE=3_place TOP_STAGE_SDC=3_place.sdc TOP_STAGE_LEGAL=1
	@touch $@

$(TOP_BUILD)/placed.png: $(TOP_STAMP)/place flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	TOP_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane.lef" \
	TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE=$(CURDIR)/$@ \
	$(OPENROAD_VIEW) -gui flow/scripts/top_image.tcl

clean-top:
	rm -rf $(TOP_BUILD)/stamp $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
