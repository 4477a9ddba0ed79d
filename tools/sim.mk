# Simulator

SIM = poppy sim
LANE_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v model/apl_model.sv \
	rtl/apl_clock_gate.sv rtl/apl_lane_template.sv rtl/apl_lane_window.sv rtl/apl_lane_score.sv \
	rtl/apl_lane_row_best.sv rtl/apl_lane_peak.sv rtl/apl_lane.sv tests/lane_tb.sv

# Lane bench at OFFSETS 12 and 16: two seeds of the default run, then the seam, junk and reset runs
LANE_BENCH_RUNS = default:1 default:2 seams:3 junk:4 reset:5
.PHONY: test-lane
test-lane:
	@mkdir -p build/tests
	@for run in $(LANE_BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; args="+seed=$$seed"; \
		[ $$test = default ] || args="$$args +test=$$test"; \
		echo "lane bench: $$test, seed $$seed"; \
		$(SIM) $(LANE_BENCH_FILES) --top apl_lane_tb --seed $$seed $$args > build/tests/lane_$${test}_$${seed}.log 2>&1; \
		status=$$?; tail -n 3 build/tests/lane_$${test}_$${seed}.log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 build/tests/lane_$${test}_$${seed}.log)" != "BENCH PASS" ]; then \
			echo "lane bench: $$test, seed $$seed FAIL"; exit 1; fi; \
	done

# Scan shift and four-state simulations of the final netlists
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_SIM = $(SIM) -DFUNCTIONAL -DUNIT_DELAY=\#0 -nospecify $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(SIGNOFF_LANE_OUT)/layout/final.v $(SIGNOFF_TOP_OUT)/layout/final.v
.PHONY: check-scan check-scan-fault
check-scan:
	@mkdir -p build/checks
	$(NETLIST_SIM) tests/scan_tb.sv --top apl_scan_tb > build/checks/scan.log 2>&1; \
	status=$$?; grep '^scan:' build/checks/scan.log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' build/checks/scan.log)" -eq 1 ]

check-scan-fault:
	@mkdir -p build/checks
	$(NETLIST_SIM) tests/scan_tb.sv --top apl_scan_tb +hold_scan_en_low > build/checks/scan_fault.log 2>&1; \
	grep '^scan:' build/checks/scan_fault.log | tail -3; grep -q '^BENCH FAIL' build/checks/scan_fault.log

.PHONY: check-xprop check-xprop-fault
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_SIM = $(SIM) tests/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(RTL_FILES)
check-xprop:
	@mkdir -p build/checks
	$(RTL_SIM) tests/xprop_tb.sv --top apl_xprop_tb > build/checks/xprop_rtl.log 2>&1; \
	status=$$?; grep '^xprop:' build/checks/xprop_rtl.log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' build/checks/xprop_rtl.log)" -eq 1 ]
	$(NETLIST_SIM) tests/xprop_tb.sv --top apl_xprop_tb > build/checks/xprop.log 2>&1; \
	status=$$?; grep '^xprop:' build/checks/xprop.log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' build/checks/xprop.log)" -eq 1 ]

check-xprop-fault:
	@mkdir -p build/checks
	$(RTL_SIM) tests/xprop_tb.sv --top apl_xprop_tb +skip_reset > build/checks/xprop_fault.log 2>&1; \
	grep '^xprop:' build/checks/xprop_fault.log | tail -3; grep -q '^BENCH FAIL' build/checks/xprop_fault.log

# Idle standard-cell power against full load
SRAM_TYPICAL_LIBS ?= $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib)
.PHONY: check-power
check-power:
	POWER_TOP=$(SIGNOFF_TOP_OUT) POWER_LANE=$(SIGNOFF_LANE_OUT) POWER_SDC=constraints/luffing_apl.func.sdc \
	POWER_LIBS="$(SKY130_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_TYPICAL_LIBS)" \
	bash scripts/idle_power.sh "$(NETLIST_SIM) model/apl_model.sv tb/apl_tb_pkg.sv tb/apl_tb.sv"
