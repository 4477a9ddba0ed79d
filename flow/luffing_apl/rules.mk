# Top level, make targets

TOP := luffing_apl
TOP_BUILD ?= build/$(TOP)
TOP_WORK := $(CURDIR)/$(TOP_BUILD)
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/base
TOP_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/base
TOP_LOGS := $(TOP_WORK)/logs/sky130hd/$(TOP)/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/eco
TOP_ECO_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/eco
TOP_STAMP := $(TOP_BUILD)/stamp
TOP_VIEWS := $(TOP_WORK)/views
TOP_LANE_VIEWS ?= $(CURDIR)/build/apl_lane/abstract
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))
TOP_SDC := constraints/$(TOP).flow.sdc constraints/$(TOP).func.sdc
TOP_SCRIPTS := $(addprefix flow/scripts/,top_plan.tcl top_outline.tcl top_macros.tcl top_pdn.tcl \
    top_power_sources.tcl top_pins.tcl top_padding.tcl scan_swap.tcl scan_stitch.tcl)
TOP_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_TILE_MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_TEMPLATE_MACRO := sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAMS := $(TOP_TILE_MACRO) $(TOP_TEMPLATE_MACRO)
TOP_SRAM_VIEWS := $(foreach sram,$(TOP_SRAMS),$(TOP_VIEWS)/$(sram)_TT_1p8V_25C.flow.lib $(TOP_VIEWS)/$(sram).lef)
TOP_LANE_LEF := $(TOP_VIEWS)/apl_lane.lef

# Views for the open tools, which read the layout as DEF
TOP_OPEN_VIEWS = TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	TOP_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF)"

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

.PHONY: top-views top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-gds top-eco clean-top
top-views: $(TOP_SRAM_VIEWS) $(TOP_LANE_LEF)
top-synth: $(TOP_STAMP)/synth
top-floorplan: $(TOP_STAMP)/floorplan
top-gpl: $(TOP_STAMP)/gpl
top-place: $(TOP_STAMP)/place $(TOP_BUILD)/placed.png
top-cts: $(TOP_STAMP)/cts
top-grt: $(TOP_STAMP)/grt
top-route: $(TOP_STAMP)/route
top-final: $(TOP_STAMP)/final
top-gds: $(TOP_STAMP)/gds
top-eco: $(TOP_STAMP)/eco

