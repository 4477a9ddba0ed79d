# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := build/h_handoff
HANDOFF_NOTES := $(HANDOFF_WORK)/notes
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# Levels by name, as their files and constraints are named
HANDOFF_TOP ?= $(TOP)
HANDOFF_LANE ?= $(LANE)
HANDOFF_LANE_BUILD ?= $(LANE_BUILD)

# Final layouts of both levels
# They are named relative to the checkout, whereas the flow names its own targets with full paths, so
# that a hand-off never matches a flow rule and starts a layout run. Run make top-eco1 and
# make lane-abstract first.
HANDOFF_TOP_RESULTS ?= $(TOP_BUILD)/results/sky130hd/$(TOP)/eco1
HANDOFF_TOP_ODB := $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_LANE_RESULTS := $(HANDOFF_LANE_BUILD)/results/sky130hd/$(HANDOFF_LANE)/base
HANDOFF_LANE_VIEWS := $(HANDOFF_LANE_BUILD)/abstract
HANDOFF_LEFS := $(addprefix $(TOP_BUILD)/views/,$(addsuffix .lef,$(TOP_SRAMS)) $(HANDOFF_LANE).lef)
HANDOFF_SRAM_LIBS := $(addprefix $(TOP_BUILD)/views/,$(addsuffix _TT_1p8V_25C.flow.lib,$(TOP_SRAMS)))
HANDOFF_SESSION = TECH_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd.tlef SC_LEF=$(SKY130_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_ODB=$(HANDOFF_TOP_ODB)
HANDOFF_OPENROAD = $(OPENROAD_EXE) -exit -no_splash -threads 4

# Corners
comma := ,
HANDOFF_CORNERS := slow typical fast
HANDOFF_PVT_slow := ss_100C_1v60
HANDOFF_PVT_typical := tt_025C_1v80
HANDOFF_PVT_fast := ff_n40C_1v95
HANDOFF_ROLE_ss_100C_1v60 := slow
HANDOFF_ROLE_tt_025C_1v80 := typical
HANDOFF_ROLE_ff_n40C_1v95 := fast
HANDOFF_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Product files
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF)/$(HANDOFF_TOP)/,$(HANDOFF_TOP).gds $(HANDOFF_TOP).v $(HANDOFF_TOP).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)_$(corner).lib $(HANDOFF_TOP)_$(corner).spef))
HANDOFF_LANE_FILES := $(addprefix $(HANDOFF)/$(HANDOFF_LANE)/,$(HANDOFF_LANE).v $(HANDOFF_LANE).lef $(HANDOFF_LANE).gds \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)_$(corner).lib $(HANDOFF_LANE)_$(corner).spef))
HANDOFF_MODES = $(shell python3 -c 'import sys, tomllib; [print(*mode["sdc"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' $(1))

# Sign-off configuration of each level. The top's is that of the ECO, and its outputs are in
# build/signoff under the same name.
HANDOFF_TOP_SIGNOFF ?= $(TOP)_eco1
handoff_signoff_name = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_SIGNOFF),$(1))
HANDOFF_TOP_SDCS := $(call HANDOFF_MODES,signoff/$(HANDOFF_TOP_SIGNOFF).toml) $(HANDOFF_WORK)/constraints/$(HANDOFF_TOP).views.sdc
HANDOFF_LANE_SDCS := $(call HANDOFF_MODES,signoff/$(HANDOFF_LANE).toml) constraints/$(HANDOFF_LANE).abstract.sdc \
	constraints/$(HANDOFF_LANE).flow.sdc
HANDOFF_SIGNOFF_CORNERS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PVT_$(corner)))

