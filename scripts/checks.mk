# Project checks

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/sky130hd/lef
CHECK_LANE_DEF ?= $(LANE_RESULTS)/3_place.def
CHECK_BASE_LEFS = $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd.tlef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef
CHECK_OUT ?= build/checks

# Layout under check: release 1.2, the first ECO of the routed top
CHECK_TOP_RESULTS ?= $(ECO1_RESULTS)
SIGNOFF_TOP_OUT ?= build/signoff/luffing_apl_eco1
SIGNOFF_LANE_OUT ?= build/signoff/apl_lane

# CHECK_VARIANT=compact takes the checks to the compact derivative's layout, sign-off and sources
ifeq ($(CHECK_VARIANT),compact)
CHECK_TOP_RESULTS := $(COMPACT_ECO_RESULTS)
SIGNOFF_TOP_OUT := build/signoff/luffing_apl_compact
CHECK_OUT := build/checks/compact
RTL_DESIGN := designs/luffing_apl_compact.json
export FLAT_CLOCK_LEAF := $(shell sed -n 's/^STATUS\[5\] flip-flop .*, clock \([^,]*\),.*/\1/p' build/compact_eco2/layout/edit.txt 2>/dev/null)
POWER_BENCH := $(COMPACT_SRC)/model/apl_model.sv $(COMPACT_SRC)/tb/apl_tb_pkg.sv $(COMPACT_SRC)/tb/apl_tb.sv
export INSERTION_SRAMS := u_tile_sram0 u_tile_sram1 u_tile_sram2 u_tile_sram3 u_tmpl_sram
export FLAT_BRANCHES := 10
endif

# CHECK_VARIANT=compact_eco2 takes them to the derivative's ECO 2 layout, its sign-off and its patched sources
ifeq ($(CHECK_VARIANT),compact_eco2)
CHECK_TOP_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/compact_eco2
SIGNOFF_TOP_OUT := build/signoff/luffing_apl_compact_eco2
CHECK_OUT := build/checks/compact_eco2
RTL_DESIGN := designs/luffing_apl_compact_eco2.json
export FLAT_CLOCK_LEAF := $(shell sed -n 's/^STATUS\[5\] flip-flop .*, clock \([^,]*\),.*/\1/p' build/compact_eco2/layout/edit.txt 2>/dev/null)
POWER_BENCH := $(addprefix build/compact_eco2/src/,model/apl_model.sv tb/apl_tb_pkg.sv tb/apl_tb.sv)
export INSERTION_SRAMS := u_tile_sram0 u_tile_sram1 u_tile_sram2 u_tile_sram3 u_tmpl_sram
export FLAT_BRANCHES := 10
endif

# CHECK_VARIANT=eco3 takes them to release 1.3, ECO 3 on release 1.2's layout, its sign-off and its patched sources
ifeq ($(CHECK_VARIANT),eco3)
CHECK_TOP_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/eco3
SIGNOFF_TOP_OUT := build/signoff/luffing_apl_eco3
CHECK_OUT := build/checks/eco3
RTL_DESIGN := designs/luffing_apl_eco3.json
POWER_BENCH := $(addprefix build/eco3/src/,model/apl_model.sv tb/apl_tb_pkg.sv tb/apl_tb.sv)
endif

# CHECK_VARIANT=compact_eco3 takes them to release 2.3, ECO 3 on the derivative's ECO 2 layout
ifeq ($(CHECK_VARIANT),compact_eco3)
CHECK_TOP_RESULTS := $(TOP_WORK)/results/sky130hd/$(TOP)/compact_eco3
SIGNOFF_TOP_OUT := build/signoff/luffing_apl_compact_eco3
CHECK_OUT := build/checks/compact_eco3
RTL_DESIGN := designs/luffing_apl_compact_eco3.json
export FLAT_CLOCK_LEAF := $(shell sed -n 's/^STATUS\[5\] flip-flop .*, clock \([^,]*\),.*/\1/p' build/compact_eco2/layout/edit.txt 2>/dev/null)
POWER_BENCH := $(addprefix build/compact_eco3/src/,model/apl_model.sv tb/apl_tb_pkg.sv tb/apl_tb.sv)
export INSERTION_SRAMS := u_tile_sram0 u_tile_sram1 u_tile_sram2 u_tile_sram3 u_tmpl_sram
export FLAT_BRANCHES := 10
endif

