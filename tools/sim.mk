# Simulator

SIM = poppy sim
ELAB = poppy elab
LANE_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v model/apl_model.sv tb/apl_tb_pkg.sv \
	rtl/apl_clock_gate.sv rtl/apl_lane_template.sv rtl/apl_lane_window.sv rtl/apl_lane_score.sv \
	rtl/apl_lane_row_best.sv rtl/apl_lane_peak.sv rtl/apl_lane.sv tests/lane_tb.sv

# Lane bench at OFFSETS 8, 10 and 11 (three passes) and 12 and 16 (two passes): two seeds of the default
# run, then the seam, junk and reset runs. The workload runs at 12 and at 8 show the batch cost of
# two passes against three.
LANE_BENCH_OFFSETS = 8 10 11 12 16
LANE_BENCH_RUNS = default:1 default:2 seams:3 junk:4 reset:5
LANE_WORKLOAD_OFFSETS = 12 8
.PHONY: test-lane
test-lane:
	@mkdir -p build/tests
	@for run in $(foreach offsets,$(LANE_BENCH_OFFSETS),$(addprefix $(offsets):,$(LANE_BENCH_RUNS))) \
			$(addsuffix :workload:1,$(LANE_WORKLOAD_OFFSETS)); do \
		offsets=$${run%%:*}; rest=$${run#*:}; test=$${rest%:*}; seed=$${rest#*:}; args="+seed=$$seed"; \
		[ $$test = default ] || args="$$args +test=$$test"; \
		log=build/tests/lane_$${offsets}_$${test}_$${seed}.log; \
		echo "lane bench: OFFSETS $$offsets, $$test, seed $$seed"; \
		$(SIM) $(LANE_BENCH_FILES) --top apl_lane_tb -GOFFSETS=$$offsets --seed $$seed $$args > $$log 2>&1; \
		status=$$?; grep '^workload: tile 0\|^FIGURE anchor_cycles' $$log; tail -n 3 $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			echo "lane bench: OFFSETS $$offsets, $$test, seed $$seed FAIL"; exit 1; fi; \
	done

# Scan shift and four-state simulations of the final netlists
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
NETLIST_SIM = $(SIM) -DFUNCTIONAL -DUNIT_DELAY=\#0 -nospecify $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(SIGNOFF_LANE_OUT)/layout/final.v $(SIGNOFF_TOP_OUT)/layout/final.v
.PHONY: check-scan check-scan-fault
check-scan: check-scan-trace
	$(NETLIST_SIM) tests/scan_tb.sv --top apl_scan_tb -f $(SCAN_LENGTHS) > $(CHECK_OUT)/scan.log 2>&1; \
	status=$$?; grep '^scan:' $(CHECK_OUT)/scan.log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $(CHECK_OUT)/scan.log)" -eq 1 ]

# The bench must fail with shift held off, and on chain 9 alone where the trace counts 9 fewer flip-flops
# than the chain shifts through
SCAN_SHORT_LENGTHS = $(CHECK_OUT)/scan_lengths_short.f
check-scan-fault: check-scan-trace
	$(NETLIST_SIM) tests/scan_tb.sv --top apl_scan_tb -f $(SCAN_LENGTHS) +hold_scan_en_low > $(CHECK_OUT)/scan_fault.log 2>&1; \
	grep '^scan:' $(CHECK_OUT)/scan_fault.log | tail -3; grep -q '^BENCH FAIL' $(CHECK_OUT)/scan_fault.log
	grep -q '^scan: chain [0-9]* \(never showed its marker\|holds [0-9]* flip-flops, traced\)' $(CHECK_OUT)/scan_fault.log
	awk -f tests/cases/scan_lengths_short.awk $(SCAN_LENGTHS) > $(SCAN_SHORT_LENGTHS)
	test "$$(diff $(SCAN_LENGTHS) $(SCAN_SHORT_LENGTHS) | grep -c '^> +chain_length_9=')" -eq 1
	$(NETLIST_SIM) tests/scan_tb.sv --top apl_scan_tb -f $(SCAN_SHORT_LENGTHS) > $(CHECK_OUT)/scan_fault_short.log 2>&1; \
	grep '^scan: chain .*traced\|^scan: [0-9]* errors' $(CHECK_OUT)/scan_fault_short.log; \
	grep -q '^BENCH FAIL' $(CHECK_OUT)/scan_fault_short.log
	test "$$(grep -c '^scan: chain [0-9]* holds [0-9]* flip-flops, traced' $(CHECK_OUT)/scan_fault_short.log)" -eq 1
	grep -q '^scan: chain 9 holds [0-9]* flip-flops, traced' $(CHECK_OUT)/scan_fault_short.log

.PHONY: check-xprop check-xprop-fault check-xprop-netlist-fault
RTL_DESIGN ?= designs/luffing_apl_eco1.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(RTL_DESIGN)'))['files']))")
RTL_SIM = $(SIM) tests/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v $(RTL_FILES)
XPROP_OUT ?= $(CHECK_OUT)

# Netlist flip-flops start unknown, then all at 1
XPROP_STARTS = unknown ones
XPROP_START_OPTIONS = options=; [ $$start = ones ] && options='-initreg 1'
check-xprop:
	@mkdir -p $(XPROP_OUT)
	$(RTL_SIM) tests/xprop_tb.sv --top apl_xprop_tb > $(XPROP_OUT)/xprop_rtl.log 2>&1; \
	status=$$?; grep '^xprop:' $(XPROP_OUT)/xprop_rtl.log; \
	[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $(XPROP_OUT)/xprop_rtl.log)" -eq 1 ]
	@for start in $(XPROP_STARTS); do \
		log=$(XPROP_OUT)/xprop_netlist_$$start.log; $(XPROP_START_OPTIONS); \
		echo "xprop: netlists, flip-flops start $$start"; \
		$(NETLIST_SIM) $$options tests/xprop_tb.sv --top apl_xprop_tb > $$log 2>&1; \
		status=$$?; grep '^xprop:' $$log; \
		[ $$status -eq 0 ] && [ "$$(grep -c '^BENCH PASS' $$log)" -eq 1 ] || exit 1; \
	done

