# Landing steps, sourced by scripts/ci.sh

# Sign-off configuration, RTL rules, the testbench, its mutants and coverage
step signoff_top_bench signoff run signoff/luffing_apl.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
step signoff_lane_design signoff run signoff/apl_lane.toml --only lock,design,coverage --out build/ci/signoff_lane

# The ECO's patched sources, and its sign-off configuration, RTL rules and testbench
step eco1_src make eco1-src
step signoff_eco1_bench signoff run signoff/luffing_apl_eco1.toml --only lock,design,bench --out build/ci/signoff_eco1

# The compact derivative's patched sources, and its sign-off configuration, RTL rules and testbench
step compact_src make compact-src
step signoff_compact_bench signoff run signoff/luffing_apl_compact.toml --only lock,design,bench --out build/ci/signoff_compact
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

# Lane bench at OFFSETS 8, 10, 11, 12 and 16
step lane_bench make test-lane

# Lane flow through placement, with the flow's own gates
step lane_place make lane-place

# Placed lane netlist against the RTL
step lane_equivalence make lane-equivalence

# Floorplan and scan targets, and the check on a bad input
step floorplan_lane make check-floorplan-lane
step floorplan_fault make check-floorplan-fault

# Constraints and taps of each level before routing
step early_lane signoff run signoff/apl_lane.toml --early build/apl_lane/results/sky130hd/apl_lane/base/3_place.def --out build/ci/early_lane
step top_synth make top-synth
step early_top signoff run signoff/luffing_apl.toml --early build/luffing_apl/results/sky130hd/luffing_apl/base/1_2_yosys.v --out build/ci/early_top
step compact_synth make compact-synth
step early_compact signoff run signoff/luffing_apl_compact.toml --early build/compact/synth/1_2_yosys.v --out build/ci/early_compact

# The derivative's netlist at OFFSETS 12 against release 2.0's RTL, and the check on two bad inputs
step compact_equivalence make compact-equivalence
step compact_equivalence_fault make compact-equivalence-fault
