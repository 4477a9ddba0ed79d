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
    top_power_sources.tcl top_pins.tcl top_padding.tcl scan_swap.tcl scan_stitch.tcl)
TOP_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_VIEWS := $(foreach sram,$(TOP_SRAMS),$(TOP_VIEWS)/$(sram)_TT_1p8V_25C.flow.lib $(TOP_VIEWS)/$(sram).lef)
TOP_LANE_LEF := $(TOP_VIEWS)/apl_lane.lef

# ORFS, with the synthesized netlist taken as made
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) TOP_VIEWS=$(TOP_VIEWS) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Lane insertion delay at each corner, from the lane's last clock reports
TOP_LANE_CLOCK_STAGE ?= $(if $(wildcard build/apl_lane/reports/sky130hd/apl_lane/base/lane_clock_6_final_slow.rpt),6_final,4_cts)
top_lane_insertion = $(shell sed -n 's/.* mean \([0-9.]*\) .*/\1/p' \
    build/apl_lane/reports/sky130hd/apl_lane/base/lane_clock_$(TOP_LANE_CLOCK_STAGE)_$(1).rpt 2>/dev/null)
TOP_LANE_INSERTION_SLOW ?= $(call top_lane_insertion,slow)
TOP_LANE_INSERTION_FAST ?= $(call top_lane_insertion,fast)

.PHONY: top-views top-synth top-floorplan top-gpl top-place top-cts clean-top
top-views: $(TOP_SRAM_VIEWS) $(TOP_LANE_LEF)
top-synth: $(TOP_STAMP)/synth
top-floorplan: $(TOP_STAMP)/floorplan
top-gpl: $(TOP_STAMP)/gpl
top-place: $(TOP_STAMP)/place $(TOP_BUILD)/placed.png
top-cts: $(TOP_STAMP)/cts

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

# Drop the lane abstract's met5 obstruction. The lane routes met1 to met4, and the top's grid crosses it
# on met5.
$(TOP_VIEWS)/apl_lane.lef: $(TOP_LANE_VIEWS)/apl_lane.lef
	@mkdir -p $(@D)
	awk '/^ *OBS/ { obs = 1 } obs && /^ *END *$$/ { obs = 0; skip = 0 } obs && /LAYER/ { skip = ($$2 == "met5") } \
		!(obs && skip) { print }' $< > $@
	! awk '/^ *OBS/,/^ *END *$$/' $@ | grep -q 'LAYER met5'
	test $$(grep -c '^ *END' $@) -eq $$(grep -c '^ *END' $<)

# Synthesis, or a netlist given as TOP_NETLIST
$(TOP_STAMP)/synth: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk $(TOP_SRAM_VIEWS) $(TOP_LANE_LEF)
	@mkdir -p $(@D) $(TOP_RESULTS) $(TOP_REPORTS)
ifdef TOP_NETLIST
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP).flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
else
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(TOP_RESULTS) SYNTH_REPORTS=$(TOP_REPORTS) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(TOP_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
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

# Clock tree, lane clock pins early by the lane's insertion delay, then repair
$(TOP_STAMP)/cts: $(TOP_STAMP)/place flow/scripts/top_cts.tcl flow/scripts/top_cts_detach.tcl flow/scripts/top_padding.tcl \
    flow/scripts/top_clock.tcl
	@test -n "$(TOP_LANE_INSERTION_SLOW)" -a -n "$(TOP_LANE_INSERTION_FAST)" || \
		{ echo "top-cts: no lane insertion delay at stage $(TOP_LANE_CLOCK_STAGE) of the lane"; exit 1; }
	@echo "top-cts: lane insertion delay $(TOP_LANE_INSERTION_SLOW) ns slow, $(TOP_LANE_INSERTION_FAST) ns fast"
	$(TOP_ORFS) TOP_LANE_INSERTION=$(TOP_LANE_INSERTION_SLOW) do-4_1_cts do-4_cts
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl TOP_STAGE=4_cts TOP_STAGE_SDC=4_cts.sdc TOP_STAGE_LEGAL=1
	for corner in slow fast; do \
		$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock.tcl TOP_STAGE=4_cts TOP_CORNER=$$corner \
			TOP_LANE_INSERTION_SLOW=$(TOP_LANE_INSERTION_SLOW) TOP_LANE_INSERTION_FAST=$(TOP_LANE_INSERTION_FAST) || exit 1; \
	done
	@touch $@

$(TOP_BUILD)/placed.png: $(TOP_STAMP)/place flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	TOP_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
	TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE=$(CURDIR)/$@ \
	$(OPENROAD_VIEW) flow/scripts/top_image.tcl

clean-top:
	rm -rf $(TOP_BUILD)/stamp $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