# The RTL must fail with the reset skipped, and with the framing error flag and dropped tile count left
# without reset
XPROP_FRAMING_REGS = $(XPROP_OUT)/apl_regs_framing_no_reset.sv
check-xprop-fault:
	@mkdir -p $(XPROP_OUT)
	$(RTL_SIM) tests/xprop_tb.sv --top apl_xprop_tb +skip_reset > $(XPROP_OUT)/xprop_fault.log 2>&1; \
	grep '^xprop:' $(XPROP_OUT)/xprop_fault.log | tail -3; grep -q '^BENCH FAIL' $(XPROP_OUT)/xprop_fault.log
	sed -f tests/cases/framing_no_reset.sed $(filter %/apl_regs.sv,$(RTL_FILES)) > $(XPROP_FRAMING_REGS)
	test "$$(diff $(filter %/apl_regs.sv,$(RTL_FILES)) $(XPROP_FRAMING_REGS) | grep -c '^> .*\(framing_error_q\|dropped_tiles_q\) <= ')" -eq 2
	$(filter-out %/apl_regs.sv,$(RTL_SIM)) $(XPROP_FRAMING_REGS) tests/xprop_tb.sv --top apl_xprop_tb \
		> $(XPROP_OUT)/xprop_fault_framing.log 2>&1; \
	grep '^xprop:' $(XPROP_OUT)/xprop_fault_framing.log | tail -5; grep -q '^BENCH FAIL' $(XPROP_OUT)/xprop_fault_framing.log
	grep -q '^xprop: unknown read data .* at address 01' $(XPROP_OUT)/xprop_fault_framing.log
	grep -q '^xprop: unknown read data .* at address 0b' $(XPROP_OUT)/xprop_fault_framing.log

# Netlists must fail with the reset skipped, and with the reset pin tied off at STATUS's write refused flag
# and at bit 3 of the dropped tile count that the ECO adds
XPROP_NETLIST_FAULTS = status_no_reset:01 dropped_tiles_no_reset:0b
check-xprop-netlist-fault:
	@mkdir -p $(XPROP_OUT)
	$(NETLIST_SIM) tests/xprop_tb.sv --top apl_xprop_tb +skip_reset > $(XPROP_OUT)/xprop_netlist_skip.log 2>&1; \
	grep '^xprop:' $(XPROP_OUT)/xprop_netlist_skip.log | tail -3; grep -q '^BENCH FAIL' $(XPROP_OUT)/xprop_netlist_skip.log
	@for fault in $(XPROP_NETLIST_FAULTS); do \
		case=$${fault%%:*}; address=$${fault##*:}; faulty=$(XPROP_OUT)/xprop_$$case.v; \
		sed -f tests/cases/$$case.sed $(SIGNOFF_TOP_OUT)/layout/final.v > $$faulty; \
		tied=$$(grep -c "RESET_B(1'b1)" $$faulty); \
		[ "$$tied" -eq 1 ] || { echo "xprop: FAIL  tests/cases/$$case.sed tied off $$tied reset pins, not one"; exit 1; }; \
		for start in $(XPROP_STARTS); do \
			log=$(XPROP_OUT)/xprop_netlist_fault_$${case}_$$start.log; $(XPROP_START_OPTIONS); \
			echo "xprop: netlist with tests/cases/$$case.sed, flip-flops start $$start"; \
			$(filter-out $(SIGNOFF_TOP_OUT)/layout/final.v,$(NETLIST_SIM)) $$faulty $$options \
				tests/xprop_tb.sv --top apl_xprop_tb > $$log 2>&1; \
			grep '^xprop:' $$log | tail -3; \
			grep -q "^xprop: .*read data .* at address $$address" $$log && grep -q '^BENCH FAIL' $$log || exit 1; \
		done; \
	done

# Idle standard-cell power against full load, over the workload's quiet spans and its marked window. The share
# is judged at ss_100C_1v60 and full load in mW is reported at tt_025C_1v80, each with its own SPEF.
SRAM_TYPICAL_LIBS ?= $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib)
POWER_TOP ?= $(SIGNOFF_TOP_OUT)
POWER_LANE ?= $(SIGNOFF_LANE_OUT)
POWER_WORK ?= $(CHECK_OUT)/power
POWER_BENCH ?= $(ECO1_SRC)/model/apl_model.sv $(ECO1_SRC)/tb/apl_tb_pkg.sv $(ECO1_SRC)/tb/apl_tb.sv
POWER_THREADS ?= 4
POWER_SIM = $(filter-out %/final.v,$(NETLIST_SIM)) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	$(POWER_LANE)/layout/final.v $(POWER_TOP)/layout/final.v $(POWER_BENCH)
POWER_SETUP = POWER_TOP=$(POWER_TOP) POWER_LANE=$(POWER_LANE) POWER_SDC=$(FLAT_FUNC_SDC) \
	POWER_KIT_LIB=$(SKY130_LIB) POWER_MACRO_LIBS="$(SRAM_TYPICAL_LIBS)"
.PHONY: check-power
check-power:
	$(POWER_SETUP) POWER_WORK=$(POWER_WORK) bash scripts/idle_power.sh "$(POWER_SIM)"

