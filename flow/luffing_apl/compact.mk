# Compact derivative of the top, make targets

COMPACT := compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_SRC := $(COMPACT_BUILD)/src
COMPACT_PATCHES := $(ECO1_PATCHES) compact/rtl.patch compact/offsets.patch compact/model.patch compact/bench.patch

# Patched copy of the frozen design, ECO 1's patches first, remade when a patch or a frozen file changes in
# content
COMPACT_SUM_src := $(firstword $(shell cat $(COMPACT_PATCHES) $(ECO1_FROZEN) | sha1sum))

.PHONY: compact-src
compact-src: $(COMPACT_SRC)/stamp

$(COMPACT_SRC)/stamp: $(if $(filter $(COMPACT_SUM_src),$(file < $(COMPACT_SRC)/stamp)),,FORCE)
	rm -rf $(COMPACT_SRC) && mkdir -p $(COMPACT_SRC)
	cp --parents $(ECO1_FROZEN) $(COMPACT_SRC)/
	for patch in $(COMPACT_PATCHES); do \
		echo "compact-src: applying $$patch"; \
		patch -p1 -d $(COMPACT_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(COMPACT_SUM_src) > $@

# Synthesis of the patched RTL, remade when the RTL or its patches change in content, not for a change of
# the model or the bench
COMPACT_SYNTH := $(COMPACT_BUILD)/synth
COMPACT_RTL = $(sort $(wildcard $(COMPACT_SRC)/rtl/*.sv))
COMPACT_SRAM_VIEWS := $(TOP_VIEWS)/$(TOP_TILE_MACRO)_TT_1p8V_25C.flow.lib $(TOP_VIEWS)/$(TOP_TILE_MACRO).lef
COMPACT_SUM_synth := $(firstword $(shell cat eco/rtl.patch compact/rtl.patch compact/offsets.patch $(sort $(wildcard rtl/*.sv)) $(TOP_SDC) \
	tools/synth.tcl tools/flow.mk | sha1sum))

.PHONY: compact-synth
compact-synth: $(COMPACT_SYNTH)/stamp

$(COMPACT_SYNTH)/stamp: $(COMPACT_SRAM_VIEWS) $(TOP_LANE_LEF) \
    $(if $(filter $(COMPACT_SUM_synth),$(file < $(COMPACT_SYNTH)/stamp)),,FORCE) | $(COMPACT_SRC)/stamp
	@mkdir -p $(COMPACT_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(COMPACT_RTL)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(COMPACT_SYNTH) SYNTH_REPORTS=$(COMPACT_SYNTH) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(COMPACT_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0
	echo $(COMPACT_SUM_synth) > $@

# Layout, as the flow variant compact of the top's work folder
COMPACT_CONFIG := flow/$(TOP)/compact_config.mk
COMPACT_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/$(COMPACT)
COMPACT_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/$(COMPACT)
COMPACT_LOGS := $(TOP_WORK)/logs/sky130hd/$(TOP)/$(COMPACT)
COMPACT_ECO_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/compact_eco
COMPACT_ECO_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/compact_eco
COMPACT_STAMP := $(COMPACT_BUILD)/stamp
COMPACT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(COMPACT) \
	OPENROAD_EXE=$(OPENROAD_EXE) TOP_VIEWS=$(TOP_VIEWS) TOP_LANE_VIEWS=$(TOP_LANE_VIEWS) \
	-o $(COMPACT_RESULTS)/1_2_yosys.v -o $(COMPACT_RESULTS)/1_2_yosys.sdc
COMPACT_RUN = $(COMPACT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts

# Content stamps
# Each stage's stamp holds the sha1 of its own inputs and of the stamp of the stage before it, so a stage
# reruns when the content of an input changes, never for a file's date alone.
compact_sum = $(firstword $(shell cat $(1) /dev/null 2>/dev/null | sha1sum))
compact_stale = $(if $(filter $(call compact_sum,$(COMPACT_IN_$(1))),$(file < $(COMPACT_STAMP)/$(1))),,FORCE)
compact_stamp = @mkdir -p $(COMPACT_STAMP) && echo $(call compact_sum,$(COMPACT_IN_$(1))) > $(COMPACT_STAMP)/$(1)

COMPACT_IN_synth := $(COMPACT_SYNTH)/stamp
COMPACT_IN_floorplan := $(COMPACT_STAMP)/synth $(COMPACT_CONFIG) $(TOP_CONFIG) $(addprefix flow/scripts/,top_plan.tcl \
	compact_plan.tcl compact_outline.tcl compact_macros.tcl top_pdn.tcl top_power_sources.tcl scan_swap.tcl)
COMPACT_IN_gpl := $(COMPACT_STAMP)/floorplan $(addprefix flow/scripts/,top_pins.tcl scan_stitch.tcl compact_spares.tcl top_report.tcl)
COMPACT_IN_place := $(COMPACT_STAMP)/gpl flow/scripts/top_padding.tcl
COMPACT_IN_cts := $(COMPACT_STAMP)/place $(addprefix flow/scripts/,top_cts.tcl top_cts_detach.tcl top_clock.tcl) \
	$(TOP_SDC)
COMPACT_IN_grt := $(COMPACT_STAMP)/cts $(addprefix flow/scripts/,top_grt_post.tcl top_grt_check.tcl)
COMPACT_IN_route := $(COMPACT_STAMP)/grt
COMPACT_IN_final := $(COMPACT_STAMP)/route flow/scripts/top_extract.tcl
COMPACT_IN_gds := $(COMPACT_STAMP)/final flow/scripts/top_gds.py flow/scripts/top_image.tcl
COMPACT_IN_eco := $(COMPACT_STAMP)/gds flow/scripts/top_eco.tcl flow/scripts/top_antenna_nets.tcl

.PHONY: compact-floorplan compact-gpl compact-place compact-cts compact-grt compact-route compact-final compact-gds \
	compact-eco top-compact
compact-floorplan: $(COMPACT_STAMP)/floorplan
compact-gpl: $(COMPACT_STAMP)/gpl
compact-place: $(COMPACT_STAMP)/place
compact-cts: $(COMPACT_STAMP)/cts
compact-grt: $(COMPACT_STAMP)/grt
compact-route: $(COMPACT_STAMP)/route
compact-final: $(COMPACT_STAMP)/final
compact-gds: $(COMPACT_STAMP)/gds
compact-eco: $(COMPACT_STAMP)/eco
top-compact: $(COMPACT_STAMP)/eco

# Netlist of the patched RTL's synthesis, taken as made
$(COMPACT_STAMP)/synth: $(COMPACT_SYNTH)/stamp $(call compact_stale,synth)
	@mkdir -p $(COMPACT_RESULTS) $(COMPACT_REPORTS)
	cp $(COMPACT_SYNTH)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.v
	cp constraints/$(TOP).flow.sdc $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_ORFS) do-1_synth
	$(call compact_stamp,synth)

# Floorplan: outline and macros from the compact plan, scan swap, taps, grid and feed points
$(COMPACT_STAMP)/floorplan: $(COMPACT_STAMP)/synth $(call compact_stale,floorplan)
	$(COMPACT_ORFS) do-floorplan
	$(call compact_stamp,floorplan)

# Global placement, then pins, and the spare cells placed by the units' cells
$(COMPACT_STAMP)/gpl: $(COMPACT_STAMP)/floorplan $(call compact_stale,gpl)
	$(COMPACT_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(COMPACT_RUN)/compact_spares.tcl
	$(COMPACT_RUN)/top_report.tcl TOP_STAGE=3_3_place_gp TOP_STAGE_SDC=2_floorplan.sdc TOP_STAGE_LEGAL=0
	$(call compact_stamp,gpl)

# Repair and detailed placement
$(COMPACT_STAMP)/place: $(COMPACT_STAMP)/gpl $(call compact_stale,place)
	$(COMPACT_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(COMPACT_RUN)/top_report.tcl TOP_STAGE=3_place TOP_STAGE_SDC=3_place.sdc TOP_STAGE_LEGAL=1
	QT_QPA_PLATFORM=offscreen $(TOP_OPEN_VIEWS) TOP_DEF=$(COMPACT_RESULTS)/3_place.def \
		TOP_IMAGE=$(CURDIR)/$(COMPACT_BUILD)/placed.png $(OPENROAD_VIEW) flow/scripts/top_image.tcl
	$(call compact_stamp,place)

# Clock tree by the top's scripts, lane clock pins early by the lane's insertion delay, then repair
$(COMPACT_STAMP)/cts: $(COMPACT_STAMP)/place $(call compact_stale,cts)
	@test -n "$(TOP_LANE_INSERTION_SLOW)" -a -n "$(TOP_LANE_INSERTION_FAST)" || \
		{ echo "compact-cts: no lane insertion delay at stage $(TOP_LANE_CLOCK_STAGE) of the lane"; exit 1; }
	$(COMPACT_ORFS) TOP_LANE_INSERTION=$(TOP_LANE_INSERTION_SLOW) do-4_1_cts do-4_cts
	$(COMPACT_RUN)/top_report.tcl TOP_STAGE=4_cts TOP_STAGE_SDC=4_cts.sdc TOP_STAGE_LEGAL=1
	for corner in slow fast; do \
		$(COMPACT_RUN)/top_clock.tcl TOP_STAGE=4_cts TOP_CORNER=$$corner \
			TOP_LANE_INSERTION_SLOW=$(TOP_LANE_INSERTION_SLOW) TOP_LANE_INSERTION_FAST=$(TOP_LANE_INSERTION_FAST) || exit 1; \
	done
	$(call compact_stamp,cts)

# Global route with antenna repair. Detailed routing starts only from a global route without overflow
# that meets setup.
$(COMPACT_STAMP)/grt: $(COMPACT_STAMP)/cts $(call compact_stale,grt)
	rm -f $(COMPACT_REPORTS)/congestion*.rpt
	$(COMPACT_ORFS) do-5_1_grt
	$(COMPACT_RUN)/top_report.tcl TOP_STAGE=5_1_grt TOP_STAGE_SDC=5_1_grt.sdc TOP_STAGE_LEGAL=1 TOP_PARASITICS=global_routing
	$(COMPACT_RUN)/top_grt_check.tcl
	$(call compact_stamp,grt)

# Detailed route and filler cells
$(COMPACT_STAMP)/route: $(COMPACT_STAMP)/grt $(call compact_stale,route)
	$(COMPACT_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@test ! -s $(COMPACT_REPORTS)/5_route_drc.rpt || \
		{ echo "compact-route: FAIL, $$(grep -c '^violation type' $(COMPACT_REPORTS)/5_route_drc.rpt) router violations left"; exit 1; }
	@! grep -q 'ANT-0002\] Found [1-9]' $(COMPACT_LOGS)/5_2_route.log || { echo "compact-route: FAIL, antenna violations left"; exit 1; }
	@echo "compact-route: no router or antenna violations"
	$(call compact_stamp,route)

# Metal fill, the final database, parasitics and reports
$(COMPACT_STAMP)/final: $(COMPACT_STAMP)/route $(call compact_stale,final)
	$(call top_final_stages,$(COMPACT_ORFS))
	$(call compact_stamp,final)

$(COMPACT_STAMP)/gds: $(COMPACT_STAMP)/final $(call compact_stale,gds)
	$(call top_gds_stage,$(COMPACT_ORFS),$(COMPACT_RESULTS),$(COMPACT_BUILD)/final.png,$(TOP_TILE_MACRO))
	$(call compact_stamp,gds)

# Antenna ECO: a diode at each pin where the open tool's antenna check still finds a fault on the routed
# layout, then the final stages again as the flow variant compact_eco, whose check must come out clean.
# A lane pin gets two diodes: with the spares in place, one left a lane 3 pin at a met3 side-area ratio of
# 3,583 against 2,774.
$(COMPACT_STAMP)/eco: $(COMPACT_STAMP)/gds $(call compact_stale,eco)
	@mkdir -p $(COMPACT_ECO_RESULTS) $(COMPACT_ECO_REPORTS)
	$(TOP_OPEN_VIEWS) TOP_DEF=$(COMPACT_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(COMPACT_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(COMPACT_ECO_RESULTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	$(COMPACT_RUN)/top_eco.tcl TOP_ECO_ANTENNA_NETS=$(COMPACT_ECO_RESULTS)/antenna_nets.txt \
		TOP_ECO_RESULTS=$(COMPACT_ECO_RESULTS) TOP_ECO_MACRO_DIODES=2
	cp $(COMPACT_RESULTS)/5_route.sdc $(COMPACT_ECO_RESULTS)/5_route.sdc
	@test ! -s $(COMPACT_REPORTS)/eco_route_drc.rpt || { echo "compact-eco: FAIL, router violations after the ECO"; exit 1; }
	$(call top_final_stages,$(COMPACT_ORFS) FLOW_VARIANT=compact_eco)
	$(call top_gds_stage,$(COMPACT_ORFS) FLOW_VARIANT=compact_eco,$(COMPACT_ECO_RESULTS),$(COMPACT_BUILD)/final.png,$(TOP_TILE_MACRO))
	$(TOP_OPEN_VIEWS) TOP_DEF=$(COMPACT_ECO_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(COMPACT_ECO_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(COMPACT_ECO_REPORTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	@test ! -s $(COMPACT_ECO_REPORTS)/antenna_nets.txt || \
		{ echo "compact-eco: FAIL, $$(wc -l < $(COMPACT_ECO_REPORTS)/antenna_nets.txt) nets still break an antenna rule"; exit 1; }
	@echo "compact-eco: no antenna faults left"
	$(call compact_stamp,eco)

# Release 2.0's derivative RTL, the reference of the equivalence check at OFFSETS = 12
COMPACT_REF20 := $(COMPACT_BUILD)/ref20
COMPACT_REF20_PATCHES := eco/rtl.patch compact/rtl.patch
COMPACT_SUM_ref20 := $(firstword $(shell cat $(COMPACT_REF20_PATCHES) $(sort $(wildcard rtl/*.sv)) | sha1sum))

$(COMPACT_REF20)/stamp: $(if $(filter $(COMPACT_SUM_ref20),$(file < $(COMPACT_REF20)/stamp)),,FORCE)
	rm -rf $(COMPACT_REF20) && mkdir -p $(COMPACT_REF20)
	cp --parents $(sort $(wildcard rtl/*.sv)) $(COMPACT_REF20)/
	for patch in $(COMPACT_REF20_PATCHES); do \
		patch -p1 -d $(COMPACT_REF20) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(COMPACT_SUM_ref20) > $@

# Synthesis of a patched copy of the derivative's RTL, for the equivalence check's fault cases
# $(1): folder, $(2): RTL files, $(3): parameters of the top
compact_synth_copy = mkdir -p $(1) && \
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=constraints/$(TOP).flow.sdc SYNTH_PARAMETERS="$(3)" \
	SYNTH_RESULTS=$(1) SYNTH_REPORTS=$(1) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(1)/synth.log 2>&1 || { echo "synthesis of $(1) failed, see $(1)/synth.log"; exit 1; }

# Equivalence at OFFSETS = 12: the generic RTL's synthesized netlist against release 2.0's derivative RTL
COMPACT_EQ_SETUP = SYNTH_LIB=$(SYNTH_LIB) \
	EQ_GOLDEN_RTL="$(filter-out $(wildcard $(COMPACT_REF20)/rtl/apl_lane*.sv),$(sort $(wildcard $(COMPACT_REF20)/rtl/*.sv)))" \
	EQ_MACRO_LIBS="$(filter %.lib,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib"

.PHONY: compact-equivalence compact-equivalence-fault
compact-equivalence: $(COMPACT_SYNTH)/stamp $(COMPACT_REF20)/stamp
	$(COMPACT_EQ_SETUP) EQ_DIR=$(COMPACT_BUILD)/equivalence EQ_NETLIST=$(COMPACT_SYNTH)/1_2_yosys.v \
		EQ_STAGES=$(COMPACT_SYNTH)/1_2_stages EQ_EXPECT=equivalent $(COMPACT_EQUIVALENCE)

# The check must reject a netlist that drives the lanes' pass one bit up, and must not prove one whose
# pass counter has a spare bit that only a power-up state sets
COMPACT_EQ_FAULT := $(COMPACT_BUILD)/equivalence_fault
COMPACT_EQ_FAULTS := offsets_row_pass:apl_sequencer_rows:different offsets_wide_pass:apl_sequencer:power_up
compact-equivalence-fault: $(COMPACT_SRC)/stamp $(COMPACT_REF20)/stamp $(COMPACT_SRAM_VIEWS) $(TOP_LANE_LEF)
	@rm -rf $(COMPACT_EQ_FAULT) && mkdir -p $(COMPACT_EQ_FAULT)
	for fault in $(COMPACT_EQ_FAULTS); do \
		name=$${fault%%:*}; module=$$(echo $$fault | cut -d: -f2); expect=$${fault##*:}; \
		dir=$(COMPACT_EQ_FAULT)/$$name; \
		echo "compact-equivalence-fault: $$name in $$module, expected $$expect"; \
		mkdir -p $$dir/rtl && cp $(COMPACT_RTL) $$dir/rtl/ || exit 1; \
		sed -f tests/cases/$$name.sed $(COMPACT_SRC)/rtl/$$module.sv > $$dir/rtl/$$module.sv; \
		if cmp -s $(COMPACT_SRC)/rtl/$$module.sv $$dir/rtl/$$module.sv; then \
			echo "compact-equivalence-fault: FAIL, $$name changed nothing"; exit 1; fi; \
		$(call compact_synth_copy,$$dir/synth,$$(ls $$dir/rtl/*.sv)); \
		$(COMPACT_EQ_SETUP) EQ_DIR=$$dir/equivalence EQ_NETLIST=$$dir/synth/1_2_yosys.v \
			EQ_STAGES=$$dir/synth/1_2_stages EQ_EXPECT=$$expect $(COMPACT_EQUIVALENCE) || exit 1; \
	done
	@echo "compact-equivalence-fault: both faults were caught"

# Synthesis of the lane and of the derivative's top at 8, 12 and 16 offsets, for the specification's size
# table. Only 12 is laid out; at the other sizes the top's lanes stay black boxes named as the lane hardened
# at 12, so these netlists serve for counting cells alone.
COMPACT_SIZES_SYNTH := $(COMPACT_BUILD)/sizes
COMPACT_SIZE_LIST := 8 12 16
SYNTH_CELLS = awk -f tools/synth_cells.awk
COMPACT_MACRO_CELLS := apl_lane $(TOP_TILE_MACRO) $(basename $(notdir $(filter %.lef,$(COMPACT_SRAM_VIEWS))))

.PHONY: compact-sizes-synth
compact-sizes-synth: $(COMPACT_SRC)/stamp $(COMPACT_SRAM_VIEWS) $(TOP_LANE_LEF)
	@rm -rf $(COMPACT_SIZES_SYNTH) && mkdir -p $(COMPACT_SIZES_SYNTH)
	@echo "offsets lane_cells lane_area_um2 top_cells top_area_um2" > $(COMPACT_SIZES_SYNTH)/cells.txt
	@for size in $(COMPACT_SIZE_LIST); do \
		lane=$(COMPACT_SIZES_SYNTH)/lane_$$size; top=$(COMPACT_SIZES_SYNTH)/top_$$size; mkdir -p $$lane; \
		echo "compact-sizes-synth: lane and top at OFFSETS = $$size"; \
		SYNTH_TOP=$(LANE) SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=constraints/$(LANE).flow.sdc SYNTH_PARAMETERS=OFFSETS=$$size \
		SYNTH_RESULTS=$$lane SYNTH_REPORTS=$$lane \
		SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
		SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		$(SYNTH) > $$lane/synth.log 2>&1 || { echo "lane synthesis at $$size failed, see $$lane/synth.log"; exit 1; }; \
		$(call compact_synth_copy,$$top,$(COMPACT_RTL),OFFSETS=$$size); \
		echo "$$size $$($(SYNTH_CELLS) -v macros= $$lane/synth_stat.txt) \
			$$($(SYNTH_CELLS) -v macros="$(COMPACT_MACRO_CELLS)" $$top/synth_stat.txt)" >> $(COMPACT_SIZES_SYNTH)/cells.txt || exit 1; \
	done
	@column -t $(COMPACT_SIZES_SYNTH)/cells.txt
