# Simulator

SIM = poppy sim
LANE_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v model/apl_model.sv \
	rtl/apl_clock_gate.sv rtl/apl_lane_template.sv rtl/apl_lane_window.sv rtl/apl_lane_score.sv \
	rtl/apl_lane_row_best.sv rtl/apl_lane_peak.sv rtl/apl_lane.sv tests/lane_tb.sv

# Lane bench at OFFSETS 12 and 16, two seeds
.PHONY: test-lane
test-lane:
	@mkdir -p build/tests
	@for seed in 1 2; do \
		echo "lane bench: seed $$seed"; \
		$(SIM) $(LANE_BENCH_FILES) --top apl_lane_tb --seed $$seed +seed=$$seed > build/tests/lane_$$seed.log 2>&1; \
		status=$$?; tail -n 3 build/tests/lane_$$seed.log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 build/tests/lane_$$seed.log)" != "BENCH PASS" ]; then \
			echo "lane bench: seed $$seed FAIL"; exit 1; fi; \
	done
