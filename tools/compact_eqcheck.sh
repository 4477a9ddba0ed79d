#!/bin/bash
# Derivative equivalence check
set -euo pipefail

# Prove a synthesized netlist of the derivative equal to a reference RTL, with the SRAMs and the lanes
# compared at their pins. EQ_EXPECT says what the proof must find: equivalent for the real netlist,
# different for a fault (not equivalent), power_up for a fault that only a power-up state shows.
: "${EQ_DIR:?}" "${EQ_GOLDEN_RTL:?}" "${EQ_NETLIST:?}" "${EQ_STAGES:?}" "${SYNTH_LIB:?}" "${EQ_MACRO_LIBS:?}"
expect=${EQ_EXPECT:-equivalent}

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with the inputs in in/ below it.
mkdir -p "$EQ_DIR"
work=$(readlink -f "$EQ_DIR")
rm -rf "$work/in" "$work"/*.log "$work"/*.json "$work"/*.yaml
mkdir -p "$work/in"
for file in $EQ_GOLDEN_RTL "$EQ_NETLIST" "$EQ_STAGES"/*; do
    if [ ! -e "$file" ]; then
        echo "compact_eqcheck: FAIL, missing input $file"
        exit 1
    fi
done

# Write the reference, with the macros as library cells
echo "compact_eqcheck: reference from $(echo $EQ_GOLDEN_RTL | wc -w) RTL files"
libs="--lib $SYNTH_LIB"
for lib in $EQ_MACRO_LIBS; do
    libs="$libs --lib $(readlink -f "$lib")"
done
gatesyn ref --top luffing_apl $libs -o "$work/in/ref.v" --findings "$work/in/ref.found" \
    $EQ_GOLDEN_RTL > "$work/ref.log" 2>&1
if grep -q '^stop' "$work/in/ref.found"; then
    echo "compact_eqcheck: FAIL, no reference written"
    exit 1
fi

# The reference reads some arrays past their end (x); the netlist may give any value there
grep '^x ' "$work/in/ref.found" | sed 's/^/compact_eqcheck: reference finding: /' || true
cp "$EQ_NETLIST" "$work/in/netlist.v"
cp -r "$EQ_STAGES" "$work/in/stages"

# Prove from every power-up of the netlist, with no reset assumed
echo "compact_eqcheck: netlist $(basename "$EQ_NETLIST") against the reference, from every power-up"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: luffing_apl"
    echo "verilog_design2_top: luffing_apl"
    echo "liberty_files: [$(echo $SYNTH_LIB $(for lib in $EQ_MACRO_LIBS; do readlink -f "$lib"; done) | sed 's/ /, /g')]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'host_clk']"
    echo "control_rule: off"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 900"
    echo "report_json: report.json"
} > "$work/luffing_apl.eqy.yaml"
status=0
(cd "$work" && eqcheck --config luffing_apl.eqy.yaml > eqcheck.log 2>&1) || status=$?
echo "compact_eqcheck: exit $status, $(grep -h 'Verdict' "$work/eqcheck.log" | sed 's/.*Verdict: //' || echo 'no verdict')"

# Sort the outcome: a difference from some power-up that no reset shows is told apart from no answer
case $status in
    0) found=equivalent ;;
    1) found=different ;;
    2) if grep -q 'Verdict: INCONCLUSIVE.*differ from some power-up, but no difference was found after a reset' \
            "$work/eqcheck.log"; then
           found=power_up
       else
           found=undecided
       fi ;;
    *) found=undecided ;;
esac
echo "compact_eqcheck: found $found, expected $expect"

# Only an equivalent netlist passes; a fault case passes when the finding is the one expected
if [ "$found" = undecided ]; then
    echo "compact_eqcheck: FAIL, the proof ended with no answer"
    exit 1
elif [ "$found" != "$expect" ]; then
    echo "compact_eqcheck: FAIL"
    exit 1
fi
echo "compact_eqcheck: PASS"