# A written file is named LEVEL.MODE.CORNER.sdc, with the mode from its source's name, because a level can
# take a mode's file from another level (the speed grade's shift mode is release 1.1's)
handoff_mode = $(subst .,,$(suffix $(basename $(notdir $(1)))))
handoff_written = $(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),$(HANDOFF)/constraints/$(1).$(call handoff_mode,$(2)).$(corner).sdc)
HANDOFF_TOP_SDC_FILES := $(foreach sdc,$(HANDOFF_TOP_SDCS),$(call handoff_written,$(HANDOFF_TOP),$(sdc)))
HANDOFF_LANE_SDC_FILES := $(foreach sdc,$(HANDOFF_LANE_SDCS),$(call handoff_written,$(HANDOFF_LANE),$(sdc)))

# Document with the lane's budgets
HANDOFF_BUDGETS ?= doc/lane_budgets.rst
HANDOFF_BUDGETS_NOTE ?= lane boundary budgets and floorplan (document)
HANDOFF_BUDGETS_FILE := $(HANDOFF)/constraints/$(notdir $(HANDOFF_BUDGETS))

HANDOFF_SDC_FILES := $(HANDOFF_TOP_SDC_FILES) $(HANDOFF_LANE_SDC_FILES) $(HANDOFF_BUDGETS_FILE)
HANDOFF_CHECK_CORNERS := slow fast
HANDOFF_CHECK_FILES := $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF)/check/liberty_$(corner).rpt) \
	$(HANDOFF)/check/sdc_$(HANDOFF_TOP).rpt $(HANDOFF)/check/sdc_$(HANDOFF_LANE).rpt
HANDOFF_FILES := $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_CHECK_FILES)

# Note on each file for the manifest: path in the hand-off, content, source and run
handoff_note = @mkdir -p $(dir $(HANDOFF_NOTES)/$(1)) && \
	printf '%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' > $(HANDOFF_NOTES)/$(1).note
HANDOFF_TOP_RUN := top layout with ECO 1, eco1 variant (make top-eco1)
HANDOFF_LANE_RUN := lane layout (make lane-abstract)
HANDOFF_RUN := hand-off session on the final top (make handoff)

.PHONY: handoff handoff-views handoff-check handoff-check-fault handoff-sdc-check handoff-sdc-check-fault
handoff: handoff-views
	$(MAKE) --no-print-directory insertion-report
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) --notes $(HANDOFF_NOTES) $(HANDOFF_FILES:$(HANDOFF)/%=%)
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

handoff-views: $(HANDOFF_FILES)

handoff-check: $(HANDOFF_CHECK_FILES)

handoff-sdc-check: $(HANDOFF)/check/sdc_$(HANDOFF_TOP).rpt $(HANDOFF)/check/sdc_$(HANDOFF_LANE).rpt

# Top layout and netlists
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP).gds,assembled GDS: top with lanes and SRAMs merged and metal fill drawn,$<,$(HANDOFF_TOP_RUN))

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).v: $(HANDOFF_TOP_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP).v,final netlist of the top; the lanes are instances of $(HANDOFF_LANE),$<,$(HANDOFF_TOP_RUN))

$(HANDOFF)/$(HANDOFF_LANE)/$(HANDOFF_LANE).v: $(HANDOFF_LANE_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_LANE)/$(HANDOFF_LANE).v,final netlist of the module $(HANDOFF_LANE),$<,$(HANDOFF_LANE_RUN))

# Top abstract, with the supply pins checked against the sign-off's feed points
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef: $(HANDOFF_TOP_ODB) flow/scripts/handoff_lef.tcl signoff/$(HANDOFF_TOP_SIGNOFF).toml
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) HANDOFF_SOURCES=signoff/$(HANDOFF_TOP_SIGNOFF).toml HANDOFF_LEF=$@ \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	@grep '^handoff_lef:' $(HANDOFF_LOGS)/lef.log
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP).lef,LEF abstract: outline$(comma) signal pins$(comma) met5 supply pins at both ends of every strap$(comma) every layer to met5 blocked,$(HANDOFF_TOP_ODB),$(HANDOFF_RUN))

