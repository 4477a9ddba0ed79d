# Landing steps, sourced by scripts/ci.sh

# Sign-off configuration, RTL rules, the testbench, its mutants and coverage
# Released levels run lighter than the speed grade: their mutants, ECO 1's and the base's bench in the sign-off
# command, and the derivative's equivalence faults run in make signoff alone
step signoff_top_bench signoff run signoff/luffing_apl.toml --only lock,design,bench --out build/ci/signoff_top
step signoff_lane_design signoff run signoff/apl_lane.toml --only lock,design --out build/ci/signoff_lane

# The ECO's patched sources, and its sign-off configuration, RTL rules and testbench
step eco1_src make eco1-src
step signoff_eco1_design signoff run signoff/luffing_apl_eco1.toml --only lock,design --out build/ci/signoff_eco1

# The compact derivative's patched sources, and its sign-off configuration, RTL rules and testbench
step compact_src make compact-src
step signoff_compact_design signoff run signoff/luffing_apl_compact.toml --only lock,design --out build/ci/signoff_compact
step compact_bench make test-compact
step compact_bench_fault make test-compact-fault
step compact_elab make test-compact-elab
step compact_sizes_short make test-compact-sizes-short
step compact_mutants make test-compact-mutants

# The derivative's ECO 2 sources, sign-off configuration, RTL rules and testbench, its mutants and bad input
step compact_eco2_src make compact-eco2-src
step signoff_compact_eco2_bench signoff run signoff/luffing_apl_compact_eco2.toml --only lock,design,bench --out build/ci/signoff_compact_eco2
step compact_eco2_bench make test-compact-eco2
step compact_eco2_bench_fault make test-compact-eco2-fault
step compact_eco2_mutants make test-compact-eco2-mutants

# ECO 3's patched sources and sign-off configurations, and the register port's reset sweep on each mended port
# and on the frozen one
step eco3_src make eco3-src
step signoff_eco3_design signoff run signoff/luffing_apl_eco3.toml --only lock,design --out build/ci/signoff_eco3
step compact_eco3_src make compact-eco3-src
step signoff_compact_eco3_design signoff run signoff/luffing_apl_compact_eco3.toml --only lock,design --out build/ci/signoff_compact_eco3
step eco3_host_port_reset make test-host-port-reset HOST_PORT_RESET_RTL=build/eco3/src/rtl/apl_host_port.sv
step compact_eco3_host_port_reset make test-host-port-reset HOST_PORT_RESET_RTL=build/compact_eco3/src/rtl/apl_host_port.sv
step host_port_reset_fault make test-host-port-reset-fault

# Lane bench at OFFSETS 8, 10, 11, 12 and 16
step lane_bench make test-lane

# The speed grade's sources, sign-off configuration, RTL rules, testbench, mutants and coverage, its benches, and
# the lane bench's replay against the top
step speed_src make speed-src
step signoff_speed_bench signoff run signoff/luffing_apl_100.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_speed
step signoff_speed_lane_design signoff run signoff/apl_lane_100.toml --only lock,design,coverage --out build/ci/signoff_speed_lane
step speed_bench make test-speed
step speed_lane_bench make test-speed-lane
step speed_lane_replay make check-speed-lane-replay
step speed_lane_replay_fault make check-speed-lane-replay-fault
step speed_lane_trace make check-speed-lane-trace
step speed_lane_trace_fault make check-speed-lane-trace-fault
step speed_reset_gap make test-speed-reset-gap
step speed_host_port_reset make test-host-port-reset

# The speed grade's lane through placement with the flow's own gates, its netlist against the RTL, and its
# views for the top's synthesis
step speed_lane_place make speed-lane-place
step speed_lane_equivalence make speed-lane-equivalence
step speed_floorplan_lane make check-floorplan-lane CHECK_VARIANT=speed
step speed_early_lane signoff run signoff/apl_lane_100.toml --early build/apl_lane_100/results/sky130hd/apl_lane_100/base/3_place.def --out build/ci/early_speed_lane
step speed_lane_abstract make speed-lane-abstract
step speed_synth make speed-synth
step speed_early_top signoff run signoff/luffing_apl_100.toml --early build/speed/synth/1_2_yosys.v --out build/ci/early_speed

# Release 1.0's lane through placement, for the floorplan check's bad input
step lane_place make lane-place

# Floorplan and scan targets, and the check on a bad input
step floorplan_lane make check-floorplan-lane
step floorplan_fault make check-floorplan-fault

# Constraints and taps of each level before routing
step top_synth make top-synth
step early_top signoff run signoff/luffing_apl.toml --early build/luffing_apl/results/sky130hd/luffing_apl/base/1_2_yosys.v --out build/ci/early_top
step compact_synth make compact-synth
step early_compact signoff run signoff/luffing_apl_compact.toml --early build/compact/synth/1_2_yosys.v --out build/ci/early_compact

# The derivative's netlist at OFFSETS 12 against release 2.0's RTL
step compact_equivalence make compact-equivalence
