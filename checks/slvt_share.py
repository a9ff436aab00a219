#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a DEF."""
import re
import sys

LIMIT_PCT = 28.0

def main():
    if len(sys.argv) < 2:
        print("usage: slvt_share.py DESIGN.def [REPORT]")
        return 2
    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(1)
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if flavour:
                counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt_share: no standard cell found")
        return 1
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= LIMIT_PCT else "fail"
    text = (f"slvt_share: {verdict} {share:.1f}% of {total} standard cells "
            f"(SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}; limit {LIMIT_PCT:.0f}%)")
    print(text)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as report:
            report.write(text + "\n")
    return 0 if verdict == "pass" else 1

if __name__ == "__main__":
    sys.exit(main())