# Typical parasitics, extracted as the flow extracts the other two
$(HANDOFF_WORK)/$(HANDOFF_TOP)_typical.spef: $(HANDOFF_TOP_ODB) flow/scripts/handoff_extract.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) HANDOFF_RULES=$(HANDOFF_RCX).nom.calibre HANDOFF_SPEF=$@ \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_extract.tcl > $(HANDOFF_LOGS)/extract_typical.log 2>&1 || \
		{ tail -n 20 $(HANDOFF_LOGS)/extract_typical.log; exit 1; }
	@grep '^handoff_extract:' $(HANDOFF_LOGS)/extract_typical.log

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_typical.spef: $(HANDOFF_WORK)/$(HANDOFF_TOP)_typical.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP)_typical.spef,parasitics of the top at tt_025C_1v80 (nominal RC rules),$(HANDOFF_TOP_ODB),$(HANDOFF_RUN))

$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_TOP_RESULTS)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP)_$*.spef,parasitics of the top at $(HANDOFF_PVT_$*) ($(if $(filter slow,$*),maximum,minimum) RC rules),$<,$(HANDOFF_TOP_RUN))

# View constraints: the functional ones without the port drivers and with the scan pins left free, so that
# the view holds the arcs of both modes
$(HANDOFF_WORK)/constraints/$(HANDOFF_TOP).views.sdc: constraints/$(HANDOFF_TOP).func.sdc
	@mkdir -p $(@D)
	{ echo "# Top level, constraints for the timing views"; echo; echo "set top_scan_free 1"; \
		sed -e '1,/^$$/d' -e '/^ *set_driving_cell /d' $<; } > $@
	test $$(grep -c '^ *set_driving_cell ' $<) -eq 1
	! grep -q 'set_driving_cell' $@

# Top timing views, one session a corner, from the view constraints of that corner
.SECONDEXPANSION:
$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.lib: $(HANDOFF)/constraints/$(HANDOFF_TOP).views.$$(HANDOFF_PVT_$$*).sdc $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.spef \
    $(HANDOFF_TOP_ODB) $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_%.lib flow/scripts/handoff_liberty.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_SESSION) HANDOFF_CORNER=$* HANDOFF_SDC=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_VIEW=$@ \
		HANDOFF_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__$(HANDOFF_PVT_$*).lib $(HANDOFF_SRAM_LIBS) $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$*.lib" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || \
		{ tail -n 20 $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }
	@grep '^handoff_liberty:' $(HANDOFF_LOGS)/liberty_$*.log
	$(call handoff_note,$(HANDOFF_TOP)/$(HANDOFF_TOP)_$*.lib,Liberty timing view at $(HANDOFF_PVT_$*) with the clock trees in its arcs; SRAMs at their typical view,$(HANDOFF_TOP_ODB),$(HANDOFF_RUN))

# Lane abstract and parasitics
$(HANDOFF)/$(HANDOFF_LANE)/$(HANDOFF_LANE).%: $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE).%
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_LANE)/$(HANDOFF_LANE).$*,lane $(if $(filter lef,$*),LEF abstract: met3 signal pins on the west edge$(comma) met4 supply pins,GDS with the pin shapes also on the drawing datatype),$<,$(HANDOFF_LANE_RUN))

$(HANDOFF)/$(HANDOFF_LANE)/$(HANDOFF_LANE)_%.lib: $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_%.lib
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_LANE)/$(HANDOFF_LANE)_$*.lib,lane Liberty timing view at $(HANDOFF_PVT_$*)$(comma) written with that corner alone,$<,$(HANDOFF_LANE_RUN))

$(HANDOFF)/$(HANDOFF_LANE)/$(HANDOFF_LANE)_%.spef: $(HANDOFF_LANE_RESULTS)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,$(HANDOFF_LANE)/$(HANDOFF_LANE)_$*.spef,parasitics of the lane at $(HANDOFF_PVT_$*); read once for each instance u_lane0 to u_lane3,$<,$(HANDOFF_LANE_RUN))


