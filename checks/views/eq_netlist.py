import re
import sys

netlist, out = sys.argv[1:3]
used = sys.argv[3] if len(sys.argv) > 3 else ""

# The scan outputs are compared apart from the function, so they become internal wires.
text = open(netlist).read()
header = re.search(r"module\s+bfr_top\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"{netlist}: no module bfr_top header")
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{netlist}: no port scan_out")
kept = ",\n    ".join(name for name in ports if name != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{netlist}: no declaration output [7:0] scan_out")
# An ECO's used spare flip-flops keep their spare names in the layout. Each takes the name that
# synthesis of the patched RTL gives its register, so that the checker pairs it by name.
if used:
    rows = [line.split("\t") for line in open(used).read().splitlines()[1:] if line.strip()]
    for row in rows:
        cell, function = row[0], row[4]
        if not cell.endswith("_flop"):
            continue
        text, count = re.subn(r"(\s)" + re.escape(cell) + r"(\s*\()", lambda match: match.group(1) + "\\" + function + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{netlist}: used spare flip-flop {cell} found {count} times")
        print(f"eq_netlist: {cell} named {function}")
open(out, "w").write(text)
