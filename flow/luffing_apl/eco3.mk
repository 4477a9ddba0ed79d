# ECO 3 of the routed tops of release 1.2 and release 2.2, make targets

ECO3 := eco3
ECO3_BUILD := build/$(ECO3)
ECO3_SRC := $(ECO3_BUILD)/src
COMPACT_ECO3 := compact_eco3
COMPACT_ECO3_BUILD := build/$(COMPACT_ECO3)
COMPACT_ECO3_SRC := $(COMPACT_ECO3_BUILD)/src

# Patched copies of the two released trees, remade when the tree's own sum or the patch changes in content
ECO3_SUM_src := $(firstword $(shell (echo $(ECO1_SUM_src); cat eco3/rtl.patch) | sha1sum))
COMPACT_ECO3_SUM_src := $(firstword $(shell (echo $(COMPACT_ECO2_SUM_src); cat eco3/compact_rtl.patch) | sha1sum))

.PHONY: eco3-src compact-eco3-src
eco3-src: $(ECO3_SRC)/stamp
compact-eco3-src: $(COMPACT_ECO3_SRC)/stamp

$(ECO3_SRC)/stamp: $(if $(filter $(ECO3_SUM_src),$(file < $(ECO3_SRC)/stamp)),,FORCE) | $(ECO1_SRC)/stamp
	rm -rf $(ECO3_SRC) && mkdir -p $(ECO3_BUILD)
	cp -r $(ECO1_SRC) $(ECO3_SRC)
	rm $(ECO3_SRC)/stamp
	@echo "eco3-src: applying eco3/rtl.patch"
	patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < eco3/rtl.patch
	echo $(ECO3_SUM_src) > $@

$(COMPACT_ECO3_SRC)/stamp: $(if $(filter $(COMPACT_ECO3_SUM_src),$(file < $(COMPACT_ECO3_SRC)/stamp)),,FORCE) \
    | $(COMPACT_ECO2_SRC)/stamp
	rm -rf $(COMPACT_ECO3_SRC) && mkdir -p $(COMPACT_ECO3_BUILD)
	cp -r $(COMPACT_ECO2_SRC) $(COMPACT_ECO3_SRC)
	rm $(COMPACT_ECO3_SRC)/stamp
	@echo "compact-eco3-src: applying eco3/compact_rtl.patch"
	patch -p1 -d $(COMPACT_ECO3_SRC) --no-backup-if-mismatch < eco3/compact_rtl.patch
	echo $(COMPACT_ECO3_SUM_src) > $@