# Constraints as signed off, one file for each corner
# Each session loads what sign-off times at that corner: the layout database and parasitics of the level, and at
# the top the SRAMs' typical views and the lane's timing view of the corner, in sign-off's order.
HANDOFF_SIGNOFF ?= build/signoff
handoff_signoff = $(HANDOFF_SIGNOFF)/$(call handoff_signoff_name,$(1))
HANDOFF_SIGNOFF_SRAM_LIBS := $(foreach sram,$(TOP_SRAMS),$(TOP_SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
handoff_libs = $(SKY130_LIB)/sky130_fd_sc_hd__$(2).lib \
	$(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_SIGNOFF_SRAM_LIBS) $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_$(HANDOFF_ROLE_$(2)).lib)
handoff_sdcs = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF_TOP_SDCS),$(HANDOFF_LANE_SDCS))
handoff_source = $(or $(firstword $(filter %.$(2).sdc,$(call handoff_sdcs,$(1)))),constraints/$(1).$(2).sdc)
handoff_origin = $(if $(filter views,$(2)),constraints/$(1).func.sdc with the scan pins free and without port drivers,$(call handoff_source,$(1),$(2)))

# Write the file of level $(1) for the stem MODE.CORNER
handoff_write = @mkdir -p $(@D) $(HANDOFF_LOGS) && \
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(subst .,,$(suffix $*)) HANDOFF_SDC=$< \
	HANDOFF_ORIGIN="$(call handoff_origin,$(1),$(basename $*))" HANDOFF_WRITTEN=$@ \
	HANDOFF_LIBS="$(call handoff_libs,$(1),$(subst .,,$(suffix $*)))" HANDOFF_DB=$(call handoff_signoff,$(1))/layout/final.odb \
	HANDOFF_SPEF=$(call handoff_signoff,$(1))/parasitics/$(subst .,,$(suffix $*)).spef \
	$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$(1).$*.log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/sdc_$(1).$*.log; exit 1; }; \
	grep '^handoff_sdc:' $(HANDOFF_LOGS)/sdc_$(1).$*.log && \
	{ ! grep -n 'at_mean_arrival\|mean_clock_arrival\|^ *source ' $@ || { rm $@; exit 1; }; }

$(HANDOFF)/constraints/$(HANDOFF_TOP).%.sdc: $$(call handoff_source,$(HANDOFF_TOP),$$(basename $$*)) constraints/$(HANDOFF_TOP).func.sdc \
    $$(call handoff_libs,$(HANDOFF_TOP),$$(subst .,,$$(suffix $$*))) $(call handoff_signoff,$(HANDOFF_TOP))/layout/final.odb \
    $(call handoff_signoff,$(HANDOFF_TOP))/parasitics/$$(subst .,,$$(suffix $$*)).spef scripts/handoff_sdc.tcl
	$(call handoff_write,$(HANDOFF_TOP))
	$(call handoff_note,constraints/$(HANDOFF_TOP).$*.sdc,constraints of the top$(comma) $(if $(filter views,$(basename $*)),of its timing views,mode $(basename $*)) at $(subst .,,$(suffix $*)) with the reference pins written out,$(call handoff_origin,$(HANDOFF_TOP),$(basename $*)),$(HANDOFF_RUN))

$(HANDOFF)/constraints/$(HANDOFF_LANE).%.sdc: $$(call handoff_source,$(HANDOFF_LANE),$$(basename $$*)) constraints/$(HANDOFF_LANE).func.sdc \
    $$(call handoff_libs,$(HANDOFF_LANE),$$(subst .,,$$(suffix $$*))) $(call handoff_signoff,$(HANDOFF_LANE))/layout/final.odb \
    $(call handoff_signoff,$(HANDOFF_LANE))/parasitics/$$(subst .,,$$(suffix $$*)).spef scripts/handoff_sdc.tcl
	$(call handoff_write,$(HANDOFF_LANE))
	$(call handoff_note,constraints/$(HANDOFF_LANE).$*.sdc,constraints of the lane$(comma) $(if $(filter func shift,$(basename $*)),mode $(basename $*),for $(if $(filter abstract,$(basename $*)),its timing views,placement and routing)) at $(subst .,,$(suffix $*)) with the reference pins written out,$(call handoff_origin,$(HANDOFF_LANE),$(basename $*)),$(HANDOFF_RUN))