# Top bench of the compact derivative, every run of its design file, in the simulator, which also checks the
# RTL's assertions (the shadow order among them)
COMPACT_DESIGN = designs/luffing_apl_compact.json
design_list = $(shell python3 -c "import json; d = json.load(open('$(1)')); print(' '.join($(2)))")
.PHONY: test-compact
test-compact: compact-src
	@mkdir -p build/tests
	@files="tests/models/sky130_fd_sc_hd__sdlclkp_2.v $(call design_list,$(COMPACT_DESIGN),d['bench']['files'][:1] + d['files'] + d['bench']['files'][1:])"; \
	python3 -c "import json; [print(run) for run in json.load(open('$(COMPACT_DESIGN)'))['bench']['plusargs']]" | \
	while read -r run; do \
		name=$$(echo $$run | sed 's/+test=//; s/ +seed=/_/'); log=build/tests/compact_$$name.log; \
		echo "compact bench: $$run"; \
		$(SIM) $$files --top apl_tb --threads 4 $$run +period_ns=12.5 > $$log 2>&1; status=$$?; tail -n 1 $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ] || grep -q 'ProcAssertFail' $$log; then \
			echo "compact bench: $$run FAIL"; exit 1; fi; \
	done

# The spread run must fail on the assertion with a loader that does not wait for each lane's copy
COMPACT_FAULT = build/tests/compact_fault
.PHONY: test-compact-fault
test-compact-fault: compact-src
	@mkdir -p $(COMPACT_FAULT)
	sed -f tests/cases/loader_no_wait.sed $(COMPACT_SRC)/rtl/apl_sequencer.sv > $(COMPACT_FAULT)/apl_sequencer.sv
	test "$$(diff $(COMPACT_SRC)/rtl/apl_sequencer.sv $(COMPACT_FAULT)/apl_sequencer.sv | grep -c '^> .*assign load_go')" -eq 1
	files="tests/models/sky130_fd_sc_hd__sdlclkp_2.v $(subst $(COMPACT_SRC)/rtl/apl_sequencer.sv,$(COMPACT_FAULT)/apl_sequencer.sv,$(call design_list,$(COMPACT_DESIGN),d['bench']['files'][:1] + d['files'] + d['bench']['files'][1:]))"; \
	$(SIM) $$files --top apl_tb --threads 4 \
		+test=spread +seed=2 +period_ns=12.5 > $(COMPACT_FAULT)/spread.log 2>&1; \
	! grep -q '^BENCH PASS' $(COMPACT_FAULT)/spread.log
	grep -q 'apl_sequencer_rows.sv.*ProcAssertFail' $(COMPACT_FAULT)/spread.log
	@echo "compact bench: the spread run failed on the shadow-order assertion with a loader that does not wait, as it must"

# The compact derivative at other sizes. The size targets define APL_OFFSETS, which the bench passes on to
# the top, and every record and search is checked against the model at that size. Sign-off's build leaves
# it undefined and runs the top at its default size. Two simulations run at once, with the seeds of the
# design file.
COMPACT_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
	$(call design_list,$(COMPACT_DESIGN),d['bench']['files'][:1] + d['files'] + d['bench']['files'][1:])
COMPACT_SIZES = 8 10 11 12 16
COMPACT_SIZE_RUNS = workload:1 spread:2 reset_main:3 reset_host:4 reset_both:5 edges:7 degenerate:8 random:10
COMPACT_SHORT_SIZES = 8 11 16
COMPACT_SHORT_RUNS = workload:1 edges:7
COMPACT_SIZE_OUT = build/tests/compact_sizes
compact_size_logs = $(foreach size,$(1),$(foreach run,$(2),$(COMPACT_SIZE_OUT)/$(size)_$(subst :,_,$(run)).log))

