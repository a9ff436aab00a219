#!/usr/bin/env python3
"""Wires and vias of release 1.2's routed DEF that the ECO's DEF changes, counted by layer.

A via counts on its cut layer, and its line in the DEF also on the metal layer that the line names."""
import collections
import re
import sys

VIA_LAYERS = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4", "VIA56": "V5", "VIA67": "V6", "VIA78": "V7",
              "VIA89": "V8"}


def nets(path):
    """Each regular net's wiring as a sorted list of its lines, by name."""
    entries = {}
    lines = open(path).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    name = None
    for line in lines[start + 1:]:
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = []
        elif name is not None:
            entries[name].append(line.strip())
    return entries


def layer_counts(wiring):
    counts = collections.Counter()
    for line in wiring:
        match = re.match(r"(?:\+ ROUTED|NEW) (\S+)", line)
        if not match:
            continue
        counts[match.group(1)] += 1
        for via in re.findall(r"\b(VIA\d\d)\w*", line):
            counts[VIA_LAYERS.get(via[:5], via)] += 1
    return counts


def main(before_path, after_path, out_path):
    before = nets(before_path)
    after = nets(after_path)
    if set(before) - set(after):
        sys.exit(f"layers: nets of release 1.2 missing in the ECO: {sorted(set(before) - set(after))[:5]}")
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = collections.Counter()
    added = collections.Counter()
    for name in changed:
        removed.update(layer_counts(before.get(name, [])))
        added.update(layer_counts(after[name]))
    order = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
    with open(out_path, "w") as out:
        out.write(f"# written by flow/eco2/layers.py from {before_path} and {after_path}\n")
        out.write(f"nets whose wiring differs: {len(changed)}\n")
        out.write("layer\tpaths removed\tpaths added\n")
        for layer in order + sorted((set(removed) | set(added)) - set(order)):
            if removed[layer] or added[layer]:
                out.write(f"{layer}\t{removed[layer]}\t{added[layer]}\n")
        touched = [layer for layer in order if removed[layer] or added[layer]]
        out.write(f"layers changed: {' '.join(touched)}\n")
        untouched = [layer for layer in order if layer not in touched]
        out.write(f"layers unchanged: {' '.join(untouched)}\n")
    print(open(out_path).read(), end="")


if __name__ == "__main__":
    main(*sys.argv[1:])
