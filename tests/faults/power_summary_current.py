"""usage: power_summary_current.py SUMMARY RAIL STRAP DELTA_MA OUT

A copy of a power summary with the current of one strap (RAIL, its number STRAP) changed by DELTA_MA,
a bad input of make power-summary."""
import re
import sys

summary, rail, strap, delta, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
lines = open(summary).read().splitlines()
changed = 0
for index, line in enumerate(lines):
    found = re.match(r"^(\s*(\d+)\s+(\S+)\s+\S+\s+\S+\s+)(\S+)$", line)
    if found and int(found.group(2)) == strap and found.group(3) == rail:
        current = float(found.group(4)) + delta
        lines[index] = found.group(1) + f"{current:.2f}".rjust(len(found.group(4)))
        changed += 1
if changed != 1:
    sys.exit(f"{summary}: {changed} straps numbered {strap} on {rail}")
open(out, "w").write("\n".join(lines) + "\n")
