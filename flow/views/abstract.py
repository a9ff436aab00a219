import re
import sys

raw, def_path, keepout_um, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
OPEN_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLY_LAYER = "M8"

text = open(raw).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
if not size:
    sys.exit(f"{raw}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))
keepout = (width - keepout_um, height - keepout_um, width, height)


def subtract(rect, hole):
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(x1, hole[0]), max(y1, hole[1]), min(x2, hole[2]), min(y2, hole[3])
    if hx1 >= hx2 or hy1 >= hy2:
        return [rect]
    pieces = [(x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, hy1, hx1, hy2), (hx2, hy1, x2, hy2)]
    return [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


# obstructions on M1 to M4 leave the keep-out free
start = text.index("\n  OBS")
end = text.index("\n  END", start)
lines = []
layer = None
for line in text[start:end].splitlines():
    found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
    if found:
        layer = found.group(1)
    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if found and layer in OPEN_LAYERS:
        rect = tuple(float(value) for value in found.groups())
        for piece in subtract(rect, keepout):
            lines.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
        continue
    lines.append(line)
text = text[:start] + "\n".join(lines) + text[end:]

# M8 straps of each supply net join its M9 pin shapes
deftext = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", deftext).group(1))
special = deftext[deftext.index("\nSPECIALNETS"):deftext.index("\nEND SPECIALNETS")]
straps = {}
net = None
for line in special.splitlines():
    found = re.match(r"\s*-\s+(\S+)", line)
    if found:
        net = found.group(1)
    found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*$", line)
    if found and found.group(1) == SUPPLY_LAYER:
        half = int(found.group(2)) / 2
        x1, y1 = int(found.group(3)), int(found.group(4))
        x2 = x1 if found.group(5) == "*" else int(found.group(5))
        y2 = y1 if found.group(6) == "*" else int(found.group(6))
        if y1 == y2:
            rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        else:
            rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        straps.setdefault(net, []).append(tuple(value / units for value in rect))

for net in ("VDD", "VSS"):
    if not straps.get(net):
        sys.exit(f"{def_path}: no {SUPPLY_LAYER} straps on {net}")
    pin = re.search(rf"\n  PIN {net}\n.*?\n    PORT\n(.*?)\n    END\n", text, re.S)
    if not pin:
        sys.exit(f"{raw}: no pin {net}")
    shapes = [f"      LAYER {SUPPLY_LAYER} ;"] + [
        "        RECT  " + " ".join(number(value) for value in rect) + " ;" for rect in sorted(straps[net])]
    text = text[:pin.end(1)] + "\n" + "\n".join(shapes) + text[pin.end(1):]

open(out, "w").write(text)
