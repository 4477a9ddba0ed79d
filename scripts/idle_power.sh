#!/bin/bash
# Idle standard-cell power against full load, on the final netlists
set -u
sim="$1"
work=${POWER_WORK:-build/checks/power}
idle_args=${POWER_IDLE_ARGS:-}
period_ns=${POWER_PERIOD_NS:-12.5}
run_args="+test=workload +seed=1 +period_ns=$period_ns"
tile_ns=$(awk -v period=$period_ns 'BEGIN {print 2048 * period}')
mkdir -p "$work"

# Run the workload once to find its marked windows and its quiet spans
echo "power: finding the workload's windows"
$sim tests/power_dump.sv --top apl_power_dump $run_args \
    +dump_start_ns=1e9 +dump_end_ns=1e9 +dump_file=$work/none.vcd > $work/windows.log 2>&1
if ! grep -q '^BENCH PASS' $work/windows.log; then
    echo "power: FAIL  the workload run did not pass (see $work/windows.log)"
    exit 1
fi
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
grep '^power: quiet span' $work/windows.log

# Take each quiet span after 40 cycles of settling and up to 20 cycles before the next beat, and at
# most one tile time of it, the time before the next frame. Spans under 2 us are left out.
awk -v tile=$tile_ns '
    /^power: quiet span/ {
        from = $4 + 500; to = $6 - 250
        if (to - from > tile) from = to - tile
        if (to - from < 2000) { printf "power: span %s to %s ns too short, left out\n", $4, $6 > "/dev/stderr"; next }
        count++
        printf "gap%d %d %d\n", count, from, to
    }' $work/windows.log > $work/windows.txt
gaps=$(wc -l < $work/windows.txt)
longest=$(awk 'BEGIN {m = 0} {if ($3 - $2 > m) m = $3 - $2} END {print m}' $work/windows.txt)
if [ "$gaps" -lt 2 ] && [ "$longest" -lt $tile_ns ]; then
    echo "power: FAIL  $gaps quiet span of ${longest} ns, the check needs two or one of a tile time"
    exit 1
fi
echo "marked $idle_start $idle_end" >> $work/windows.txt

# Dump one tile time of full load and every idle window
load_end=$(awk -v start="$load_start" -v tile=$tile_ns 'BEGIN {print start + tile}')
echo "power: load $load_start to $load_end ns"
dump() {
    $sim tests/power_dump.sv --top apl_power_dump $run_args $3 \
        +dump_start_ns=$1 +dump_end_ns=$2 +dump_file=$work/$4.vcd > $work/$4.log 2>&1
    if ! grep -q "^power: stopped" $work/$4.log; then
        echo "power: FAIL  the $4 window was not dumped (see $work/$4.log)"
        exit 1
    fi
}
dump $load_start $load_end "" load
while read -r name from to; do
    echo "power: idle window $name, $from to $to ns"
    dump $from $to "$idle_args" $name
done < $work/windows.txt

# Weigh every window on the extracted netlists at one corner, with that corner's Liberty and SPEF
weigh() {
    local corner=$1 judge=$2 verdict=$3 status
    echo "power: weighing at $corner"
    POWER_CORNER=$corner POWER_JUDGE=$judge POWER_LOAD_VCD=$work/load.vcd POWER_WINDOWS=$work/windows.txt \
        POWER_VCD_DIR=$work POWER_SCOPE=apl_power_dump/bench/dut \
        sta -no_splash -exit scripts/idle_power.tcl > $work/power_$corner.log 2>&1
    status=$?
    grep '^power:' $work/power_$corner.log
    if ! grep -q "^power: \($verdict\|FAIL\)  $corner " $work/power_$corner.log; then
        echo "power: FAIL  the weighing at $corner gave no verdict (see $work/power_$corner.log)"
        return 1
    fi
    return $status
}

# Full load in mW at the typical corner, where its target is set
weigh tt_025C_1v80 load weighed || exit 1

# Idle share at the slow corner, where leakage is largest
weigh ss_100C_1v60 share pass