.PHONY: test-compact-sizes test-compact-sizes-short
test-compact-sizes: compact-src
	@rm -f $(COMPACT_SIZE_OUT)/*.log
	@$(MAKE) --no-print-directory -j 2 -k $(call compact_size_logs,$(COMPACT_SIZES),$(COMPACT_SIZE_RUNS)) || \
		{ echo "compact sizes: FAIL"; exit 1; }
	@echo "compact sizes: $(words $(call compact_size_logs,$(COMPACT_SIZES),$(COMPACT_SIZE_RUNS))) runs at OFFSETS $(COMPACT_SIZES) passed"

test-compact-sizes-short: compact-src
	@rm -f $(COMPACT_SIZE_OUT)/*.log
	@$(MAKE) --no-print-directory -j 2 -k $(call compact_size_logs,$(COMPACT_SHORT_SIZES),$(COMPACT_SHORT_RUNS)) || \
		{ echo "compact sizes: FAIL"; exit 1; }
	@echo "compact sizes: $(words $(call compact_size_logs,$(COMPACT_SHORT_SIZES),$(COMPACT_SHORT_RUNS))) runs at OFFSETS $(COMPACT_SHORT_SIZES) passed"

# A log's name gives the size, the run and its seed
$(COMPACT_SIZE_OUT)/%.log: FORCE
	@mkdir -p $(@D)
	@name=$*; size=$${name%%_*}; rest=$${name#*_}; test=$${rest%_*}; seed=$${rest##*_}; \
	echo "compact sizes: OFFSETS $$size, $$test, seed $$seed"; \
	$(SIM) $(COMPACT_BENCH_FILES) -DAPL_OFFSETS=$$size --top apl_tb --threads 4 +test=$$test +seed=$$seed \
		+period_ns=12.5 > $@ 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $@)" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|ProcAssertFail' $@; then \
		grep -m 3 '^MISMATCH' $@; echo "compact sizes: OFFSETS $$size, $$test, seed $$seed FAIL, see $@"; exit 1; fi; \
	grep '^FIGURE [a-z_]*anchor_cycles' $@ | sort -u | sed "s/^/compact sizes: OFFSETS $$size, /"; \
	echo "compact sizes: OFFSETS $$size, $$test, seed $$seed: $$(tail -n 2 $@ | head -n 1)"

# The host run must fail with a template store that takes a host write for a read. A template write
# withdrawn before its acknowledge then raises the read done flag in the cycle in which the register read
# right behind it is performed, and that read returns the template store's read data.
COMPACT_MUTANT = build/tests/compact_mutant
.PHONY: test-compact-mutants
test-compact-mutants: compact-src
	@mkdir -p $(COMPACT_MUTANT)
	sed -f tests/cases/tmpl_read_on_write.sed $(COMPACT_SRC)/rtl/apl_tmpl_store.sv > $(COMPACT_MUTANT)/apl_tmpl_store.sv
	test "$$(diff $(COMPACT_SRC)/rtl/apl_tmpl_store.sv $(COMPACT_MUTANT)/apl_tmpl_store.sv | grep -c '^> .*read_cycle_q <=')" -eq 1
	$(SIM) $(subst $(COMPACT_SRC)/rtl/apl_tmpl_store.sv,$(COMPACT_MUTANT)/apl_tmpl_store.sv,$(COMPACT_BENCH_FILES)) \
		--top apl_tb --threads 4 +test=host +seed=6 +period_ns=12.5 > $(COMPACT_MUTANT)/host.log 2>&1; \
	grep -m 2 '^MISMATCH' $(COMPACT_MUTANT)/host.log; ! grep -q '^BENCH PASS' $(COMPACT_MUTANT)/host.log
	grep -q '^MISMATCH.* read right behind a withdrawn template write' $(COMPACT_MUTANT)/host.log
	@echo "compact bench: the host run failed with a template store that takes a write for a read, as it must"

# The lane's template input register loading in every cycle changes no output. Only the shadow banks read
# that register, through gates opened by the registered tmpl_valid, so a bank takes it only in the cycle after
# a load that both versions make. The probe runs the twelve runs with and without it and compares a trace
# of the ports, then runs the lane bench, whose junk run drives random template words while tmpl_valid is low.
COMPACT_PROBE = build/tests/compact_probe
COMPACT_PROBE_LANE = $(COMPACT_PROBE)/apl_lane.sv
.PHONY: probe-compact-lane-template
probe-compact-lane-template: compact-src
	@mkdir -p $(COMPACT_PROBE)
	sed -f tests/cases/lane_template_every_cycle.sed $(COMPACT_SRC)/rtl/apl_lane.sv > $(COMPACT_PROBE_LANE)
	test "$$(diff $(COMPACT_SRC)/rtl/apl_lane.sv $(COMPACT_PROBE_LANE) | grep -c "^> .*end else if (1'b1) begin")" -eq 1
	@python3 -c "import json; [print(run) for run in json.load(open('$(COMPACT_DESIGN)'))['bench']['plusargs']]" | \
	while read -r run; do \
		name=$$(echo $$run | sed 's/+test=//; s/ +seed=/_/'); \
		echo "probe: $$run, with and without the mutant"; \
		$(SIM) $(COMPACT_BENCH_FILES) tests/cases/port_trace.sv --top apl_port_trace --threads 4 $$run \
			+period_ns=12.5 > $(COMPACT_PROBE)/$${name}_clean.log 2>&1 & \
		$(SIM) $(subst $(COMPACT_SRC)/rtl/apl_lane.sv,$(COMPACT_PROBE_LANE),$(COMPACT_BENCH_FILES)) \
			tests/cases/port_trace.sv --top apl_port_trace --threads 4 $$run \
			+period_ns=12.5 > $(COMPACT_PROBE)/$${name}_mutant.log 2>&1; \
		wait; \
		for kind in clean mutant; do \
			log=$(COMPACT_PROBE)/$${name}_$$kind.log; \
			[ "$$(grep -v '^trace:' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL\|ProcAssertFail' $$log || \
				{ echo "probe: $$run $$kind FAIL, see $$log"; exit 1; }; \
		done; \
		grep '^trace:' $(COMPACT_PROBE)/$${name}_clean.log > $(COMPACT_PROBE)/$${name}_clean.trace; \
		grep '^trace:' $(COMPACT_PROBE)/$${name}_mutant.log > $(COMPACT_PROBE)/$${name}_mutant.trace; \
		cmp -s $(COMPACT_PROBE)/$${name}_clean.trace $(COMPACT_PROBE)/$${name}_mutant.trace || \
			{ echo "probe: $$run, the ports differ"; diff $(COMPACT_PROBE)/$${name}_clean.trace $(COMPACT_PROBE)/$${name}_mutant.trace | head -4; exit 1; }; \
		echo "probe: both pass, $$(tail -n 1 $(COMPACT_PROBE)/$${name}_clean.trace | sed 's/^trace: //')"; \
	done
	@for run in $(LANE_BENCH_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; args="+seed=$$seed"; [ $$test = default ] || args="$$args +test=$$test"; \
		log=$(COMPACT_PROBE)/lane_$${test}_$$seed.log; \
		echo "probe: lane bench with the mutant, $$test, seed $$seed"; \
		$(SIM) $(subst rtl/apl_lane.sv,$(COMPACT_PROBE_LANE),$(LANE_BENCH_FILES)) --top apl_lane_tb --seed $$seed $$args \
			> $$log 2>&1; \
		[ $$? -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || { echo "probe: lane bench $$test FAIL, see $$log"; exit 1; }; \
	done
	@echo "probe: the twelve runs and the lane bench pass with the lane's template register loading in every cycle, with the same port traces"

# The derivative's top elaborates at every size from 8 to 16 and stops at 7 and 17
.PHONY: test-compact-elab
test-compact-elab: compact-src
	@mkdir -p build/tests/compact_elab
	@for size in 7 8 9 10 11 12 13 14 15 16 17; do \
		log=build/tests/compact_elab/$$size.log; \
		$(ELAB) $(COMPACT_BENCH_FILES) --top luffing_apl -GOFFSETS=$$size > $$log 2>&1; status=$$?; \
		if [ $$size -ge 8 ] && [ $$size -le 16 ]; then \
			[ $$status -eq 0 ] || { echo "compact elab: OFFSETS $$size FAIL, see $$log"; exit 1; }; \
			echo "compact elab: OFFSETS $$size elaborates"; \
		else \
			[ $$status -ne 0 ] && grep -q "error: .error: luffing_apl: OFFSETS = $$size, outside 8 to 16" $$log || \
				{ echo "compact elab: OFFSETS $$size FAIL, not stopped by the range check, see $$log"; exit 1; }; \
			echo "compact elab: OFFSETS $$size stopped by the range check"; \
		fi; \
	done

# Top bench of ECO 2 on the compact derivative, every run of its design file, with the RTL's assertions
COMPACT_ECO2_DESIGN = designs/luffing_apl_compact_eco2.json
COMPACT_ECO2_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
	$(call design_list,$(COMPACT_ECO2_DESIGN),d['bench']['files'][:1] + d['files'] + d['bench']['files'][1:])
COMPACT_ECO2_RUNS = $(call design_list,$(COMPACT_ECO2_DESIGN),[run.replace(' ', ',') for run in d['bench']['plusargs']])
compact_eco2_failed = [ "$$(tail -n 1 $(1))" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|ProcAssertFail' $(1)

.PHONY: test-compact-eco2
test-compact-eco2: compact-eco2-src
	@mkdir -p build/tests
	@start=$$(date +%s.%N); \
	for run in $(COMPACT_ECO2_RUNS); do \
		args=$$(echo $$run | tr , ' '); name=$$(echo $$args | sed 's/+test=//; s/ +seed=/_/'); \
		log=build/tests/compact_eco2_$$name.log; \
		echo "compact eco2 bench: $$args"; \
		$(SIM) $(COMPACT_ECO2_BENCH_FILES) --top apl_tb --threads 4 $$args +period_ns=12.5 > $$log 2>&1; status=$$?; \
		grep "^run .*STATUS\[6\] checked" $$log; tail -n 1 $$log; \
		if [ $$status -ne 0 ] || $(call compact_eco2_failed,$$log); then \
			grep -m 3 '^MISMATCH' $$log; echo "compact eco2 bench: $$args FAIL, see $$log"; exit 1; fi; \
	done; \
	echo "compact eco2 bench: $(words $(COMPACT_ECO2_RUNS)) runs passed in $$(echo "$$(date +%s.%N) - $$start" | bc | cut -d. -f1) s"

# The stall cases must fail on a copy of the register file whose result stall flag never sets
COMPACT_ECO2_FAULT = build/tests/compact_eco2_fault
.PHONY: test-compact-eco2-fault
test-compact-eco2-fault: compact-eco2-src
	@mkdir -p $(COMPACT_ECO2_FAULT)
	sed -f tests/cases/stall_never_set.sed $(COMPACT_ECO2_SRC)/rtl/apl_regs.sv > $(COMPACT_ECO2_FAULT)/apl_regs.sv
	test "$$(diff $(COMPACT_ECO2_SRC)/rtl/apl_regs.sv $(COMPACT_ECO2_FAULT)/apl_regs.sv | grep -c "^> .*end else if (1'b0) begin")" -eq 1
	$(SIM) $(subst $(COMPACT_ECO2_SRC)/rtl/apl_regs.sv,$(COMPACT_ECO2_FAULT)/apl_regs.sv,$(COMPACT_ECO2_BENCH_FILES)) \
		--top apl_tb --threads 4 +test=backpressure +seed=9 +period_ns=12.5 > $(COMPACT_ECO2_FAULT)/backpressure.log 2>&1; \
	grep -m 3 '^MISMATCH.*STATUS\[6\]' $(COMPACT_ECO2_FAULT)/backpressure.log; \
	! grep -q '^BENCH PASS' $(COMPACT_ECO2_FAULT)/backpressure.log
	grep -q '^MISMATCH.* read after the set: STATUS\[6\] reads 0' $(COMPACT_ECO2_FAULT)/backpressure.log
	@echo "compact eco2 bench: the stall case failed with a result stall flag that never sets, as it must"

# Mutants of the result stall logic, one changed line each from a sed script. Every mutant must make a run
# fail. The backpressure run, which holds the stall cases, goes first, then the others in the design file's
# order, two mutants at a time.
COMPACT_ECO2_MUTANT = build/tests/compact_eco2_mutants
COMPACT_ECO2_MUTANTS = $(patsubst tests/cases/%.sed,%,$(sort $(wildcard tests/cases/stall_*.sed)))
COMPACT_ECO2_MUTANT_RUNS = $(filter +test=backpressure%,$(COMPACT_ECO2_RUNS)) \
	$(filter-out +test=backpressure%,$(COMPACT_ECO2_RUNS))

.PHONY: test-compact-eco2-mutants
test-compact-eco2-mutants: compact-eco2-src
	@rm -rf $(COMPACT_ECO2_MUTANT) && mkdir -p $(COMPACT_ECO2_MUTANT)
	@$(MAKE) --no-print-directory -j 2 -k $(addprefix $(COMPACT_ECO2_MUTANT)/,$(addsuffix .verdict,$(COMPACT_ECO2_MUTANTS))) || \
		{ echo "compact eco2 mutants: FAIL"; exit 1; }
	@survivors=$$(cat $(COMPACT_ECO2_MUTANT)/*.verdict | grep -c 'survived'); \
	echo "compact eco2 mutants: $$(($(words $(COMPACT_ECO2_MUTANTS)) - survivors)) of $(words $(COMPACT_ECO2_MUTANTS)) caught"; \
	[ $$survivors -eq 0 ]

# A mutant's folder holds its RTL file, the logs of its runs and its verdict
$(COMPACT_ECO2_MUTANT)/%.verdict: FORCE
	@name=$*; dir=$(COMPACT_ECO2_MUTANT)/$$name; mkdir -p $$dir; \
	case $$name in stall_idle_*|stall_waiting_*|stall_hold_*|stall_bank_*) module=apl_sequencer;; *) module=apl_regs;; esac; \
	original=$(COMPACT_ECO2_SRC)/rtl/$$module.sv; \
	sed -f tests/cases/$$name.sed $$original > $$dir/$$module.sv; \
	changed=$$(diff $$original $$dir/$$module.sv | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "compact eco2 mutants: $$name changed $$changed lines of $$module.sv, not one"; exit 1; fi; \
	files=$$(echo "$(COMPACT_ECO2_BENCH_FILES)" | sed "s#$$original#$$dir/$$module.sv#"); \
	for run in $(COMPACT_ECO2_MUTANT_RUNS); do \
		args=$$(echo $$run | tr , ' '); test=$$(echo $$run | sed 's/+test=//; s/,.*//'); log=$$dir/$$test.log; \
		$(SIM) $$files --top apl_tb --threads 2 $$args +period_ns=12.5 > $$log 2>&1; \
		grep -q '^run .*: seed' $$log || { echo "compact eco2 mutants: $$name did not build, see $$log"; exit 1; }; \
		if $(call compact_eco2_failed,$$log); then \
			echo "$$name: caught by the $$test run, $$(grep -m 1 '^MISMATCH' $$log | sed 's/^MISMATCH at [0-9.]* ns: //')" > $@; \
			echo "compact eco2 mutants: $$(cat $@)"; exit 0; fi; \
	done; \
	echo "$$name: survived every run" > $@; echo "compact eco2 mutants: $$(cat $@)"

