# ECO 1 of the routed top, make targets

ECO1 := eco1
ECO1_BUILD := build/$(ECO1)
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO1_FROZEN := design.json $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.v tests/*.sv tests/models/*.v))

# Patched copy of the frozen design, remade when a patch or a frozen file changes in content
ECO1_SUM_src := $(firstword $(shell cat $(ECO1_PATCHES) $(ECO1_FROZEN) | sha1sum))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/stamp

$(ECO1_SRC)/stamp: $(if $(filter $(ECO1_SUM_src),$(file < $(ECO1_SRC)/stamp)),,FORCE)
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_FROZEN) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1-src: applying $$patch"; \
		patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(ECO1_SUM_src) > $@

# Synthesis of the patched RTL, the reference for the ECO's netlist
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/*.sv))
ECO1_SUM_synth = $(firstword $(shell cat $(ECO1_SRC)/stamp $(TOP_SDC) tools/synth.tcl tools/flow.mk | sha1sum))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)/stamp

$(ECO1_SYNTH)/stamp: $(ECO1_SRC)/stamp $(TOP_SRAM_VIEWS) $(TOP_LANE_LEF) \
    $(if $(filter $(ECO1_SUM_synth),$(file < $(ECO1_SYNTH)/stamp)),,FORCE)
	@mkdir -p $(ECO1_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_RTL="$(ECO1_RTL)" SYNTH_SDC=constraints/$(TOP).flow.sdc \
	SYNTH_RESULTS=$(ECO1_SYNTH) SYNTH_REPORTS=$(ECO1_SYNTH) \
	SYNTH_LIB=$(SYNTH_LIB) SYNTH_TECH_LEF=$(SYNTH_TECH_LEF) SYNTH_CELL_LEF=$(SYNTH_CELL_LEF) \
	SYNTH_MACRO_LIBS="$(filter %.lib,$(TOP_SRAM_VIEWS)) $(TOP_LANE_VIEWS)/apl_lane_slow.lib" \
	SYNTH_MACRO_LEFS="$(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(ECO1_SYNTH)/synth.log; test $${PIPESTATUS[0]} -eq 0
	echo $(ECO1_SUM_synth) > $@

# The ECO's start must be release 1.1's routed top exactly: its DEF, comment lines aside, has the
# committed checksum
ECO1_BASE_DEF ?= $(TOP_ECO_RESULTS)/6_final.def
ECO1_BASE_SUM = grep -v '^\#' | sha1sum | cut -c1-40
.PHONY: check-eco1-base check-eco1-base-fault
check-eco1-base:
	@test "$$(cat $(ECO1_BASE_DEF) | $(ECO1_BASE_SUM))" = "$$(cat eco/release_1_1.sha1)" || \
		{ echo "eco1 base: FAIL, $(ECO1_BASE_DEF) is not release 1.1's layout"; exit 1; }
	@echo "eco1 base: $(ECO1_BASE_DEF) is release 1.1's layout"

# One cell moved by one database unit must fail the comparison
check-eco1-base-fault:
	! test "$$(sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( \11 /' $(ECO1_BASE_DEF) | $(ECO1_BASE_SUM))" = "$$(cat eco/release_1_1.sha1)"
	@echo "eco1 base: a layout with one cell moved fails, as it must"

# Layout: the ECO on release 1.1's routed top, then the final stages as the flow variant eco1
ECO1_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/eco1
ECO1_REPORTS := $(TOP_WORK)/reports/sky130hd/$(TOP)/eco1

.PHONY: top-eco1
top-eco1: $(TOP_STAMP)/eco1

$(TOP_STAMP)/eco1: $(TOP_STAMP)/eco flow/scripts/top_eco1.tcl eco/release_1_1.sha1
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS)
	$(MAKE) --no-print-directory check-eco1-base
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco1.tcl \
		TOP_ECO1_RESULTS=$(ECO1_RESULTS) TOP_ECO1_REPORTS=$(ECO1_REPORTS)
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	@test ! -s $(ECO1_REPORTS)/eco1_route_drc.rpt || { echo "top-eco1: FAIL, router violations after the ECO"; exit 1; }
	$(call top_final_stages,$(TOP_ORFS) FLOW_VARIANT=eco1)
	$(call top_gds_stage,$(TOP_ORFS) FLOW_VARIANT=eco1,$(ECO1_RESULTS))
	$(TOP_OPEN_VIEWS) TOP_DEF=$(ECO1_RESULTS)/6_final.def TOP_ANTENNA_REPORT=$(ECO1_REPORTS)/antenna_open.rpt \
		TOP_ANTENNA_NETS=$(ECO1_REPORTS)/antenna_nets.txt $(OPENROAD_VIEW) flow/scripts/top_antenna_nets.tcl
	@test ! -s $(ECO1_REPORTS)/antenna_nets.txt || \
		{ echo "top-eco1: FAIL, $$(wc -l < $(ECO1_REPORTS)/antenna_nets.txt) nets break an antenna rule"; exit 1; }
	@echo "top-eco1: no antenna faults"
	@touch $@
