import csv
import os
import re
import sys

order_path, summary_path, out, netlist_path = sys.argv[1:5]

summary = {int(row["chain"]): row for row in csv.DictReader(open(summary_path), delimiter="\t")}
members = {}
for row in csv.DictReader(open(order_path), delimiter="\t"):
    members.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["clock"]))

lines = [
    "# Scan chains of bfr_top in shift order, written by flow/views/scan_chains.py from the stitch record.",
    "# Each flip-flop is an SDFH cell: data in at SI, out at QN, so every stage inverts.",
    "# A chain's polarity is \"true\" where scan_out gives back the values put in at scan_in, and \"inverted\" where it gives their complement.",
]
for chain in sorted(summary):
    row = summary[chain]
    cells = sorted(members.get(chain, []))
    if [position for position, _, _ in cells] != list(range(len(cells))):
        sys.exit(f"{order_path}: chain {chain} has gaps or repeats in its positions")
    if len(cells) != int(row["length"]):
        sys.exit(f"{order_path}: chain {chain} holds {len(cells)} flip-flops, the summary {row['length']}")
    clocks = {clock for _, _, clock in cells}
    if clocks != {row["clock"]}:
        sys.exit(f"{order_path}: chain {chain} mixes clocks {sorted(clocks)}")
    lines += ["", f"chain {chain}", f"clock {row['clock']}", f"length {row['length']}",
              f"polarity {row['polarity']}", f"scan_in {row['scan_in']}"]
    lines += [f"{position + 1} {name}" for position, name, _ in cells]
    lines += [f"scan_out {row['scan_out']}", "end"]
# The spare flip-flops have their clock and data tied low and join no chain, except those that an
# ECO uses as registers (BFR_USED_SPARES), which must stand in a chain like any other flip-flop.
chained = {name for cells in members.values() for _, name, _ in cells}
instances = dict((name, cell) for cell, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", open(netlist_path).read(), re.M))
flops = [name for name, cell in instances.items() if cell.startswith("SDFH")]
used = set()
used_path = os.environ.get("BFR_USED_SPARES", "")
if used_path:
    for row in csv.DictReader(open(used_path), delimiter="\t"):
        if not row["cell"].startswith("spare_") or row["cell"] not in instances:
            sys.exit(f"{used_path}: {row['cell']} is no spare cell of {netlist_path}")
        if instances[row["cell"]].startswith("SDFH"):
            used.add(row["cell"])
unchained = sorted(name for name in flops if name not in chained)
strays = [name for name in unchained if not name.startswith("spare_") or name in used]
if strays:
    sys.exit(f"{netlist_path}: scan flip-flops on no chain that are not unused spares: {' '.join(strays[:5])}")
if used:
    lines[3:3] = [f"# {len(used)} spare flip-flops named in {os.path.basename(used_path)} are registers and stand in their chains."]
lines += ["", "unchained spare flip-flops, clock and data tied low", f"count {len(unchained)}"]
lines += unchained + ["end"]
open(out, "w").write("\n".join(lines) + "\n")
