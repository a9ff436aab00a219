#!/usr/bin/env python3
"""usage: pin_order.py REFERENCE_DEF DEF REPORT

Every signal pin of DEF must stand on the same edge as in REFERENCE_DEF, and each edge must hold its
pins in the same order, from the south-west end of the edge."""
import pathlib
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.M | re.S)
SHAPE = re.compile(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N")


def edges(path):
    text = pathlib.Path(path).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if die is None or section is None:
        sys.exit(f"pin_order: no die area or PINS section in {path}")
    x_min, y_min, x_max, y_max = map(int, die.groups())
    found = {"west": [], "east": [], "south": [], "north": []}
    for name, body in PIN.findall(section.group(1)):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shape = SHAPE.search(body)
        if shape is None:
            sys.exit(f"pin_order: unread pin {name} in {path}")
        left, bottom, right, top, x, y = map(int, shape.groups())
        if x + left <= x_min:
            found["west"].append((y, name))
        elif x + right >= x_max:
            found["east"].append((y, name))
        elif y + bottom <= y_min:
            found["south"].append((x, name))
        elif y + top >= y_max:
            found["north"].append((x, name))
        else:
            sys.exit(f"pin_order: {name} in {path} is on no edge")
    return {edge: [name for _, name in sorted(pins)] for edge, pins in found.items()}


reference_path, design_path, report_path = sys.argv[1:4]
reference = edges(reference_path)
design = edges(design_path)
lines = [f"Pin order of {design_path} against {reference_path}", ""]
misses = 0
for edge in ("west", "south", "east", "north"):
    expected, placed = reference[edge], design[edge]
    if expected == placed:
        lines.append(f"{edge:6s} pass  {len(placed)} pins in order")
        continue
    misses += 1
    moved = sorted(set(expected) ^ set(placed))
    first = next((index for index, (a, b) in enumerate(zip(expected, placed)) if a != b), min(len(expected), len(placed)))
    detail = f"other edge: {' '.join(moved[:4])}" if moved else \
        f"first difference at position {first + 1}: {placed[first]} where {expected[first]} stands"
    lines.append(f"{edge:6s} MISS  {len(placed)} pins, {len(expected)} expected, {detail}")
lines.append("")
lines.append(f"pin order: {'FAIL' if misses else 'PASS'}, {misses} of 4 edges differ")
pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
