#!/bin/bash
# Lane equivalence check
set -euo pipefail

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with the inputs in in/ below it.
mkdir -p "$LANE_EQ_DIR"
work=$(readlink -f "$LANE_EQ_DIR")
top=${LANE_EQ_TOP:-apl_lane}
rm -rf "$work/in" "$work/$top.report.json"
mkdir -p "$work/in"
if [ ! -f "$LANE_EQ_ODB" ]; then
    echo "lane_eqcheck: FAIL, no lane database to check"
    exit 1
fi

# Write the reference from the RTL, without the scan outputs
echo "lane_eqcheck: reference from the RTL"
gatesyn ref --top "$top" --lib "$SYNTH_LIB" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.found" $LANE_RTL

# Copy the netlist, and take scan_out off its port list, declaration and drivers
echo "lane_eqcheck: netlist from $(basename "$LANE_EQ_ODB")"
platform="$FLOW_HOME/platforms/sky130hd"
TECH_LEF="$platform/lef/sky130_fd_sc_hd.tlef" SC_LEF="$platform/lef/sky130_fd_sc_hd_merged.lef" \
LANE_EQ_ODB="$LANE_EQ_ODB" LANE_EQ_NETLIST="$work/in/netlist_scan.v" \
    laypnr -exit -no_splash "$(dirname "$0")/lane_netlist.tcl" > "$work/netlist.log" 2>&1
sed -e '/^ *scan_out,$/d' -e '/^ *output \[1:0\] scan_out;$/d' -e 's/\.X(scan_out\[[01]\])/.X()/' \
    "$work/in/netlist_scan.v" > "$work/in/netlist.v"
if grep -q 'scan_out' "$work/in/netlist.v"; then
    echo "lane_eqcheck: FAIL, scan_out is still in the netlist copy"
    exit 1
fi
cp -r "$LANE_RESULTS/1_2_stages" "$work/in/stages"

# Prove
sed -e "s|@LIB@|$SYNTH_LIB|" -e "s|@TOP@|$top|g" "$(dirname "$0")/lane_eqcheck.yaml.in" > "$work/$top.eqy.yaml"
echo "lane_eqcheck: proving, log in $work/eqcheck.log"
status=0
(cd "$work" && eqcheck --config "$top.eqy.yaml" > eqcheck.log 2>&1) || status=$?
grep -h 'Verdict' "$work/eqcheck.log" || true
if [ "$status" -ne 0 ]; then
    echo "lane_eqcheck: FAIL, eqcheck exit $status"
    exit 1
fi
echo "lane_eqcheck: PASS"
