#!/usr/bin/env python3
"""Copy a final DEF with the result edge stage's result_valid flip-flop moved to the middle of the die."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
middle = (int(die.group(1)) + int(die.group(3))) // 2
pattern = re.compile(r"^(    - u_result_edge\.result_valid\S*\$_DFF\S* \S+ .*?\+ PLACED \( )(\d+)( \d+ \))", re.M)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{middle}{match.group(3)}", text, count=1)
if count != 1:
    print("port fault: FAIL  no result_valid flip-flop of the edge stage in the layout")
    sys.exit(1)
open(target, "w").write(moved)
print(f"port fault: moved the edge stage's result_valid flip-flop to x {middle / 1000:.1f} um")
