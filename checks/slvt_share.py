#!/usr/bin/env python3
"""Share of SLVT cells among the standard-cell instances of a placed or routed DEF."""
import re
import sys

LIMIT_PCT = 28.0

# Fill, decap and tap cells carry no logic and would dilute the share of a routed design, so they are
# counted apart. Macros are not standard cells.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(text):
    print(f"slvt_share: fail, {text}")
    return 1


def main():
    if len(sys.argv) < 2:
        print("usage: slvt_share.py DESIGN.def [REPORT]")
        return 2
    counts = {"SL": 0, "L": 0, "R": 0}
    physical = 0
    macros = 0
    declared = None
    seen = 0
    in_components = False
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("COMPONENTS"):
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not match:
                    return fail(f"line {number} is an unread COMPONENTS header")
                declared = int(match.group(1))
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if not in_components or line.lstrip().startswith("+") or not line.strip():
                continue
            match = COMPONENT.match(line)
            if not match:
                return fail(f"line {number} is an unread component: {line.strip()}")
            seen += 1
            master = match.group(2)
            if MACRO.match(master):
                macros += 1
                continue
            if PHYSICAL.match(master):
                physical += 1
                continue
            flavour = FLAVOUR.search(master)
            if not flavour:
                return fail(f"line {number} has a cell of no known threshold voltage: {master}")
            counts[flavour.group(1)] += 1
    if declared is None:
        return fail("no COMPONENTS section")
    if seen != declared:
        return fail(f"{seen} components read, {declared} declared")
    total = sum(counts.values())
    if total == 0:
        return fail("no standard cell found")
    share = 100.0 * counts["SL"] / total
    verdict = "pass" if share <= LIMIT_PCT else "fail"
    text = (f"slvt_share: {verdict} {share:.1f}% of {total} standard cells "
            f"(SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}; limit {LIMIT_PCT:.0f}%), "
            f"{physical} fill, decap and tap cells and {macros} macros not counted")
    print(text)
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as report:
            report.write(f"SLVT share of the standard cells\n\nDesign: {sys.argv[1]}\n\n{text}\n")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