# Synthesis of each patched RTL with the top's script, the reference of the ECO's equivalence proof. It is
# remade when the RTL or its patches change in content, not for a change of the model or the bench.
ECO3_SYNTH := $(ECO3_BUILD)/synth
ECO3_RTL = $(sort $(wildcard $(ECO3_SRC)/rtl/*.sv))
ECO3_SUM_synth := $(firstword $(shell cat $(ECO1_PATCHES) eco3/rtl.patch $(sort $(wildcard rtl/*.sv)) $(TOP_SDC) \
	tools/synth.tcl tools/flow.mk | sha1sum))
COMPACT_ECO3_SYNTH := $(COMPACT_ECO3_BUILD)/synth
COMPACT_ECO3_RTL = $(sort $(wildcard $(COMPACT_ECO3_SRC)/rtl/*.sv))
COMPACT_ECO3_SUM_synth := $(firstword $(shell cat eco/rtl.patch compact/rtl.patch compact/offsets.patch eco2/rtl.patch \
	eco3/compact_rtl.patch $(sort $(wildcard rtl/*.sv)) $(TOP_SDC) tools/synth.tcl tools/flow.mk | sha1sum))

# Threads of synthesis and the router, pinned
ECO3_THREADS := 4

# $(1): results folder, $(2): RTL files, $(3): SRAM views
define eco3_synth
	@mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(1) SYNTH_REPORTS=$(1) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(3)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(3)) $(TOP_LANE_LEF)" \
	SYNTH_THREADS=$(ECO3_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(1)/synth.log; test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: eco3-synth compact-eco3-synth
eco3-synth: $(ECO3_SYNTH)/stamp
compact-eco3-synth: $(COMPACT_ECO3_SYNTH)/stamp

$(ECO3_SYNTH)/stamp: $(TOP_SRAM_VIEWS) $(TOP_LANE_LEF) \
    $(if $(filter $(ECO3_SUM_synth),$(file < $(ECO3_SYNTH)/stamp)),,FORCE) | $(ECO3_SRC)/stamp
	$(call eco3_synth,$(ECO3_SYNTH),$(ECO3_RTL),$(TOP_SRAM_VIEWS))
	echo $(ECO3_SUM_synth) > $@

$(COMPACT_ECO3_SYNTH)/stamp: $(COMPACT_SRAM_VIEWS) $(TOP_LANE_LEF) \
    $(if $(filter $(COMPACT_ECO3_SUM_synth),$(file < $(COMPACT_ECO3_SYNTH)/stamp)),,FORCE) | $(COMPACT_ECO3_SRC)/stamp
	$(call eco3_synth,$(COMPACT_ECO3_SYNTH),$(COMPACT_ECO3_RTL),$(COMPACT_SRAM_VIEWS))
	echo $(COMPACT_ECO3_SUM_synth) > $@

# Layout: the netlist edit on the base level's routed database, incremental routing, then the final stages as
# the level's own flow variant. The ECO's session runs as the new variant and reads the base's database from
# the variant beside it, so nothing is written into the base's folders.
ECO3_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/$(ECO3)
ECO3_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/$(ECO3)
COMPACT_ECO3_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/$(COMPACT_ECO3)
COMPACT_ECO3_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/$(COMPACT_ECO3)
ECO3_IN := $(addprefix flow/scripts/,top_eco3.tcl top_padding.tcl top_extract.tcl top_report.tcl top_clock.tcl \
	top_gds.py top_image.tcl top_antenna_nets.tcl)
ECO3_SUM := $(firstword $(shell cat $(ECO3_IN) /dev/null 2>/dev/null | sha1sum))

ECO3_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(ECO3) NUM_CORES=$(ECO3_THREADS)
COMPACT_ECO3_ORFS = $(COMPACT_ORFS) FLOW_VARIANT=$(COMPACT_ECO3) NUM_CORES=$(ECO3_THREADS)

# $(1): flow, $(2): level, $(3): base database, $(4): build folder, $(5): results, $(6): reports
define eco3_layout
	rm -rf $(5) $(6) && mkdir -p $(5) $(6) $(4)
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco3.tcl RUN_LOG_NAME_STEM=eco3 \
		TOP_ECO3_LEVEL=$(2) TOP_ECO3_RECORD=$(CURDIR)/$(4)/edit.txt
	grep '^top_eco3: edit' $(TOP_WORK)/logs/sky130hd/$(TOP)/$(2)/eco3.log
	cp $(basename $(3)).sdc $(5)/5_route.sdc
	@test ! -s $(6)/eco3_route_drc.rpt || \
		{ echo "$(2): FAIL, $$(grep -c '^violation type' $(6)/eco3_route_drc.rpt) router violations after the ECO"; exit 1; }
	@echo "$(2): no router violations after the ECO"
endef

# $(1): level, $(2): results, $(3): reports
define eco3_antenna
	$(TOP_OPEN_VIEWS) TOP_DEF=$(2)/6_final.def TOP_ANTENNA_REPORT=$(3)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(3)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	@test ! -s $(3)/antenna_nets.txt || { echo "$(1): FAIL, $$(wc -l < $(3)/antenna_nets.txt) nets break an antenna rule"; exit 1; }
	@echo "$(1): no antenna faults"
endef

.PHONY: top-eco3 top-compact-eco3
top-eco3: $(ECO3_BUILD)/layout.stamp
top-compact-eco3: $(COMPACT_ECO3_BUILD)/layout.stamp

$(ECO3_BUILD)/layout.stamp: $(ECO1_RESULTS)/5_route.odb $(if $(filter $(ECO3_SUM),$(file < $(ECO3_BUILD)/layout.stamp)),,FORCE)
	$(call eco3_layout,$(ECO3_ORFS),$(ECO3),$(ECO1_RESULTS)/5_route.odb,$(ECO3_BUILD),$(ECO3_RESULTS),$(ECO3_REPORTS))
	$(call top_final_stages,$(ECO3_ORFS))
	$(call top_gds_stage,$(ECO3_ORFS),$(ECO3_RESULTS),$(ECO3_BUILD)/final.png)
	$(call eco3_antenna,$(ECO3),$(ECO3_RESULTS),$(ECO3_REPORTS))
	echo $(ECO3_SUM) > $@

# The derivative's start is its filled database, whose metal fill the ECO takes out, so the final stages fill
# again
$(COMPACT_ECO3_BUILD)/layout.stamp: $(COMPACT_ECO2_RESULTS)/6_1_fill.odb \
    $(if $(filter $(ECO3_SUM),$(file < $(COMPACT_ECO3_BUILD)/layout.stamp)),,FORCE)
	$(call eco3_layout,$(COMPACT_ECO3_ORFS),$(COMPACT_ECO3),$(COMPACT_ECO2_RESULTS)/6_1_fill.odb,$(COMPACT_ECO3_BUILD),$(COMPACT_ECO3_RESULTS),$(COMPACT_ECO3_REPORTS))
	$(call top_final_stages,$(COMPACT_ECO3_ORFS))
	$(call top_gds_stage,$(COMPACT_ECO3_ORFS),$(COMPACT_ECO3_RESULTS),$(COMPACT_ECO3_BUILD)/final.png,$(TOP_TILE_MACRO))
	$(call eco3_antenna,$(COMPACT_ECO3),$(COMPACT_ECO3_RESULTS),$(COMPACT_ECO3_REPORTS))
	echo $(ECO3_SUM) > $@

# A base level is built by its own target only where its routed database is missing. One that exists is
# taken as it stands, because a released layout is never built again under a later ECO.
$(ECO1_RESULTS)/5_route.odb:
	$(MAKE) --no-print-directory top-eco1

$(COMPACT_ECO2_RESULTS)/6_1_fill.odb:
	$(MAKE) --no-print-directory top-compact-eco2