# Speed grade benches at 10 ns: the top bench, every run of its design file, and the lane bench at OFFSETS 12
SPEED_DESIGN = designs/luffing_apl_100.json
SPEED_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
	$(call design_list,$(SPEED_DESIGN),d['bench']['files'][:1] + d['files'] + d['bench']['files'][1:])
SPEED_RUNS = $(call design_list,$(SPEED_DESIGN),[run.replace(' ', ',') for run in d['bench']['plusargs']])
SPEED_LANE_DESIGN = designs/apl_lane_100.json
SPEED_LANE_BENCH_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v \
	$(call design_list,$(SPEED_LANE_DESIGN),d['bench']['files'][:2] + d['files'] + d['bench']['files'][2:])
SPEED_LANE_RUNS = $(call design_list,$(SPEED_LANE_DESIGN),[run.replace(' ', ',') for run in d['bench']['plusargs']])
SPEED_LANE_BENCH_INC = $(addprefix -I ,$(call design_list,$(SPEED_LANE_DESIGN),d['bench']['inc']))

.PHONY: test-speed test-speed-lane
test-speed: speed-src
	@mkdir -p build/tests
	@start=$$(date +%s.%N); \
	for run in $(SPEED_RUNS); do \
		args=$$(echo $$run | tr , ' '); name=$$(echo $$args | sed 's/+test=//; s/ +seed=/_/'); \
		log=build/tests/speed_$$name.log; \
		echo "speed grade bench: $$args"; \
		$(SIM) $(SPEED_BENCH_FILES) --top apl_tb --threads 4 $$args +period_ns=10 +scan_release > $$log 2>&1; status=$$?; \
		grep "^FIGURE" $$log; tail -n 1 $$log; \
		if [ $$status -ne 0 ] || $(call compact_eco2_failed,$$log); then \
			grep -m 3 '^MISMATCH\|^ERROR\|FAIL' $$log; echo "speed grade bench: $$args FAIL, see $$log"; exit 1; fi; \
	done; \
	echo "speed grade bench: $(words $(SPEED_RUNS)) runs passed in $$(echo "$$(date +%s.%N) - $$start" | bc | cut -d. -f1) s"