$(HANDOFF_BUDGETS_FILE): $(HANDOFF_BUDGETS)
	@mkdir -p $(@D)
	cp $< $@
	$(call handoff_note,constraints/$(notdir $(HANDOFF_BUDGETS)),$(HANDOFF_BUDGETS_NOTE),$<,checkout at the commit above)

# Liberty check: the top's views at ss and ff against flat timing of both levels
$(HANDOFF)/check/liberty_%.rpt: $(HANDOFF)/constraints/$(HANDOFF_TOP).views.$$(HANDOFF_PVT_$$*).sdc $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_%.lib \
    $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_LANE_RESULTS)/6_final.v $(HANDOFF_TOP_RESULTS)/6_final_%.spef \
    $(HANDOFF_LANE_RESULTS)/6_final_%.spef scripts/handoff_liberty_check.py scripts/handoff_flat_ports.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)/check
	python3 scripts/handoff_liberty_check.py --corner $(HANDOFF_PVT_$*) --sdc $< --liberty $(word 2,$^) \
		--libs "$(SKY130_LIB)/sky130_fd_sc_hd__$(HANDOFF_PVT_$*).lib $(HANDOFF_SRAM_LIBS)" \
		--top-netlist $(word 3,$^) --lane-netlist $(word 4,$^) --top-spef $(word 5,$^) --lane-spef $(word 6,$^) \
		--report $(HANDOFF_WORK)/check/liberty_$*.rpt
	cp $(HANDOFF_WORK)/check/liberty_$*.rpt $@
	$(call handoff_note,check/liberty_$*.rpt,Liberty check at $(HANDOFF_PVT_$*): setup and hold of the swath$(comma) result and register inputs and clock to output against flat timing,$(word 2,$^),$(HANDOFF_RUN))

# Constraints check: the slack of every port under each written file against its source, in the same sessions,
# and each reference pin against the register that sign-off chose
HANDOFF_SDC_JOBS ?= 4
HANDOFF_MODE_NAMES = $(shell python3 -c 'import sys, tomllib; [print(mode["name"]) for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]]' $(1))
handoff_pairs = $(foreach sdc,$(2),$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),\
	$(sdc)=$(HANDOFF)/constraints/$(1).$(call handoff_mode,$(sdc)).$(corner).sdc))
handoff_sdc_check = python3 scripts/handoff_sdc_check.py --level $(1) --timer "$(HANDOFF_TIMER)" --jobs $(HANDOFF_SDC_JOBS) \
	--database $(call handoff_signoff,$(1))/layout/final.odb --parasitics $(call handoff_signoff,$(1))/parasitics \
	--signoff $(call handoff_signoff,$(1))/timing \
	$(addprefix --signed ,$(call HANDOFF_MODE_NAMES,signoff/$(call handoff_signoff_name,$(1)).toml)) \
	$(foreach corner,$(HANDOFF_SIGNOFF_CORNERS),--libs $(corner)="$(call handoff_libs,$(1),$(corner))")

