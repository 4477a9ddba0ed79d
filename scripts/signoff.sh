#!/bin/bash
# Full sign-off of both levels, the ECOs, the compact derivative, its ECOs and the speed grade from a clean checkout
cd "$(dirname "$0")/.."
logs=${SIGNOFF_LOGS:-build/checks}
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name="$1"
    shift
    echo "signoff: [$name] $*"
    local start=$SECONDS
    if "$@" > "$logs/step_$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: [$name] pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: [$name] FAIL ($((SECONDS - start)) s)"
    fi
    grep -E '^(SIGNOFF|flat:|hold:|power:|scan:|xprop:|floorplan: .*(FAIL|checks))' "$logs/step_$name.log" | tail -n 12 | sed 's/^/    /'
}

# Layouts: the lane, release 1.1's top, the ECO on it, the compact derivative's base with spares and its ECO 2
step lane_layout make lane-abstract
step top_layout make top-eco
step eco1_layout make top-eco1
step compact_layout make top-compact
step compact_eco2_layout make top-compact-eco2
step eco3_layout make top-eco3
step compact_eco3_layout make top-compact-eco3
step speed_lane_layout make speed-lane-abstract
step speed_layout make top-speed

# Synthesis of the patched RTL, which each ECO's sign-off proves its netlist against
step eco1_synth make eco1-synth
step compact_eco2_synth make compact-eco2-synth
step eco3_synth make eco3-synth
step compact_eco3_synth make compact-eco3-synth

# The sign-off command, lane first, since both tops read its report
# SIGNOFF_ARGS can add --record, which renews runs/signoff.csv
step signoff_lane signoff run signoff/apl_lane.toml --out build/signoff/apl_lane ${SIGNOFF_ARGS:-}
step signoff_top signoff run signoff/luffing_apl.toml --out build/signoff/luffing_apl ${SIGNOFF_ARGS:-}
step signoff_eco1 signoff run signoff/luffing_apl_eco1.toml --out build/signoff/luffing_apl_eco1 ${SIGNOFF_ARGS:-}
step signoff_compact signoff run signoff/luffing_apl_compact.toml --out build/signoff/luffing_apl_compact ${SIGNOFF_ARGS:-}
step signoff_compact_eco2 signoff run signoff/luffing_apl_compact_eco2.toml --out build/signoff/luffing_apl_compact_eco2 ${SIGNOFF_ARGS:-}
step signoff_eco3 signoff run signoff/luffing_apl_eco3.toml --out build/signoff/luffing_apl_eco3 ${SIGNOFF_ARGS:-}
step signoff_compact_eco3 signoff run signoff/luffing_apl_compact_eco3.toml --out build/signoff/luffing_apl_compact_eco3 ${SIGNOFF_ARGS:-}
step signoff_speed_lane signoff run signoff/apl_lane_100.toml --out build/signoff/apl_lane_100 ${SIGNOFF_ARGS:-}
step signoff_speed signoff run signoff/luffing_apl_100.toml --out build/signoff/luffing_apl_100 ${SIGNOFF_ARGS:-}

# Targets that the command does not measure, on the ECO's layout
step flat make check-flat
step hold make check-hold
step power make check-power
step scan make check-scan
step xprop make check-xprop
step xprop_fault make check-xprop-netlist-fault
step floorplan_lane make check-floorplan-lane
step floorplan_top make check-floorplan-top
step floorplan_top_final make check-floorplan-top-final
step lane_bench make test-lane

# The same targets on the compact derivative's layout
compact=(CHECK_VARIANT=compact)
step compact_bench make test-compact
step compact_sizes make test-compact-sizes
step compact_mutants make test-compact-mutants
step compact_equivalence make compact-equivalence
step compact_equivalence_fault make compact-equivalence-fault
step compact_flat make check-flat "${compact[@]}"
step compact_hold make check-hold "${compact[@]}"
step compact_power make check-power "${compact[@]}"
step compact_scan make check-scan "${compact[@]}"
step compact_xprop make check-xprop "${compact[@]}"
step compact_xprop_fault make check-xprop-netlist-fault "${compact[@]}"
step compact_floorplan_top make check-floorplan-compact
step compact_floorplan_top_final make check-floorplan-top-final "${compact[@]}"
step compact_spares make check-spares "${compact[@]}"
step compact_spares_fault make check-spares-fault "${compact[@]}"

