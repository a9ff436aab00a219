import re
import sys

import klayout.db as db

lef_path, def_path, gds_path, keepout_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
METALS = {f"M{index}": (number, 0) for index, number in zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}
OPEN_LAYERS = ("M1", "M2", "M3", "M4")
SUPPLIES = ("VDD", "VSS")
misses = []

# the abstract
lef = open(lef_path).read()
size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef)
if not size:
    sys.exit(f"{lef_path}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))
pins = {}
for found in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", lef, re.S):
    name, body = found.groups()
    entry = {"direction": re.search(r"DIRECTION (\w+)", body).group(1), "use": re.search(r"USE (\w+)", body).group(1), "rects": []}
    layer = None
    for line in body.splitlines():
        layer_found = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_found:
            layer = layer_found.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect:
            entry["rects"].append((layer, tuple(round(float(value), 4) for value in rect.groups())))
    pins[name] = entry
obstructions = {}
obs = re.search(r"\n  OBS\n(.*?)\n  END\n", lef, re.S)
if not obs:
    misses.append("the abstract has no obstructions")
layer = None
for line in (obs.group(1) if obs else "").splitlines():
    layer_found = re.match(r"\s*LAYER (\S+) ;", line)
    if layer_found:
        layer = layer_found.group(1)
    rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
    if rect:
        obstructions.setdefault(layer, []).append(tuple(float(value) for value in rect.groups()))

# the routed design
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
def_pins = {}
section = text[text.index("\nPINS"):text.index("\nEND PINS")]
for block in section.split("\n    - ")[1:]:
    name = block.split()[0]
    direction = re.search(r"DIRECTION (\w+)", block).group(1)
    shapes = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
    if not place or place.group(3) != "N" or block.count("+ PORT") > 1:
        misses.append(f"DEF pin {name}: only one port placed in orientation N is read")
        continue
    x, y = int(place.group(1)), int(place.group(2))
    rects = [(layer, tuple(round(value, 4) for value in ((x + int(x1)) / units, (y + int(y1)) / units, (x + int(x2)) / units, (y + int(y2)) / units)))
             for layer, x1, y1, x2, y2 in shapes]
    def_pins[name] = {"direction": direction, "rects": rects}

# the GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
bbox = top.bbox()


def region(rects):
    found = db.Region()
    for x1, y1, x2, y2 in rects:
        found.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return found.merged()


drawings = {}


def drawn(layer, datatype=0):
    if (layer, datatype) not in drawings:
        drawings[layer, datatype] = db.Region(top.begin_shapes_rec(layout.layer(layer, datatype))).merged()
    return drawings[layer, datatype]


# size
if (width, height) != (die[2] - die[0], die[3] - die[1]):
    misses.append(f"size {width} x {height}, DEF die {die}")
if (round(bbox.width() * dbu, 4), round(bbox.height() * dbu, 4)) != (width, height) or bbox.left != 0 or bbox.bottom != 0:
    misses.append(f"size {width} x {height}, GDS {bbox.width() * dbu} x {bbox.height() * dbu} at {bbox.left}, {bbox.bottom}")

# signal pins: the DEF's, on the die edge, drawn in the GDS
signals = sorted(name for name, entry in pins.items() if entry["use"] not in ("POWER", "GROUND"))
expected = sorted(name for name in def_pins if name not in SUPPLIES)
if signals != expected:
    misses.append(f"signal pins only in the abstract {sorted(set(signals) - set(expected))[:5]}, only in the DEF {sorted(set(expected) - set(signals))[:5]}")
for name in signals:
    entry = pins[name]
    if name in def_pins:
        if entry["rects"] != def_pins[name]["rects"]:
            misses.append(f"pin {name}: {entry['rects']}, DEF {def_pins[name]['rects']}")
        if entry["direction"] != def_pins[name]["direction"]:
            misses.append(f"pin {name}: {entry['direction']}, DEF {def_pins[name]['direction']}")
    for layer, (x1, y1, x2, y2) in entry["rects"]:
        if not (x1 <= 0 or y1 <= 0 or x2 >= width or y2 >= height):
            misses.append(f"pin {name}: {layer} {x1} {y1} {x2} {y2} is not on the edge")

# supply pins: the DEF's M9 pins, M8 straps, all drawn in the GDS
for name in SUPPLIES:
    if name not in pins:
        misses.append(f"no supply pin {name}")
        continue
    layers = {layer for layer, _ in pins[name]["rects"]}
    if layers != {"M8", "M9"}:
        misses.append(f"supply pin {name} on {sorted(layers)}, not on M8 and M9")
    top_rects = sorted(rect for layer, rect in pins[name]["rects"] if layer == "M9")
    if top_rects != sorted(rect for layer, rect in def_pins.get(name, {"rects": []})["rects"] if layer == "M9"):
        misses.append(f"supply pin {name}: M9 shapes differ from the DEF's")

for name, entry in sorted(pins.items()):
    for layer in {layer for layer, _ in entry["rects"]}:
        # pins that no wire reaches are drawn on the pin data type alone
        outside = region([rect for each, rect in entry["rects"] if each == layer]) - drawn(*METALS[layer]) - drawn(METALS[layer][0], 251)
        if not outside.is_empty():
            misses.append(f"pin {name}: {layer} shape not drawn in the GDS at {outside.bbox().to_dtype(dbu)}")

# keep-out: open on M1 to M4 in the abstract and empty in the GDS
keepout = region([(width - keepout_um, height - keepout_um, width, height)])
for layer in OPEN_LAYERS:
    blocked = region(obstructions.get(layer, [])) & keepout
    if not blocked.is_empty():
        misses.append(f"{layer} obstructed in the keep-out at {blocked.bbox().to_dtype(dbu)}")
    for datatype in (0, 2, 251):
        inside = drawn(METALS[layer][0], datatype) & keepout
        if not inside.is_empty():
            misses.append(f"{layer}/{datatype} drawn in the keep-out at {inside.bbox().to_dtype(dbu)}")
    if not region(obstructions.get(layer, [])):
        misses.append(f"{layer} has no obstruction")

# everything drawn on a metal is obstructed or a pin, besides the keep-out
for layer, (number, datatype) in METALS.items():
    covered = region(obstructions.get(layer, [])) + region([rect for entry in pins.values() for each, rect in entry["rects"] if each == layer])
    loose = drawn(number, datatype) - covered.merged()
    if not loose.is_empty():
        misses.append(f"{layer} drawn outside the obstructions and pins at {loose.bbox().to_dtype(dbu)}")

print(f"abstract: {width} x {height} um, {len(signals)} signal pins, supply pins on "
      + ", ".join(f"{name} {len(pins.get(name, {'rects': []})['rects'])} shapes" for name in SUPPLIES))
for miss in misses:
    print(f"abstract: {miss}")
print(f"abstract: {'MISS' if misses else 'pass'}")
sys.exit(1 if misses else 0)