$(HANDOFF)/check/sdc_$(HANDOFF_TOP).rpt: $(HANDOFF_TOP_SDCS) $(HANDOFF_TOP_SDC_FILES) scripts/handoff_sdc_check.py scripts/handoff_sdc_ports.tcl \
    $(call handoff_signoff,$(HANDOFF_TOP))/layout/final.odb
	@mkdir -p $(@D) $(HANDOFF_WORK)/check
	$(call handoff_sdc_check,$(HANDOFF_TOP)) --work $(HANDOFF_WORK)/check/sdc_$(HANDOFF_TOP) --report $(HANDOFF_WORK)/check/sdc_$(HANDOFF_TOP).rpt \
		$(call handoff_pairs,$(HANDOFF_TOP),$(HANDOFF_TOP_SDCS))
	cp $(HANDOFF_WORK)/check/sdc_$(HANDOFF_TOP).rpt $@
	$(call handoff_note,check/sdc_$(HANDOFF_TOP).rpt,constraints check of the top: slack of every port under each written file against its source and each reference pin against the sign-off record$(comma) every mode and corner,$(call handoff_signoff,$(HANDOFF_TOP))/layout/final.odb,$(HANDOFF_RUN))

$(HANDOFF)/check/sdc_$(HANDOFF_LANE).rpt: $(HANDOFF_LANE_SDCS) $(HANDOFF_LANE_SDC_FILES) scripts/handoff_sdc_check.py scripts/handoff_sdc_ports.tcl \
    $(call handoff_signoff,$(HANDOFF_LANE))/layout/final.odb
	@mkdir -p $(@D) $(HANDOFF_WORK)/check
	$(call handoff_sdc_check,$(HANDOFF_LANE)) --work $(HANDOFF_WORK)/check/sdc_$(HANDOFF_LANE) --report $(HANDOFF_WORK)/check/sdc_$(HANDOFF_LANE).rpt \
		$(call handoff_pairs,$(HANDOFF_LANE),$(HANDOFF_LANE_SDCS))
	cp $(HANDOFF_WORK)/check/sdc_$(HANDOFF_LANE).rpt $@
	$(call handoff_note,check/sdc_$(HANDOFF_LANE).rpt,constraints check of the lane: slack of every port under each written file against its source and each reference pin against the sign-off record$(comma) every mode and corner,$(call handoff_signoff,$(HANDOFF_LANE))/layout/final.odb,$(HANDOFF_RUN))

# The same check on a view written from constraints without on-chip variation must fail
HANDOFF_FAULT_VIEWS := $(HANDOFF)/constraints/$(HANDOFF_TOP).views.ss_100C_1v60.sdc
handoff-check-fault: $(HANDOFF_TOP_ODB) $(HANDOFF_FAULT_VIEWS) $(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_slow.spef
	@mkdir -p $(HANDOFF_WORK)/fault
	sed -f tests/cases/handoff_no_derate.sed $(HANDOFF_FAULT_VIEWS) > $(HANDOFF_WORK)/fault/views.sdc
	! grep -q set_timing_derate $(HANDOFF_WORK)/fault/views.sdc
	$(HANDOFF_SESSION) HANDOFF_CORNER=slow HANDOFF_SDC=$(HANDOFF_WORK)/fault/views.sdc \
		HANDOFF_SPEF=$(HANDOFF)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_slow.spef HANDOFF_VIEW=$(HANDOFF_WORK)/fault/$(HANDOFF_TOP)_slow.lib \
		HANDOFF_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIBS) $(HANDOFF_LANE_VIEWS)/$(HANDOFF_LANE)_slow.lib" \
		$(HANDOFF_OPENROAD) flow/scripts/handoff_liberty.tcl > $(HANDOFF_WORK)/fault/liberty.log 2>&1
	! python3 scripts/handoff_liberty_check.py --corner ss_100C_1v60 --sdc $(HANDOFF_FAULT_VIEWS) \
		--liberty $(HANDOFF_WORK)/fault/$(HANDOFF_TOP)_slow.lib --libs "$(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIBS)" \
		--top-netlist $(HANDOFF_TOP_RESULTS)/6_final.v --lane-netlist $(HANDOFF_LANE_RESULTS)/6_final.v \
		--top-spef $(HANDOFF_TOP_RESULTS)/6_final_slow.spef --lane-spef $(HANDOFF_LANE_RESULTS)/6_final_slow.spef \
		--report $(HANDOFF_WORK)/fault/liberty.rpt > $(HANDOFF_WORK)/fault/check.log
	grep -q 'FAIL  setup/ss_100C_1v60' $(HANDOFF_WORK)/fault/check.log
	@grep -v 'FAIL  [a-z]*/' $(HANDOFF_WORK)/fault/check.log
	@echo "handoff-check-fault: the check failed on the view without on-chip variation, as it must"

