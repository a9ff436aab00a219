import csv
import sys

order_path, summary_path, out = sys.argv[1:4]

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
open(out, "w").write("\n".join(lines) + "\n")
