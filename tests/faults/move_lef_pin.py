#!/usr/bin/env python3
"""usage: move_lef_pin.py IN.lef OUT.lef PIN DX DY

Copies an abstract with every port rectangle of one pin moved by DX and DY um."""
import sys

source, target, pin, dx, dy = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]), float(sys.argv[5])
inside = False
moved = 0
with open(source) as lef, open(target, "w") as out:
    for line in lef:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
        elif inside and words[:2] == ["END", pin]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;\n"
            moved += 1
        out.write(line)
if moved == 0:
    raise SystemExit(f"move_lef_pin: no rectangle of pin {pin} in {source}")
print(f"move_lef_pin: {moved} rectangles of {pin} moved by {dx:g}, {dy:g} um")