# Run-time SRAM views
# Replace the kit's 0.04 ns slew limit on address and mask pins, which no cell meets, by the view's own
# default of 0.5 ns on every input. Repair then holds the SRAM inputs to it, whereas the design limit is
# the cells' 1.5 ns.
$(TOP_VIEWS)/%_TT_1p8V_25C.flow.lib: $(TOP_SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@
	! grep -q 'max_transition *: *0\.04' $@
	test $$(grep -c '^ *max_transition : 0.5 ;' $@) -eq $$(grep -c '^ *direction *: *input' $@)

# Give every input an antenna gate area, which the kit's LEF leaves out, so that the router protects the nets.
$(TOP_VIEWS)/%.lef: $(TOP_SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	test $$(grep -c 'ANTENNAGATEAREA' $@) -eq $$(grep -c 'DIRECTION INPUT' $@)

# The lane's abstract comes from the lane flow
$(TOP_LANE_VIEWS)/apl_lane.lef: $(LANE_STAMP)/abstract
	test -f $@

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

# Global route with antenna repair. Detailed routing starts only from a global route without overflow
# that meets setup (top_grt_check.tcl).
$(TOP_STAMP)/grt: $(TOP_STAMP)/cts flow/scripts/top_grt_post.tcl flow/scripts/top_grt_check.tcl flow/scripts/top_report.tcl
	rm -f $(TOP_REPORTS)/congestion*.rpt
	$(TOP_ORFS) do-5_1_grt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl TOP_STAGE=5_1_grt TOP_STAGE_SDC=5_1_grt.sdc \
		TOP_STAGE_LEGAL=1 TOP_PARASITICS=global_routing
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_grt_check.tcl
	@touch $@

# Detailed route and filler cells
$(TOP_STAMP)/route: $(TOP_STAMP)/grt
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@test ! -s $(TOP_REPORTS)/5_route_drc.rpt || \
		{ echo "top-route: FAIL, $$(grep -c '^violation type' $(TOP_REPORTS)/5_route_drc.rpt) router violations left"; exit 1; }
	@! grep -q 'ANT-0002\] Found [1-9]' $(TOP_LOGS)/5_2_route.log || { echo "top-route: FAIL, antenna violations left"; exit 1; }
	@echo "top-route: no router or antenna violations"
	@touch $@

# Metal fill, the final database, parasitics at each corner, and the slack and clock with them. The first
# argument runs the flow in the variant at hand; a second leaves out the fill, for a filled database.
define top_final_stages
	$(1) $(if $(2),,do-6_1_fill do-6_1_fill.sdc) do-6_final.sdc do-6_report
	for corner in slow fast; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_extract.tcl TOP_CORNER=$$corner || exit 1; \
	done
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl TOP_STAGE=6_final TOP_STAGE_SDC=6_final.sdc \
		TOP_STAGE_LEGAL=1 TOP_PARASITICS=extracted
	for corner in slow fast; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock.tcl TOP_STAGE=6_final TOP_CORNER=$$corner \
			TOP_PARASITICS=extracted TOP_LANE_INSERTION_SLOW=$(TOP_LANE_INSERTION_SLOW) \
			TOP_LANE_INSERTION_FAST=$(TOP_LANE_INSERTION_FAST) || exit 1; \
	done
endef

# GDS merged with the lane's and the SRAMs', with the top's pins drawn on metal and the metal fill added,
# and a picture. The arguments are the flow, its results folder and, where not the top's, the picture, the SRAM
# masters, the lane master and the views for the open tools.
define top_gds_stage
	$(1) do-gds
	python3 flow/scripts/top_gds.py $(2)/6_1_merged.gds $(2)/6_final.gds $(2)/6_final.def \
		$(or $(4),$(TOP_TILE_MACRO) $(TOP_TEMPLATE_MACRO)) $(or $(5),apl_lane)
	QT_QPA_PLATFORM=offscreen $(or $(6),$(TOP_OPEN_VIEWS)) TOP_DEF=$(2)/6_final.def \
		TOP_IMAGE=$(CURDIR)/$(or $(3),$(TOP_BUILD)/final.png) TOP_IMAGE_NETS=1 $(OPENROAD_VIEW) flow/scripts/top_image.tcl
endef

$(TOP_STAMP)/final: $(TOP_STAMP)/route flow/scripts/top_extract.tcl flow/scripts/top_report.tcl flow/scripts/top_clock.tcl
	$(call top_final_stages,$(TOP_ORFS))
	@touch $@

$(TOP_STAMP)/gds: $(TOP_STAMP)/final flow/scripts/top_gds.py flow/scripts/top_image.tcl
	$(call top_gds_stage,$(TOP_ORFS),$(TOP_RESULTS))
	@touch $@

# ECO: a diode at each pin where the open tool's antenna check still finds a fault on the routed layout
# (the router's own check misses faults at the lane pins), placed and routed on the routed database. The
# final stages then run again as the flow variant eco, whose antenna check must come out clean.
$(TOP_STAMP)/eco: $(TOP_STAMP)/gds flow/scripts/top_eco.tcl flow/scripts/top_antenna_nets.tcl
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS)
	$(TOP_OPEN_VIEWS) TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(TOP_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(TOP_ECO_RESULTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl \
		TOP_ECO_ANTENNA_NETS=$(TOP_ECO_RESULTS)/antenna_nets.txt TOP_ECO_RESULTS=$(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	@test ! -s $(TOP_REPORTS)/eco_route_drc.rpt || { echo "top-eco: FAIL, router violations after the ECO"; exit 1; }
	$(call top_final_stages,$(TOP_ORFS) FLOW_VARIANT=eco)
	$(call top_gds_stage,$(TOP_ORFS) FLOW_VARIANT=eco,$(TOP_ECO_RESULTS))
	$(TOP_OPEN_VIEWS) TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(TOP_ECO_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(TOP_ECO_REPORTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	@test ! -s $(TOP_ECO_REPORTS)/antenna_nets.txt || \
		{ echo "top-eco: FAIL, $$(wc -l < $(TOP_ECO_REPORTS)/antenna_nets.txt) nets still break an antenna rule"; exit 1; }
	@echo "top-eco: no antenna faults left"
	@touch $@

$(TOP_BUILD)/placed.png: $(TOP_STAMP)/place flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_OPEN_VIEWS) TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE=$(CURDIR)/$@ \
		$(OPENROAD_VIEW) flow/scripts/top_image.tcl

clean-top:
	rm -rf $(TOP_BUILD)/stamp $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