test-speed-lane: speed-src
	@mkdir -p build/tests
	@for run in $(SPEED_LANE_RUNS); do \
		args=$$(echo $$run | tr , ' '); name=$$(echo $$args | sed 's/+test=//; s/+seed=//; s/ /_/g'); \
		log=build/tests/speed_lane_$$name.log; \
		echo "speed grade lane bench: $$args"; \
		$(SIM) $(SPEED_LANE_BENCH_INC) $(SPEED_LANE_BENCH_FILES) --top apl_lane_tb $$args +period_ns=10 > $$log 2>&1; status=$$?; \
		grep '^FIGURE anchor_cycles' $$log; tail -n 1 $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			echo "speed grade lane bench: $$args FAIL, see $$log"; exit 1; fi; \
	done

# Lane 0's replay in the speed grade's lane bench, generated from a trace of lane 0's ports in the top's workload
# run. The check generates it again into build/ and compares it with the committed file. The trace check runs
# the lane bench's workload run with the same trace and compares both traces edge by edge. Each fault target
# must fail with a copy of the replay whose pattern words arrive with their mask words.
SPEED_REPLAY = tests/cases/apl_lane_100_replay.svh
SPEED_REPLAY_WORK = build/tests/speed_replay
SPEED_REPLAY_FAULT = tests/cases/replay_pattern_with_mask.sed
SPEED_REPLAY_COMMITTED ?= $(SPEED_REPLAY)
SPEED_REPLAY_INC ?=
SPEED_REPLAY_TOP = $(SIM) $(SPEED_BENCH_FILES) tests/cases/lane_trace.sv --top apl_lane_trace --threads 4
SPEED_REPLAY_LANE = $(SIM) $(addprefix -I ,$(SPEED_REPLAY_INC)) $(SPEED_LANE_BENCH_INC) $(SPEED_LANE_BENCH_FILES) \
	tests/cases/lane_trace.sv -DLANE_TRACE_BENCH --top apl_lane_trace --threads 4
speed_replay = python3 scripts/lane_replay.py $(1) --top "$(SPEED_REPLAY_TOP)" --lane "$(SPEED_REPLAY_LANE)" \
	--period-ns 10 --work $(2)