# The constraints check on a written file with one budget moved, one reference pin dropped and the scan ports'
# reference pin moved must fail on those two ports and that pin alone
HANDOFF_SDC_FAULT := $(HANDOFF_WORK)/fault/sdc
HANDOFF_SDC_FAULT_FILE := $(HANDOFF)/constraints/$(HANDOFF_TOP).func.ss_100C_1v60.sdc
HANDOFF_SDC_FAULTY := $(HANDOFF_SDC_FAULT)/$(notdir $(HANDOFF_SDC_FAULT_FILE))
handoff-sdc-check-fault: constraints/$(HANDOFF_TOP).func.sdc $(HANDOFF_SDC_FAULT_FILE) tests/cases/handoff_sdc_budget.sed
	@mkdir -p $(HANDOFF_SDC_FAULT)
	sed -f tests/cases/handoff_sdc_budget.sed $(HANDOFF_SDC_FAULT_FILE) > $(HANDOFF_SDC_FAULTY)
	grep -q -- '-max 5.5 \[get_ports result_ready\]' $(HANDOFF_SDC_FAULTY)
	grep -q -- '-clock clk -min 0.0 \[get_ports swath_ready\]' $(HANDOFF_SDC_FAULTY)
	test "$$(grep -o -- '-clock clk -reference_pin \[get_pins {[^}]*}' $(HANDOFF_SDC_FAULTY) | sort -u | wc -l)" -eq 2
	! $(call handoff_sdc_check,$(HANDOFF_TOP)) --work $(HANDOFF_SDC_FAULT)/work --report $(HANDOFF_SDC_FAULT)/check.rpt \
		$<=$(HANDOFF_SDC_FAULTY) > $(HANDOFF_SDC_FAULT)/check.log
	@cat $(HANDOFF_SDC_FAULT)/check.log
	grep -q '^func/ss_100C_1v60  *result_ready  *input  setup .* FAIL$$' $(HANDOFF_SDC_FAULT)/check.rpt
	grep -q '^func/ss_100C_1v60  *swath_ready  *output hold .* FAIL$$' $(HANDOFF_SDC_FAULT)/check.rpt
	grep -q '^func/ss_100C_1v60  *clk  *u_fit\.u_bank\.g_entry\[11\]\.design_entry_q\[28\]\S* .* FAIL$$' $(HANDOFF_SDC_FAULT)/check.rpt
	test -z "$$(grep ' FAIL$$' $(HANDOFF_SDC_FAULT)/check.rpt | grep -v ' \(result_ready\|swath_ready\) \| clk  *u_fit\.u_bank\.g_entry\[11\]\.')"
	@echo "handoff-sdc-check-fault: the check failed on the moved budget, the dropped reference pin and the moved one, as it must"

# Views of the compact derivative, in a folder of their own, from its ECO 2 layout and sign-off. Run make
# top-compact-eco2 and its sign-off first.
HANDOFF_COMPACT := build/handoff_compact
.PHONY: handoff-compact
handoff-compact:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_COMPACT) HANDOFF_WORK=build/h_handoff_compact \
		HANDOFF_TOP_RESULTS=$(TOP_BUILD)/results/sky130hd/$(TOP)/compact_eco2 HANDOFF_TOP_SIGNOFF=$(TOP)_compact_eco2 \
		TOP_SRAMS=$(TOP_TILE_MACRO) CHECK_VARIANT=compact_eco2 INSERTION_REPORT=$(HANDOFF_COMPACT)/insertion_delay.rpt \
		HANDOFF_TOP_RUN="compact derivative, ECO 2 layout on the base with spares (make top-compact-eco2)"