# The same targets on the derivative's ECO 2 layout, with its own bench, mutants and start check
eco2=(CHECK_VARIANT=compact_eco2)
step compact_eco2_base make check-compact-eco2-base
step compact_eco2_base_fault make check-compact-eco2-base-fault
step compact_eco2_bench make test-compact-eco2
step compact_eco2_mutants make test-compact-eco2-mutants
step compact_eco2_flat make check-flat "${eco2[@]}"
step compact_eco2_hold make check-hold "${eco2[@]}"
step compact_eco2_power make check-power "${eco2[@]}"
step compact_eco2_scan make check-scan "${eco2[@]}"
step compact_eco2_xprop make check-xprop "${eco2[@]}"
step compact_eco2_xprop_fault make check-xprop-netlist-fault "${eco2[@]}"
step compact_eco2_floorplan_top_final make check-floorplan-top-final "${eco2[@]}"
step compact_eco2_spares make check-spares "${eco2[@]}"

# The same targets on release 1.3 and release 2.3, ECO 3's layouts, with the reset checks
for variant in eco3 compact_eco3; do
    for target in flat hold power scan xprop resets; do
        step ${variant}_$target make check-$target CHECK_VARIANT=$variant
    done
    step ${variant}_floorplan_top_final make check-floorplan-top-final CHECK_VARIANT=$variant
done
step eco3_host_port_reset make test-host-port-reset HOST_PORT_RESET_RTL=build/eco3/src/rtl/apl_host_port.sv
step compact_eco3_host_port_reset make test-host-port-reset HOST_PORT_RESET_RTL=build/compact_eco3/src/rtl/apl_host_port.sv
step host_port_reset_fault make test-host-port-reset-fault
step resets_fault make check-resets-fault

# The same targets on the speed grade, both of its levels, with its own benches and mutants
speed=(CHECK_VARIANT=speed)
step speed_bench make test-speed
step speed_lane_bench make test-speed-lane
step speed_mutants make test-speed-mutants
step speed_reset_gap make test-speed-reset-gap
step speed_reset_gap_fault make test-speed-reset-gap-fault
step speed_lane_equivalence make speed-lane-equivalence
step speed_flat make check-flat "${speed[@]}"
step speed_flat_fault make check-flat-fault "${speed[@]}"
step speed_hold make check-hold "${speed[@]}"
step speed_power make check-power "${speed[@]}"
step speed_scan make check-scan "${speed[@]}"
step speed_xprop make check-xprop "${speed[@]}"
step speed_xprop_fault make check-xprop-netlist-fault "${speed[@]}"
step speed_floorplan_lane make check-floorplan-lane "${speed[@]}"
step speed_floorplan_top_final make check-floorplan-top-final "${speed[@]}"
step speed_spares make check-spares "${speed[@]}"
step speed_spares_fault make check-spares-fault "${speed[@]}"
step speed_ports make check-ports "${speed[@]}"
step speed_resets make check-resets "${speed[@]}"
step speed_host_port_reset make test-host-port-reset
step speed_ports_fault make check-ports-fault "${speed[@]}"
step speed_scan_links make check-scan-links "${speed[@]}"
step speed_scan_links_fault make check-scan-links-fault "${speed[@]}"
step speed_lane_replay make check-speed-lane-replay
step speed_lane_replay_fault make check-speed-lane-replay-fault
step speed_lane_trace make check-speed-lane-trace
step speed_lane_trace_fault make check-speed-lane-trace-fault

echo
if [ "$failed" -gt 0 ]; then
    echo "signoff: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