# Copy the replay with its pattern lead set to 0, one line changed
speed_replay_fault_copy = mkdir -p $(1) && sed -f $(SPEED_REPLAY_FAULT) $(SPEED_REPLAY) > $(1)/$(notdir $(SPEED_REPLAY)) && \
	test "$$(diff $(SPEED_REPLAY) $(1)/$(notdir $(SPEED_REPLAY)) | grep -c '^> ')" -eq 1

.PHONY: speed-lane-replay check-speed-lane-replay check-speed-lane-replay-fault check-speed-lane-trace \
	check-speed-lane-trace-fault
speed-lane-replay: speed-src
	$(call speed_replay,generate,$(SPEED_REPLAY_WORK)/generate) --out $(SPEED_REPLAY)

check-speed-lane-replay: speed-src
	$(call speed_replay,generate,$(SPEED_REPLAY_WORK)/check) --out $(SPEED_REPLAY_WORK)/check/$(notdir $(SPEED_REPLAY))
	@if diff $(SPEED_REPLAY_COMMITTED) $(SPEED_REPLAY_WORK)/check/$(notdir $(SPEED_REPLAY)); then \
		echo "replay: $(SPEED_REPLAY_COMMITTED) matches the top"; \
	else echo "replay: FAIL  $(SPEED_REPLAY_COMMITTED) differs from the top's, run make speed-lane-replay"; exit 1; fi

check-speed-lane-replay-fault: speed-src
	$(call speed_replay_fault_copy,$(SPEED_REPLAY_WORK)/fault)
	! $(MAKE) --no-print-directory check-speed-lane-replay SPEED_REPLAY_COMMITTED=$(SPEED_REPLAY_WORK)/fault/$(notdir $(SPEED_REPLAY)) \
		> $(SPEED_REPLAY_WORK)/fault/check.log 2>&1
	grep "^replay: FAIL  .* differs from the top's" $(SPEED_REPLAY_WORK)/fault/check.log
	@echo "replay: the check failed on a copy with its pattern lead changed, as it must"

check-speed-lane-trace: speed-src
	$(call speed_replay,compare,$(SPEED_REPLAY_WORK)/trace)

check-speed-lane-trace-fault: speed-src
	$(call speed_replay_fault_copy,$(SPEED_REPLAY_WORK)/trace_fault)
	! $(MAKE) --no-print-directory check-speed-lane-trace SPEED_REPLAY_INC=$(SPEED_REPLAY_WORK)/trace_fault \
		SPEED_REPLAY_WORK=$(SPEED_REPLAY_WORK)/trace_fault > $(SPEED_REPLAY_WORK)/trace_fault/check.log 2>&1
	grep '^replay: edge [0-9]* differs in tmpl_pattern$$' $(SPEED_REPLAY_WORK)/trace_fault/check.log
	grep "^replay: FAIL  the lane bench's replay differs" $(SPEED_REPLAY_WORK)/trace_fault/check.log
	@echo "replay: the trace check failed with the pattern words moved onto their mask words, as it must"

# Mutants of the speed grade's new logic (score stage, lane reset stages, template pipeline register, result
# edge stage, framing events and ingest input stage), one changed line each from a sed script. Each runs the
# design file's runs in order until one fails, two mutants at a time. A mutant in SPEED_MUTANTS_FREE may
# survive, and every other survivor fails the target.
SPEED_MUTANT = build/tests/speed_mutants
SPEED_MUTANTS = $(patsubst tests/cases/%.sed,%,$(sort $(wildcard tests/cases/speed_*.sed)))

# Every mutant must be caught. The reset stage without its scan_mode bypass is caught by the scan phase of the
# reset_main run, whose release of rst_n in scan mode these runs switch on (+scan_release); the sign-off
# command's runs leave it out.
SPEED_MUTANTS_FREE =