# CHECK_VARIANT=speed takes them to the speed grade at 100 MHz, both of its levels, its sign-off and sources
ifeq ($(CHECK_VARIANT),speed)
CHECK_TOP_RESULTS := $(SPEED_ECO_RESULTS)
SIGNOFF_TOP_OUT := build/signoff/luffing_apl_100
SIGNOFF_LANE_OUT := build/signoff/apl_lane_100
CHECK_OUT := build/checks/speed
RTL_DESIGN := designs/luffing_apl_100.json
POWER_BENCH := $(addprefix $(SPEED_SRC)/,model/apl_model.sv tb/apl_tb_pkg.sv tb/apl_tb.sv)
export POWER_PERIOD_NS := 10
export POWER_TARGET_MW := 44.0
export INSERTION_SRAMS := u_tile_sram0 u_tile_sram1 u_tile_sram2 u_tile_sram3 u_tmpl_sram
export FLAT_BRANCHES := 10
FLAT_FUNC_SDC := constraints/luffing_apl_100.func.sdc
CHECK_LANE_LEF := $(SPEED_LANE_LEF)
CHECK_LANE_MODULE := $(SPEED_LANE)
CHECK_LANE_LIB := $(SPEED_LANE_VIEWS)/$(SPEED_LANE)_slow.lib
CHECK_LANE_CONFIG := flow/apl_lane_100/config.mk
CHECK_LANE_DEF := build/apl_lane_100/results/sky130hd/apl_lane_100/base/3_place.def
export CHECK_LANE_ASPECT_MIN := 1.1
SPARE_LIST := $(SPEED_RESULTS)/spares.txt
# The speed grade has no target on placed top cells, so the spare check records their count without a bar. Every
# cell of its result edge stage east of the lanes needs a cluster within 200 um, about the spine's largest distance.
SPARE_MAX_CELLS :=
SPARE_UNIT := u_result_edge
SPARE_UNIT_MAX := 200
HOLD_LANE_DEF := build/apl_lane_100/results/sky130hd/apl_lane_100/base/6_final.def
endif
FLAT_FUNC_SDC ?= constraints/luffing_apl.func.sdc
FLAT_SHIFT_SDC ?= constraints/luffing_apl.shift.sdc
CHECK_LANE_LEF ?= $(TOP_LANE_LEF)
CHECK_LANE_MODULE ?= $(LANE)
CHECK_LANE_LIB ?= $(TOP_LANE_VIEWS)/$(LANE)_slow.lib
CHECK_LANE_CONFIG ?= flow/apl_lane/config.mk
CHECK_TOP_CONFIG ?= flow/luffing_apl/config.mk

