#!/usr/bin/env python3
"""Hold buffer share of standard-cell area."""

import re
import sys

LIMIT_PERCENT = 8.0
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|fill|decap|diode)")


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def areas(def_path, sizes):
    hold = 0.0
    total = 0.0
    count = 0
    inside = False
    for line in open(def_path, errors="replace"):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.groups()
        if master not in sizes:
            if master.startswith("sky130_fd_sc_hd__"):
                raise SystemExit(f"hold: no size for {master}")
            continue
        if NOT_LOGIC.search(master):
            continue
        total += sizes[master]
        if name.startswith("hold"):
            hold += sizes[master]
            count += 1
    return hold, total, count


def main():
    lef_paths = sys.argv[1].split()
    lane_def, top_def = sys.argv[2], sys.argv[3]
    sizes = cell_sizes(lef_paths)
    lane = areas(lane_def, sizes)
    top = areas(top_def, sizes)
    lanes = int(sys.argv[4]) if len(sys.argv) > 4 else 4
    for name, (hold, total, count) in (("apl_lane", lane), ("luffing_apl", top)):
        print(f"hold: {name}: {count} hold buffers, {hold:.0f} of {total:.0f} um2, {100 * hold / total:.2f}%")
    hold = lanes * lane[0] + top[0]
    total = lanes * lane[1] + top[1]
    share = 100 * hold / total
    verdict = "pass" if share < LIMIT_PERCENT else "FAIL"
    print(f"hold: {verdict}  both levels with {lanes} lanes: {hold:.0f} of {total:.0f} um2, {share:.2f}%, limit under {LIMIT_PERCENT}%")
    return 0 if share < LIMIT_PERCENT else 1


if __name__ == "__main__":
    sys.exit(main())