.PHONY: test-speed-mutants
test-speed-mutants: speed-src
	@rm -rf $(SPEED_MUTANT) && mkdir -p $(SPEED_MUTANT)
	@$(MAKE) --no-print-directory -j 2 -k $(addprefix $(SPEED_MUTANT)/,$(addsuffix .verdict,$(SPEED_MUTANTS))) || \
		{ echo "speed grade mutants: FAIL"; exit 1; }
	@survivors=$$(grep -l 'survived' $(SPEED_MUTANT)/*.verdict | xargs -r -n 1 basename | sed 's/\.verdict$$//'); \
	missed=; \
	echo "speed grade mutants: $$(($(words $(SPEED_MUTANTS)) - $$(echo $$survivors | wc -w))) of $(words $(SPEED_MUTANTS)) caught"; \
	for name in $$survivors; do \
		if echo " $(SPEED_MUTANTS_FREE) " | grep -q " $$name "; then echo "speed grade mutants: $$name survived, allowed"; \
		else echo "speed grade mutants: $$name survived and must be caught"; missed="$$missed $$name"; fi; \
	done; \
	[ -z "$$missed" ]

# A mutant's folder holds its RTL file, the logs of its runs and its verdict
$(SPEED_MUTANT)/%.verdict: FORCE
	@name=$*; dir=$(SPEED_MUTANT)/$$name; mkdir -p $$dir; \
	case $$name in \
		speed_score_*) module=apl_lane_score;; \
		speed_reset_lane_* | speed_result_*) module=luffing_apl;; \
		speed_framing_* | speed_ingest_*) module=apl_ingest;; \
		speed_reset_*) module=apl_reset_stage;; \
		*) module=apl_sequencer_rows;; \
	esac; \
	original=$(SPEED_SRC)/rtl/$$module.sv; \
	sed -f tests/cases/$$name.sed $$original > $$dir/$$module.sv; \
	changed=$$(diff $$original $$dir/$$module.sv | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "speed grade mutants: $$name changed $$changed lines of $$module.sv, not one"; exit 1; fi; \
	files=$$(echo "$(SPEED_BENCH_FILES)" | sed "s#$$original#$$dir/$$module.sv#"); \
	for run in $(SPEED_RUNS); do \
		args=$$(echo $$run | tr , ' '); test=$$(echo $$run | sed 's/+test=//; s/,.*//'); log=$$dir/$$test.log; \
		$(SIM) $$files --top apl_tb --threads 2 $$args +period_ns=10 +scan_release > $$log 2>&1; \
		grep -q '^run .*: seed' $$log || { echo "speed grade mutants: $$name did not build, see $$log"; exit 1; }; \
		if $(call compact_eco2_failed,$$log); then \
			first=$$(grep -m 1 '^MISMATCH' $$log || grep -m 1 'ProcAssertFail' $$log); \
			echo "$$name: caught by the $$test run, $$(echo "$$first" | sed 's/^MISMATCH at [0-9.]* ns: //')" > $@; \
			echo "speed grade mutants: $$(cat $@)"; exit 0; fi; \
	done; \
	echo "$$name: survived every run" > $@; echo "speed grade mutants: $$(cat $@)"

# The main reset asserted again 1 to 46 ns after its release, in steps of 3 ns, must fire no assertion of the
# speed grade's RTL; the lane reset check without its reset term must fail
SPEED_RESET_GAPS = $(shell seq 1000 3000 46000)
SPEED_RESET_GAP_FILES = tests/models/sky130_fd_sc_hd__sdlclkp_2.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(call design_list,$(SPEED_DESIGN),d['files'])
speed_reset_gap_run = $(SIM) $(1) tests/reset_gap_tb.sv --top apl_reset_gap_tb +gap_ps=$(2) > $(3) 2>&1; \
	[ $$? -eq 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ] && ! grep -q 'ProcAssertFail\|Error' $(3)

.PHONY: test-speed-reset-gap test-speed-reset-gap-fault
test-speed-reset-gap: speed-src
	@mkdir -p build/tests/speed_reset_gap
	@for gap in $(SPEED_RESET_GAPS); do \
		log=build/tests/speed_reset_gap/gap_$$gap.log; \
		if $(call speed_reset_gap_run,$(SPEED_RESET_GAP_FILES),$$gap,$$log); then :; else \
			echo "speed grade reset gap: FAIL at $$gap ps, see $$log"; exit 1; fi; \
	done; \
	echo "speed grade reset gap: $(words $(SPEED_RESET_GAPS)) gaps passed"

test-speed-reset-gap-fault: speed-src
	@mkdir -p build/tests/speed_reset_gap_fault
	sed -f tests/cases/reset_gap_check_no_disable.sed $(SPEED_SRC)/rtl/luffing_apl.sv > build/tests/speed_reset_gap_fault/luffing_apl.sv
	test "$$(diff $(SPEED_SRC)/rtl/luffing_apl.sv build/tests/speed_reset_gap_fault/luffing_apl.sv | grep -c '^>')" -eq 1
	@failed=0; for gap in $(SPEED_RESET_GAPS); do \
		log=build/tests/speed_reset_gap_fault/gap_$$gap.log; \
		$(call speed_reset_gap_run,$(subst $(SPEED_SRC)/rtl/luffing_apl.sv,build/tests/speed_reset_gap_fault/luffing_apl.sv,$(SPEED_RESET_GAP_FILES)),$$gap,$$log) || failed=$$((failed + 1)); \
	done; \
	echo "speed grade reset gap: the check without its reset term failed at $$failed of $(words $(SPEED_RESET_GAPS)) gaps"; \
	[ $$failed -gt 0 ]

# Register port with host_rst_n asserted at 1 ns steps across the command capture, at clk 12.5 and 10 ns.
# The fault target runs the port as frozen, which must fail with an access performed that the host never
# held.
HOST_PORT_RESET_RTL ?= $(SPEED_SRC)/rtl/apl_host_port.sv
HOST_PORT_RESET_PERIODS = 12.5 10
host_port_reset_files = tests/models/sky130_fd_sc_hd__sdlclkp_2.v $(dir $(1))apl_sync.sv $(dir $(1))apl_clock_gate.sv \
	$(1) tests/host_port_reset_tb.sv
host_port_reset_run = $(SIM) $(call host_port_reset_files,$(1)) --top apl_host_port_reset_tb --threads 1 \
	+period_ns=$(2) > $(3) 2>&1

.PHONY: test-host-port-reset test-host-port-reset-fault
test-host-port-reset: $(if $(filter $(SPEED_SRC)/%,$(HOST_PORT_RESET_RTL)),speed-src)
	@mkdir -p build/tests/host_port_reset
	@for period in $(HOST_PORT_RESET_PERIODS); do \
		log=build/tests/host_port_reset/clk_$$period.log; \
		echo "host port reset: $(HOST_PORT_RESET_RTL), clk $$period ns"; \
		$(call host_port_reset_run,$(HOST_PORT_RESET_RTL),$$period,$$log); status=$$?; \
		grep '^host port reset: [0-9]* steps' $$log; tail -n 1 $$log; \
		if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
			grep -m 3 'host port reset: .* after the request: ' $$log; \
			echo "host port reset: clk $$period ns FAIL, see $$log"; exit 1; fi; \
	done

test-host-port-reset-fault:
	@mkdir -p build/tests/host_port_reset_fault
	@for period in $(HOST_PORT_RESET_PERIODS); do \
		log=build/tests/host_port_reset_fault/clk_$$period.log; \
		echo "host port reset: rtl/apl_host_port.sv, clk $$period ns"; \
		$(call host_port_reset_run,rtl/apl_host_port.sv,$$period,$$log); \
		grep -m 1 -o 'host port reset: .* wrong access, .*' $$log; tail -n 1 $$log; \
		if [ "$$(tail -n 1 $$log)" != "BENCH FAIL" ] || ! grep -q 'host port reset: .* wrong access, performed ' $$log; then \
			echo "host port reset: clk $$period ns did not fail on a wrong access, see $$log"; exit 1; fi; \
	done
	@echo "host port reset: the frozen port performed accesses that the host never held, as it must"