# Views of release 1.3 and release 2.3, from ECO 3's layouts and their sign-off. Run make top-eco3 or make
# top-compact-eco3 and its sign-off first.
HANDOFF_ECO3 := build/handoff_eco3
HANDOFF_COMPACT_ECO3 := build/handoff_compact_eco3
.PHONY: handoff-eco3 handoff-compact-eco3
handoff-eco3:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_ECO3) HANDOFF_WORK=build/h_handoff_eco3 \
		HANDOFF_TOP_RESULTS=$(TOP_BUILD)/results/sky130hd/$(TOP)/eco3 HANDOFF_TOP_SIGNOFF=$(TOP)_eco3 \
		CHECK_VARIANT=eco3 INSERTION_REPORT=$(HANDOFF_ECO3)/insertion_delay.rpt \
		HANDOFF_TOP_RUN="release 1.3, ECO 3 on the layout of release 1.2 (make top-eco3)"

handoff-compact-eco3:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_COMPACT_ECO3) HANDOFF_WORK=build/h_handoff_compact_eco3 \
		HANDOFF_TOP_RESULTS=$(TOP_BUILD)/results/sky130hd/$(TOP)/compact_eco3 HANDOFF_TOP_SIGNOFF=$(TOP)_compact_eco3 \
		TOP_SRAMS=$(TOP_TILE_MACRO) CHECK_VARIANT=compact_eco3 INSERTION_REPORT=$(HANDOFF_COMPACT_ECO3)/insertion_delay.rpt \
		HANDOFF_TOP_RUN="release 2.3, ECO 3 on the layout of release 2.2 (make top-compact-eco3)"

# Views of the speed grade, from its antenna ECO layout, its own lane and their sign-off. Run make top-speed,
# make speed-lane-abstract and the sign-off of both levels first.
HANDOFF_SPEED := build/handoff_speed
HANDOFF_SPEED_SETTINGS = HANDOFF=$(HANDOFF_SPEED) HANDOFF_WORK=build/h_handoff_speed \
	HANDOFF_TOP=$(SPEED_TOP) HANDOFF_LANE=$(SPEED_LANE) HANDOFF_LANE_BUILD=$(SPEED_LANE_BUILD) \
	HANDOFF_TOP_RESULTS=$(SPEED_TOP_BUILD)/results/sky130hd/$(SPEED_TOP)/eco HANDOFF_TOP_SIGNOFF=$(SPEED_TOP) \
	HANDOFF_BUDGETS=doc/speed.rst HANDOFF_BUDGETS_NOTE="speed grade document: lane budgets at 10 ns, cycle counts and floorplan" \
	TOP_SRAMS=$(TOP_TILE_MACRO) CHECK_VARIANT=speed INSERTION_REPORT=$(HANDOFF_SPEED)/insertion_delay.rpt \
	HANDOFF_TOP_RUN="speed grade top after its antenna ECO, eco variant (make top-speed)" \
	HANDOFF_LANE_RUN="speed grade lane layout (make speed-lane-abstract)" \
	HANDOFF_RUN="hand-off session on the final top (make handoff-speed)"

.PHONY: handoff-speed handoff-speed-check handoff-speed-sdc-check handoff-speed-check-fault handoff-speed-sdc-check-fault
handoff-speed:
	$(MAKE) --no-print-directory handoff $(HANDOFF_SPEED_SETTINGS)

# Checks and fault cases on the speed grade's views
handoff-speed-check handoff-speed-sdc-check handoff-speed-check-fault handoff-speed-sdc-check-fault: handoff-speed-%:
	$(MAKE) --no-print-directory handoff-$* $(HANDOFF_SPEED_SETTINGS)
