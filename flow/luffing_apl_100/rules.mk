# Speed grade at 100 MHz, sources

SPEED := speed
SPEED_BUILD := build/$(SPEED)
SPEED_SRC := $(SPEED_BUILD)/src
SPEED_PATCHES := speed/rtl.patch speed/model.patch speed/bench.patch

# Patched copy of ECO 2's patched tree, remade when ECO 2's sum or a speed grade patch changes in content
SPEED_SUM_src := $(firstword $(shell (echo $(COMPACT_ECO2_SUM_src); cat $(SPEED_PATCHES)) | sha1sum))

.PHONY: speed-src
speed-src: $(SPEED_SRC)/stamp

$(SPEED_SRC)/stamp: $(if $(filter $(SPEED_SUM_src),$(file < $(SPEED_SRC)/stamp)),,FORCE) | $(COMPACT_ECO2_SRC)/stamp
	rm -rf $(SPEED_SRC) && mkdir -p $(SPEED_BUILD)
	cp -r $(COMPACT_ECO2_SRC) $(SPEED_SRC)
	rm $(SPEED_SRC)/stamp
	for patch in $(SPEED_PATCHES); do \
		test -s $$patch || continue; \
		echo "speed-src: applying $$patch"; \
		patch -p1 -d $(SPEED_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	echo $(SPEED_SUM_src) > $@

# Lane of the speed grade, by the lane's rules with its own name, sources, settings and build folder
SPEED_LANE := apl_lane_100
SPEED_LANE_RTL := $(addprefix $(SPEED_SRC)/rtl/,apl_lane_100.sv apl_lane_peak.sv apl_lane_row_best.sv apl_lane_score.sv \
	apl_lane_template.sv apl_lane_window.sv apl_clock_gate.sv apl_sync.sv apl_reset_sync.sv)
SPEED_LANE_MAKE = $(MAKE) --no-print-directory LANE=$(SPEED_LANE) LANE_RTL="$(SPEED_LANE_RTL)"
SPEED_LANE_STAGES := synth floorplan gpl place cts grt route final gds abstract equivalence early

.PHONY: $(addprefix speed-lane-,$(SPEED_LANE_STAGES))
$(addprefix speed-lane-,$(SPEED_LANE_STAGES)): speed-lane-%: speed-src
	$(SPEED_LANE_MAKE) lane-$*
