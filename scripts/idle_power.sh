#!/bin/bash
# Idle standard-cell power against full load, on the final netlists
set -u
sim="$1"
work=build/checks/power
mkdir -p "$work"

# Run the workload once to find its marked windows
echo "power: finding the workload's windows"
$sim tests/power_dump.sv --top apl_power_dump +test=workload +seed=1 +period_ns=12.5 \
    +dump_start_ns=1e9 +dump_end_ns=1e9 +dump_file=$work/none.vcd > $work/windows.log 2>&1
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name {print $3; exit}' $work/windows.log
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
load_start=$(figure load_start_ns)
if [ -z "$idle_start" ] || [ -z "$idle_end" ] || [ -z "$load_start" ]; then
    echo "power: FAIL  the workload printed no idle or load window"
    exit 1
fi

# Dump one tile time of full load and the whole idle window
load_end=$(awk -v start="$load_start" 'BEGIN {print start + 25600}')
echo "power: load $load_start to $load_end ns, idle $idle_start to $idle_end ns"
$sim tests/power_dump.sv --top apl_power_dump +test=workload +seed=1 +period_ns=12.5 \
    +dump_start_ns=$load_start +dump_end_ns=$load_end +dump_file=$work/load.vcd > $work/load.log 2>&1 || true
$sim tests/power_dump.sv --top apl_power_dump +test=workload +seed=1 +period_ns=12.5 \
    +dump_start_ns=$idle_start +dump_end_ns=$idle_end +dump_file=$work/idle.vcd > $work/idle.log 2>&1 || true
for window in load idle; do
    if ! grep -q "^power: stopped" $work/$window.log; then
        echo "power: FAIL  the $window window was not dumped"
        exit 1
    fi
done

# Weigh both windows on the extracted netlists
POWER_LOAD_VCD=$work/load.vcd POWER_IDLE_VCD=$work/idle.vcd POWER_SCOPE=apl_power_dump/bench/dut \
    sta -no_splash -exit scripts/idle_power.tcl > $work/power.log 2>&1
status=$?
grep '^power:' $work/power.log
exit $status
