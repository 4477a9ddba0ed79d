# ECO 2 of the compact derivative, make targets

COMPACT_ECO2 := compact_eco2
COMPACT_ECO2_BUILD := build/$(COMPACT_ECO2)
COMPACT_ECO2_SRC := $(COMPACT_ECO2_BUILD)/src
COMPACT_ECO2_PATCHES := eco2/rtl.patch eco2/model.patch eco2/bench.patch

# Patched copy of the derivative's patched tree, remade when the derivative's sum or an ECO 2 patch changes in
# content
COMPACT_ECO2_SUM_src := $(firstword $(shell (echo $(COMPACT_SUM_src); cat $(COMPACT_ECO2_PATCHES)) | sha1sum))

.PHONY: compact-eco2-src
compact-eco2-src: $(COMPACT_ECO2_SRC)/stamp

$(COMPACT_ECO2_SRC)/stamp: $(if $(filter $(COMPACT_ECO2_SUM_src),$(file < $(COMPACT_ECO2_SRC)/stamp)),,FORCE) \
    | $(COMPACT_SRC)/stamp
	rm -rf $(COMPACT_ECO2_SRC) && mkdir -p $(COMPACT_ECO2_BUILD)
	cp -r $(COMPACT_SRC) $(COMPACT_ECO2_SRC)
	rm $(COMPACT_ECO2_SRC)/stamp
	for patch in $(COMPACT_ECO2_PATCHES); do \
		echo "compact-eco2-src: applying $$patch"; \
		patch -p1 -d $(COMPACT_ECO2_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(COMPACT_ECO2_SUM_src) > $@

# Synthesis of the patched RTL, the reference for the ECO's netlist, remade when the RTL or its patches change
# in content, not for a change of the model or the bench
COMPACT_ECO2_SYNTH := $(COMPACT_ECO2_BUILD)/synth
COMPACT_ECO2_RTL = $(sort $(wildcard $(COMPACT_ECO2_SRC)/rtl/*.sv))
COMPACT_ECO2_SUM_synth := $(firstword $(shell cat eco/rtl.patch compact/rtl.patch compact/offsets.patch eco2/rtl.patch \
	$(sort $(wildcard rtl/*.sv)) $(TOP_SDC) tools/synth.tcl tools/flow.mk | sha1sum))

.PHONY: compact-eco2-synth
compact-eco2-synth: $(COMPACT_ECO2_SYNTH)/stamp

$(COMPACT_ECO2_SYNTH)/stamp: $(COMPACT_SRAM_VIEWS) $(TOP_LANE_LEF) \
    $(if $(filter $(COMPACT_ECO2_SUM_synth),$(file < $(COMPACT_ECO2_SYNTH)/stamp)),,FORCE) | $(COMPACT_ECO2_SRC)/stamp
	@mkdir -p $(COMPACT_ECO2_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(COMPACT_ECO2_RTL)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(COMPACT_ECO2_SYNTH) SYNTH_REPORTS=$(COMPACT_ECO2_SYNTH) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(COMPACT_ECO2_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0
	echo $(COMPACT_ECO2_SUM_synth) > $@

# The ECO's start must be the base's routed layout exactly: its DEF, comment lines aside, has the committed
# checksum
COMPACT_ECO2_BASE_DEF ?= $(COMPACT_ECO_RESULTS)/6_final.def
.PHONY: check-compact-eco2-base check-compact-eco2-base-fault
check-compact-eco2-base:
	@test "$$(cat $(COMPACT_ECO2_BASE_DEF) | $(ECO1_BASE_SUM))" = "$$(cat eco2/base.sha1)" || \
		{ echo "eco2 base: FAIL, $(COMPACT_ECO2_BASE_DEF) is not the derivative's base layout"; exit 1; }
	@echo "eco2 base: $(COMPACT_ECO2_BASE_DEF) is the derivative's base layout"

# One cell moved by one database unit must fail the comparison
check-compact-eco2-base-fault:
	! test "$$(sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \11 /' $(COMPACT_ECO2_BASE_DEF) | $(ECO1_BASE_SUM))" = \
		"$$(cat eco2/base.sha1)"
	@echo "eco2 base: a layout with one cell moved fails, as it must"

# Layout: the netlist edit on spares, the ECO's wiring with every other wire held, then the final stages as the
# flow variant compact_eco2 from its filled database
COMPACT_ECO2_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/$(COMPACT_ECO2)
COMPACT_ECO2_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/$(COMPACT_ECO2)
COMPACT_ECO2_WORK := $(COMPACT_ECO2_BUILD)/layout
COMPACT_ECO2_LEFS := $(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(TOP_LANE_LEF)
COMPACT_ECO2_ROUTER = $(OPENROAD_EXE) -threads 4 -exit
COMPACT_ECO2_ENV = TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	ECO_LEFS="$(COMPACT_ECO2_LEFS)"
COMPACT_ECO2_IN := eco2/base.sha1 $(addprefix flow/scripts/,compact_eco2.tcl eco_route.tcl eco_db.tcl top_extract.tcl \
	top_report.tcl top_clock.tcl top_gds.py top_antenna_nets.tcl) scripts/eco_wires.py
COMPACT_ECO2_SUM := $(firstword $(shell cat $(COMPACT_ECO2_IN) /dev/null 2>/dev/null | sha1sum))

.PHONY: top-compact-eco2
top-compact-eco2: $(COMPACT_ECO2_BUILD)/layout.stamp

$(COMPACT_ECO2_BUILD)/layout.stamp: $(COMPACT_STAMP)/eco \
    $(if $(filter $(COMPACT_ECO2_SUM),$(file < $(COMPACT_ECO2_BUILD)/layout.stamp)),,FORCE)
	$(MAKE) --no-print-directory check-compact-eco2-base
	rm -rf $(COMPACT_ECO2_WORK) $(COMPACT_ECO2_RESULTS) && mkdir -p $(COMPACT_ECO2_WORK) $(COMPACT_ECO2_RESULTS) \
		$(COMPACT_ECO2_REPORTS)
	$(COMPACT_ECO2_ENV) ECO2_BASE_DEF=$(COMPACT_ECO2_BASE_DEF) ECO2_RECORD=$(COMPACT_ECO2_WORK)/edit.txt \
		ECO2_NETS=$(COMPACT_ECO2_WORK)/nets.txt ECO2_PATCHED_DEF=$(COMPACT_ECO2_WORK)/patched.def \
		$(COMPACT_ECO2_ROUTER) flow/scripts/compact_eco2.tcl > $(COMPACT_ECO2_WORK)/edit.log 2>&1 || \
		{ tail -5 $(COMPACT_ECO2_WORK)/edit.log; exit 1; }
	grep '^eco2:' $(COMPACT_ECO2_WORK)/edit.log
	$(COMPACT_ECO2_ENV) python3 scripts/eco_wires.py --def $(COMPACT_ECO2_WORK)/patched.def \
		--nets $(COMPACT_ECO2_WORK)/nets.txt --route-script flow/scripts/eco_route.tcl --router "$(COMPACT_ECO2_ROUTER)" \
		$(addprefix --lef ,$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
		$(COMPACT_ECO2_LEFS)) --work $(COMPACT_ECO2_WORK)/wires --out $(COMPACT_ECO2_WORK)/eco2.def \
		--record $(COMPACT_ECO2_WORK)/touched.txt
	cp $(COMPACT_ECO_RESULTS)/5_route.sdc $(COMPACT_ECO2_RESULTS)/5_route.sdc
	cp $(COMPACT_ECO_RESULTS)/6_1_fill.sdc $(COMPACT_ECO2_RESULTS)/6_1_fill.sdc
	$(COMPACT_ORFS) FLOW_VARIANT=$(COMPACT_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_db.tcl \
		ECO_DEF=$(CURDIR)/$(COMPACT_ECO2_WORK)/eco2.def
	$(call top_final_stages,$(COMPACT_ORFS) FLOW_VARIANT=$(COMPACT_ECO2),skip_fill)
	$(call top_gds_stage,$(COMPACT_ORFS) FLOW_VARIANT=$(COMPACT_ECO2),$(COMPACT_ECO2_RESULTS),$(COMPACT_ECO2_BUILD)/final.png,$(TOP_TILE_MACRO))
	$(TOP_OPEN_VIEWS) TOP_DEF=$(COMPACT_ECO2_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(COMPACT_ECO2_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(COMPACT_ECO2_REPORTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	@test ! -s $(COMPACT_ECO2_REPORTS)/antenna_nets.txt || \
		{ echo "compact-eco2: FAIL, $$(wc -l < $(COMPACT_ECO2_REPORTS)/antenna_nets.txt) nets break an antenna rule"; exit 1; }
	@echo "compact-eco2: no antenna faults"
	echo $(COMPACT_ECO2_SUM) > $@