# The patched sources of the ECO and the derivative come from make eco1-src and make compact-src
ECO1_SRC_CHECKS := $(if $(filter $(ECO1_SRC)/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter $(ECO1_SRC)/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(ECO1_SRC_CHECKS): eco1-src
COMPACT_SRC_CHECKS := $(if $(filter $(COMPACT_SRC)/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter $(COMPACT_SRC)/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(COMPACT_SRC_CHECKS): compact-src
COMPACT_ECO2_SRC_CHECKS := $(if $(filter build/compact_eco2/src/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter build/compact_eco2/src/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(COMPACT_ECO2_SRC_CHECKS): compact-eco2-src
ECO3_SRC_CHECKS := $(if $(filter build/eco3/src/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter build/eco3/src/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(ECO3_SRC_CHECKS): eco3-src
COMPACT_ECO3_SRC_CHECKS := $(if $(filter build/compact_eco3/src/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter build/compact_eco3/src/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(COMPACT_ECO3_SRC_CHECKS): compact-eco3-src
SPEED_SRC_CHECKS := $(if $(filter $(SPEED_SRC)/%,$(POWER_BENCH)),check-power check-power-fault) \
	$(if $(filter $(SPEED_SRC)/%,$(RTL_FILES)),check-xprop check-xprop-fault)
$(SPEED_SRC_CHECKS): speed-src

.PHONY: ci check-floorplan-lane check-floorplan-top check-floorplan-compact check-floorplan-top-final check-floorplan-fault

# Landing checks
ci:
	bash scripts/ci.sh

# Floorplan and scan targets of the placed lane
check-floorplan-lane: $(if $(filter speed,$(CHECK_VARIANT)),speed-lane-place,lane-place)
	CHECK_LEVEL=lane CHECK_DEF=$(CHECK_LANE_DEF) CHECK_LEFS="$(CHECK_BASE_LEFS)" \
	CHECK_CONFIG=$(CHECK_LANE_CONFIG) $(OPENROAD_VIEW) scripts/check_floorplan.tcl

# The same check on a lane whose pins were moved off the west edge must fail
check-floorplan-fault: lane-place
	bash scripts/check_floorplan_fault.sh $(CHECK_LANE_DEF) "$(CHECK_BASE_LEFS)" "$(OPENROAD_VIEW)"

# Floorplan and scan targets of the placed top
TOP_CHECK_LEFS = $(CHECK_BASE_LEFS) $(filter %.lef,$(TOP_SRAM_VIEWS)) $(CHECK_LANE_LEF)
check-floorplan-top: top-place
	CHECK_LEVEL=top CHECK_DEF=$(TOP_RESULTS)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	CHECK_CONFIG=flow/luffing_apl/config.mk $(OPENROAD_VIEW) scripts/check_floorplan.tcl

# Floorplan and scan targets of the placed compact derivative
check-floorplan-compact: compact-place
	CHECK_LEVEL=top CHECK_DEF=$(COMPACT_RESULTS)/3_place.def CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	CHECK_CONFIG=flow/luffing_apl/config.mk $(OPENROAD_VIEW) scripts/check_floorplan.tcl

# The same targets on the final top. The ECO keeps the floorplan, and its new flip-flops must join a
# chain of their own clock.
CHECK_TOP_FINAL_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
check-floorplan-top-final:
	@mkdir -p $(CHECK_OUT)
	@test -f $(CHECK_TOP_FINAL_DEF) || { echo "floorplan: FAIL  no final DEF $(CHECK_TOP_FINAL_DEF)"; exit 1; }
	CHECK_LEVEL=top CHECK_DEF=$(CHECK_TOP_FINAL_DEF) CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	CHECK_CONFIG=$(CHECK_TOP_CONFIG) $(OPENROAD_VIEW) scripts/check_floorplan.tcl > $(CHECK_OUT)/floorplan_top_final.log 2>&1; \
	status=$$?; grep '^floorplan:' $(CHECK_OUT)/floorplan_top_final.log; \
	[ $$status -eq 0 ] && grep -q '^floorplan: [0-9]* checks, 0 failed' $(CHECK_OUT)/floorplan_top_final.log

# Small pictures of the final layouts for the documents
.PHONY: pictures picture-units pictures-compact picture-eco2
pictures: picture-units pictures-compact
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_BASE_LEFS)" PICTURE_DEF=$(LANE_RESULTS)/6_final.def \
	PICTURE_RESOLUTION=1.5 PICTURE_FILE=$(CURDIR)/doc/images/apl_lane.png $(OPENROAD_VIEW) scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_CHECK_LEFS)" PICTURE_DEF=$(CHECK_TOP_RESULTS)/6_final.def \
	PICTURE_RESOLUTION=4 PICTURE_FILE=$(CURDIR)/doc/images/luffing_apl.png $(OPENROAD_VIEW) scripts/picture.tcl
	cp build/pictures/luffing_apl_units.png doc/images/luffing_apl_units.png
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_CHECK_LEFS)" PICTURE_DEF=$(ECO1_RESULTS)/6_final.def \
	PICTURE_AREA="0 1280 1320 1580" PICTURE_RESOLUTION=1 PICTURE_FILE=$(CURDIR)/doc/images/luffing_apl_eco1.png \
	$(OPENROAD_GUI) scripts/eco1_picture.tcl

# The compact derivative's final layout, and its cells coloured by unit
COMPACT_PICTURE_DEF ?= $(COMPACT_ECO_RESULTS)/6_final.def
pictures-compact:
	@mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_CHECK_LEFS)" PICTURE_DEF=$(COMPACT_PICTURE_DEF) \
	PICTURE_RESOLUTION=4 PICTURE_FILE=$(CURDIR)/doc/images/luffing_apl_compact.png $(OPENROAD_VIEW) scripts/picture.tcl
	$(UNIT_PICTURE_PYTHON) scripts/unit_picture.py --macros 9 --def $(COMPACT_PICTURE_DEF) \
		--out doc/images/luffing_apl_compact_units.png \
		$(addprefix --lef ,$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF))

# ECO 2: the used spares and the change's nets beside the register block
ECO2_USED = $(shell sed -n 's/^spare \(spare_[a-z0-9_]*\) .*/\1/p' build/compact_eco2/layout/edit.txt)
picture-eco2:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_CHECK_LEFS)" PICTURE_DEF=$(TOP_WORK)/results/sky130hd/$(TOP)/compact_eco2/6_final.def \
	PICTURE_INSTS="$(ECO2_USED)" PICTURE_AREA="760 680 1010 1200" PICTURE_RESOLUTION=0.5 \
	PICTURE_FILE=$(CURDIR)/doc/images/luffing_apl_compact_eco2.png $(OPENROAD_GUI) scripts/eco2_picture.tcl

# The top's placed cells coloured by unit, with the macros and the data flow
UNIT_PICTURE_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
UNIT_PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
picture-units:
	@mkdir -p build/pictures
	$(UNIT_PICTURE_PYTHON) scripts/unit_picture.py --def $(UNIT_PICTURE_DEF) --out build/pictures/luffing_apl_units.png \
		$(addprefix --lef ,$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(TOP_SRAM_VIEWS)) $(TOP_LANE_LEF))

# Hold buffer share of standard-cell area, both levels
HOLD_LANE_DEF ?= $(LANE_RESULTS)/6_final.def
HOLD_TOP_DEF ?= $(CHECK_TOP_RESULTS)/6_final.def
.PHONY: check-hold check-hold-fault
check-hold:
	python3 scripts/hold_area.py "$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef" $(HOLD_LANE_DEF) $(HOLD_TOP_DEF)

# The same check on a layout made of hold buffers must fail
check-hold-fault:
	! python3 scripts/hold_area.py "$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef" \
		tests/cases/hold_heavy.def tests/cases/hold_heavy.def 1

# Flat timing across both levels from the sign-off outputs of each, every mode and corner
SRAM_TYPICAL_LIBS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib)
SRAM_LEFS = $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef)
FLAT_CASES = func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95
.PHONY: check-flat
check-flat:
	@mkdir -p $(CHECK_OUT)
	@status=0; for case in $(FLAT_CASES); do \
		mode=$${case%%:*}; corner=$${case##*:}; \
		FLAT_TOP=$(SIGNOFF_TOP_OUT) FLAT_LANE=$(SIGNOFF_LANE_OUT) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
		FLAT_SDC=$$([ $$mode = func ] && echo $(FLAT_FUNC_SDC) || echo $(FLAT_SHIFT_SDC)) FLAT_REPORT=$(CHECK_OUT)/flat_$${mode}_$$corner \
		FLAT_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_TYPICAL_LIBS)" \
		sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
		grep '^flat:' $(CHECK_OUT)/flat_$${mode}_$$corner.log; \
	done; exit $$status

# The flat check with the main clock cut to 6 ns and the SRAM slew limit cut to 0.05 ns must fail on both
.PHONY: check-flat-fault
check-flat-fault:
	@mkdir -p $(CHECK_OUT)
	! FLAT_TOP=$(SIGNOFF_TOP_OUT) FLAT_LANE=$(SIGNOFF_LANE_OUT) FLAT_MODE=func FLAT_CORNER=ss_100C_1v60 FLAT_SRAM_SLEW_LIMIT=0.05 \
		FLAT_SDC=tests/cases/flat_short_period.sdc FLAT_REPORT=$(CHECK_OUT)/flat_fault \
		FLAT_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TYPICAL_LIBS)" \
		sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_fault.log 2>&1
	grep -q 'FAIL  setup/func' $(CHECK_OUT)/flat_fault.log
	grep -q 'FAIL  sram_slew/func' $(CHECK_OUT)/flat_fault.log
	@grep '^flat:' $(CHECK_OUT)/flat_fault.log
ifneq ($(FLAT_CLOCK_LEAF),)
	leaf=$$(sed -n 's/.*on the other leaves (worst \(.*\))$$/\1/p' $(CHECK_OUT)/flat_func_ss_100C_1v60.log); \
	test -n "$$leaf" && ! FLAT_CLOCK_LEAF=$$leaf FLAT_TOP=$(SIGNOFF_TOP_OUT) FLAT_LANE=$(SIGNOFF_LANE_OUT) FLAT_MODE=func \
		FLAT_CORNER=ss_100C_1v60 FLAT_SDC=constraints/luffing_apl.func.sdc FLAT_REPORT=$(CHECK_OUT)/flat_leaf_fault \
		FLAT_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_TYPICAL_LIBS)" \
		sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_OUT)/flat_leaf_fault.log 2>&1
	grep 'FAIL  clock_leaf/func' $(CHECK_OUT)/flat_leaf_fault.log
