#!/bin/bash
# Floorplan check on a bad input
set -u
def="$1"
lefs="$2"
viewer="$3"
work=build/ci/floorplan_fault
mkdir -p "$work"

# Move every placed pin to the east edge of the die
echo "fault: moving the lane's pins to the east edge"
die_x=$(awk '/^DIEAREA/ {print $7; exit}' "$def")
awk -v x="$die_x" '
    /^PINS/ {pins = 1}
    /^END PINS/ {pins = 0}
    pins && /(PLACED|FIXED) \( [0-9-]+ [0-9-]+ \)/ {sub(/(PLACED|FIXED) \( [0-9-]+ /, "FIXED ( " x " ")}
    {print}
' "$def" > "$work/moved_pins.def"

# Expect the check to fail on pin sides
CHECK_LEVEL=lane CHECK_DEF="$work/moved_pins.def" CHECK_LEFS="$lefs" CHECK_CONFIG=flow/apl_lane/config.mk \
    $viewer scripts/check_floorplan.tcl > "$work/check.log" 2>&1
status=$?
grep '^floorplan:' "$work/check.log"
if [ "$status" -ne 0 ] && grep -q 'FAIL  pins/sides' "$work/check.log"; then
    echo "fault: the check failed on the moved pins, as it must"
    exit 0
fi
echo "fault: the check did not fail on the moved pins"
exit 1