endif

# The power check with every clock gate held open through the idle windows must fail at the slow corner
.PHONY: check-power-fault
check-power-fault:
	! $(POWER_SETUP) POWER_WORK=$(POWER_WORK)_fault POWER_IDLE_ARGS=+open_gates bash scripts/idle_power.sh "$(POWER_SIM)"
	grep -q '^power: FAIL  ss_100C_1v60 idle .* over 15% in ' $(POWER_WORK)_fault/power_ss_100C_1v60.log

# Every level from the checkout to GDS, the sign-off command and the project's checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Scan chains traced through the final netlists, the lengths that make check-scan expects
SCAN_LENGTHS ?= $(CHECK_OUT)/scan_lengths.f
SCAN_TRACE = python3 scripts/scan_chains.py --lane $(SIGNOFF_LANE_OUT)/layout/final.v --lane-module $(CHECK_LANE_MODULE)
.PHONY: check-scan-trace check-scan-trace-fault
check-scan-trace:
	@mkdir -p $(CHECK_OUT)
	rm -f $(SCAN_LENGTHS)
	$(SCAN_TRACE) --top $(SIGNOFF_TOP_OUT)/layout/final.v --plusargs $(SCAN_LENGTHS)

# The trace of a top whose chain is cut at one scan input must fail on that chain
SCAN_CUT = $(CHECK_OUT)/scan_cut
check-scan-trace-fault:
	@mkdir -p $(SCAN_CUT)
	sed -f tests/cases/scan_cut.sed $(SIGNOFF_TOP_OUT)/layout/final.v > $(SCAN_CUT)/final.v
	test "$$(diff $(SIGNOFF_TOP_OUT)/layout/final.v $(SCAN_CUT)/final.v | grep -c "^> .*\.SCD(1'b0)")" -eq 1
	! $(SCAN_TRACE) --top $(SCAN_CUT)/final.v --plusargs $(SCAN_CUT)/lengths.f > $(SCAN_CUT)/trace.log
	@grep '^scan: FAIL' $(SCAN_CUT)/trace.log
	test "$$(grep -c '^scan: FAIL  luffing_apl chain [0-9]*  broken after' $(SCAN_CUT)/trace.log)" -eq 1
	test ! -e $(SCAN_CUT)/lengths.f
	@echo "scan: the trace failed on the cut chain, as it must"

# Scan links of the top's final layout against the lane column: no link of a chain may run over a lane
SCAN_LINKS = python3 scripts/scan_links.py --lef $(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(CHECK_LANE_LEF) \
	--lane-master $(CHECK_LANE_MODULE)
.PHONY: check-scan-links check-scan-links-fault
check-scan-links:
	@mkdir -p $(CHECK_OUT)
	$(SCAN_LINKS) --def $(CHECK_TOP_FINAL_DEF) | tee $(CHECK_OUT)/scan_links.txt; test $${PIPESTATUS[0]} -eq 0

# The same layout with one scan-only link routed over lane 2 on met5 must fail on that link alone
SCAN_LINKS_FAULT = $(CHECK_OUT)/scan_links_fault
check-scan-links-fault:
	@mkdir -p $(SCAN_LINKS_FAULT)
	awk -f tests/cases/scan_link_over_lane.awk $(CHECK_TOP_FINAL_DEF) > $(SCAN_LINKS_FAULT)/6_final.def
	test "$$(diff $(CHECK_TOP_FINAL_DEF) $(SCAN_LINKS_FAULT)/6_final.def | grep -c '^> .*NEW met5')" -eq 1
	! $(SCAN_LINKS) --def $(SCAN_LINKS_FAULT)/6_final.def > $(SCAN_LINKS_FAULT)/check.log
	test "$$(grep -c 'scan links: FAIL  .* runs over u_lane2 on met5' $(SCAN_LINKS_FAULT)/check.log)" -eq 1
	@echo "scan links: the check failed on a link routed over a lane, as it must"

# Clock insertion delay per branch for the hand-off, from the same inputs as the flat check
INSERTION_TOP ?= $(SIGNOFF_TOP_OUT)
INSERTION_LANE ?= $(SIGNOFF_LANE_OUT)
INSERTION_SDCS ?= func=$(FLAT_FUNC_SDC) shift=$(FLAT_SHIFT_SDC)
INSERTION_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
INSERTION_REPORT ?= build/handoff/insertion_delay.rpt
INSERTION_WORK ?= $(basename $(INSERTION_REPORT))
INSERTION_SETUP = INSERTION_LANE=$(INSERTION_LANE) INSERTION_CORNERS="$(INSERTION_CORNERS)" \
	INSERTION_CELL_LIBS=$(SKY130_LIB) INSERTION_MACRO_LIBS="$(SRAM_TYPICAL_LIBS)" INSERTION_TIMER="sta -no_splash -exit"
.PHONY: insertion-report insertion-report-fault
insertion-report:
	$(INSERTION_SETUP) INSERTION_TOP=$(INSERTION_TOP) INSERTION_SDCS="$(INSERTION_SDCS)" \
		INSERTION_WORK=$(INSERTION_WORK) bash scripts/insertion_report.sh $(INSERTION_REPORT)

# The report must fail on a top without parasitics and on a mode without clocks
INSERTION_FAULT = $(CHECK_OUT)/insertion_fault
insertion-report-fault:
	rm -rf $(INSERTION_FAULT) && mkdir -p $(INSERTION_FAULT)/no_parasitics/layout
	ln -s $(abspath $(INSERTION_TOP))/layout/final.v $(INSERTION_FAULT)/no_parasitics/layout/final.v
	! $(INSERTION_SETUP) INSERTION_TOP=$(INSERTION_FAULT)/no_parasitics INSERTION_SDCS="$(INSERTION_SDCS)" \
		INSERTION_WORK=$(INSERTION_FAULT)/no_parasitics bash scripts/insertion_report.sh $(INSERTION_FAULT)/no_parasitics.rpt
	grep -q 'FAIL  func ss_100C_1v60  cannot read .*/parasitics/ss_100C_1v60.spef' $(INSERTION_FAULT)/no_parasitics/func_ss_100C_1v60.log
	! $(INSERTION_SETUP) INSERTION_TOP=$(INSERTION_TOP) INSERTION_SDCS=func=tests/cases/insertion_no_clocks.sdc \
		INSERTION_CORNERS=ss_100C_1v60 INSERTION_WORK=$(INSERTION_FAULT)/no_clocks \
		bash scripts/insertion_report.sh $(INSERTION_FAULT)/no_clocks.rpt
	grep -q 'FAIL  func ss_100C_1v60  no clock clk' $(INSERTION_FAULT)/no_clocks/func_ss_100C_1v60.log
	@echo "insertion: the report failed on both bad inputs, as it must"

# Spare cells of the compact derivative: every one that the spare stage placed must be in the final layout,
# with the placed cells of the top at most 29,000 and the distance from each top cell to a cluster recorded
SPARE_LIST ?= $(COMPACT_RESULTS)/spares.txt
SPARE_MAX_CELLS ?= 29000
SPARE_CHECK = python3 scripts/spare_check.py --spares $(SPARE_LIST) $(addprefix --max-cells ,$(SPARE_MAX_CELLS)) \
	$(addprefix --unit ,$(SPARE_UNIT)) $(addprefix --unit-max ,$(SPARE_UNIT_MAX)) \
	$(addprefix --lef ,$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(CHECK_LANE_LEF))
.PHONY: check-spares check-spares-fault
check-spares:
	@mkdir -p $(CHECK_OUT)
	$(SPARE_CHECK) --def $(CHECK_TOP_FINAL_DEF) --record $(CHECK_OUT)/spares.txt

# A final layout without one spare gate must fail
SPARE_FAULT = $(CHECK_OUT)/spare_fault
check-spares-fault:
	@mkdir -p $(SPARE_FAULT)
	sed '0,/^    - spare_[a-z0-9]*_nand0 /{//d}' $(CHECK_TOP_FINAL_DEF) > $(SPARE_FAULT)/6_final.def
	test "$$(diff $(CHECK_TOP_FINAL_DEF) $(SPARE_FAULT)/6_final.def | grep -c '^< ')" -eq 1
	! $(SPARE_CHECK) --def $(SPARE_FAULT)/6_final.def > $(SPARE_FAULT)/check.log
	grep 'spares: FAIL  spare_[a-z0-9]*_nand0 (sky130_fd_sc_hd__nand2_2) is not in the final layout' $(SPARE_FAULT)/check.log
ifneq ($(SPARE_UNIT),)
	grep -v '^edge' $(SPARE_LIST) > $(SPARE_FAULT)/spares_no_edge.txt
	test "$$(diff $(SPARE_LIST) $(SPARE_FAULT)/spares_no_edge.txt | grep -c '^< edge')" -gt 0
	! python3 scripts/spare_check.py --spares $(SPARE_FAULT)/spares_no_edge.txt --unit $(SPARE_UNIT) --unit-max $(SPARE_UNIT_MAX) \
		$(addprefix --lef ,$(PLATFORM_LEF_DIR)/sky130_fd_sc_hd_merged.lef $(filter %.lef,$(COMPACT_SRAM_VIEWS)) $(CHECK_LANE_LEF)) \
		--def $(CHECK_TOP_FINAL_DEF) > $(SPARE_FAULT)/check_edge.log
	grep 'spares: FAIL  $(SPARE_UNIT) has a cell [0-9.]* um from the nearest cluster, over $(SPARE_UNIT_MAX)' $(SPARE_FAULT)/check_edge.log
endif
	@echo "spares: the check failed on a layout without one spare, as it must"

# The speed grade's placed and final top, cells coloured by unit, and its final lane
SPEED_PICTURE_LEFS = $(CHECK_BASE_LEFS) $(filter %.lef,$(SPEED_SRAM_VIEWS)) $(SPEED_LANE_LEF)
.PHONY: pictures-speed
pictures-speed:
	$(UNIT_PICTURE_PYTHON) scripts/unit_picture.py --macros 9 --def $(SPEED_RESULTS)/3_place.def \
		--out doc/images/luffing_apl_100_placed.png $(addprefix --lef ,$(filter-out %.tlef,$(SPEED_PICTURE_LEFS)))
	$(UNIT_PICTURE_PYTHON) scripts/unit_picture.py --macros 9 --def $(SPEED_ECO_RESULTS)/6_final.def \
		--out doc/images/luffing_apl_100_units.png $(addprefix --lef ,$(filter-out %.tlef,$(SPEED_PICTURE_LEFS)))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(CHECK_BASE_LEFS)" PICTURE_DEF=build/$(SPEED_LANE)/results/sky130hd/$(SPEED_LANE)/base/6_final.def \
	PICTURE_RESOLUTION=1.5 PICTURE_FILE=$(CURDIR)/doc/images/apl_lane_100.png $(OPENROAD_VIEW) scripts/picture.tcl

# Registers of the swath and result ports in their edge strips, on the final top
PORT_CHECK = $(OPENROAD_VIEW) scripts/port_registers.tcl
PORT_SETUP = PORT_LEFS="$(TOP_CHECK_LEFS)"
.PHONY: check-ports check-ports-fault
check-ports:
	@mkdir -p $(CHECK_OUT)
	$(PORT_SETUP) PORT_DEF=$(CHECK_TOP_FINAL_DEF) $(PORT_CHECK) > $(CHECK_OUT)/ports.log 2>&1; \
	status=$$?; grep '^ports:' $(CHECK_OUT)/ports.log | tail -n 12; [ $$status -eq 0 ] && grep -q '^ports: pass' $(CHECK_OUT)/ports.log

# The same check on a layout whose result edge stage's result_valid register was moved into the spine must fail
PORT_FAULT = $(CHECK_OUT)/port_fault
check-ports-fault:
	@mkdir -p $(PORT_FAULT)
	python3 scripts/port_fault.py $(CHECK_TOP_FINAL_DEF) $(PORT_FAULT)/6_final.def
	! $(PORT_SETUP) PORT_DEF=$(PORT_FAULT)/6_final.def $(PORT_CHECK) > $(PORT_FAULT)/ports.log 2>&1
	grep '^ports: FAIL  result_valid: register' $(PORT_FAULT)/ports.log

# Reset-domain crossings of the final netlist, each one listed with its reason
RESET_LIBS = $(SKY130_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TYPICAL_LIBS) $(CHECK_LANE_LIB)
RESET_CHECK = timeout 60 python3 scripts/reset_crossings.py --reasons constraints/reset_crossings.txt \
	--lane $(CHECK_LANE_MODULE) $(addprefix --lib ,$(RESET_LIBS))
.PHONY: check-resets check-resets-fault
check-resets:
	@mkdir -p $(CHECK_OUT)
	$(RESET_CHECK) --netlist $(CHECK_TOP_RESULTS)/6_final.v | tee $(CHECK_OUT)/resets.log; test $${PIPESTATUS[0]} -eq 0

# Release 1.2 from before the reset mend must fail on its three faults and on main_alive_host at reg_ack_q
RESET_FAULT = $(CHECK_OUT)/resets_fault.log
check-resets-fault:
	@mkdir -p $(CHECK_OUT)
	! $(RESET_CHECK) --netlist $(ECO1_RESULTS)/6_final.v > $(RESET_FAULT)
	grep '^resets: FAIL  [1-9][0-9]* crossings with no reason' $(RESET_FAULT)
	for register in address_q write_data_q write_q; do \
		grep -q "^resets: no reason  u_host_port.host_$$register {host} -> u_host_port.command_$$register {main} " $(RESET_FAULT) || exit 1; \
	done
	grep -q '^resets: no reason  u_host_port.read_data_q {main} -> u_host_port.reg_rdata_q {host} ' $(RESET_FAULT)
	grep -q '^resets: no reason  u_host_port.main_alive_host {main} -> u_host_port.reg_ack_q {host} ' $(RESET_FAULT)
	for sram in u_tmpl_sram0 u_tmpl_sram1; do \
		for pin in select_n_q:csb0 write_n_q:web0 address_q:addr0 write_data_q:din0; do \
			grep -q "^resets: no reason  u_tmpl_store.port0_$${pin%%:*} {main} -> $$sram.u_macro.$${pin##*:} {}" $(RESET_FAULT) || exit 1; \
		done; \
	done
	@echo "resets: the check failed on release 1.2 before the mend, naming its three faults, as it must"
