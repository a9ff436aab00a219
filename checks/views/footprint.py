#!/usr/bin/env python3
"""usage: footprint.py REFERENCE.lef ABSTRACT.lef REPORT

Compares an abstract with the reference abstract of the block that it replaces: the macro's size,
origin and class, every pin's name, direction and use, and the layer and rectangles of each pin's
ports. Obstructions may differ. Any difference fails."""
import re
import sys


def read_macro(path):
    """Size, origin, class and pins of the one macro in a LEF file."""
    macro = {"pins": {}}
    pin = None
    layer = None
    in_macro = False
    in_obs = False
    for raw in open(path):
        line = raw.strip()
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if in_macro:
                raise SystemExit(f"footprint: {path} holds more than one macro")
            in_macro = True
            macro["name"] = words[1]
        elif not in_macro:
            continue
        elif words[0] == "OBS":
            in_obs = True
        elif in_obs:
            if words[0] == "END":
                in_obs = False
        elif pin is None and words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif pin is None and words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif pin is None and words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            if layer is None:
                raise SystemExit(f"footprint: {path}: a rectangle of pin {pin['name']} has no layer")
            coordinates = [round(float(value), 4) for value in words[-4:]]
            pin["shapes"].append((layer, tuple(coordinates)))
        elif pin is not None and words == ["END", pin["name"]]:
            pin["shapes"].sort()
            macro["pins"][pin["name"]] = pin
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro.get("name"):
            break
    for key in ("name", "size", "class"):
        if key not in macro:
            raise SystemExit(f"footprint: {path} has no macro {key}")
    if not macro["pins"]:
        raise SystemExit(f"footprint: {path} has no pins")
    return macro


reference_path, abstract_path, report_path = sys.argv[1:4]
reference = read_macro(reference_path)
abstract = read_macro(abstract_path)

lines = []
misses = 0
for key in ("name", "size", "origin", "class"):
    same = reference.get(key) == abstract.get(key)
    misses += not same
    lines.append(f"{key}: {'same' if same else 'differs'} ({reference.get(key)} and {abstract.get(key)})")

names = sorted(set(reference["pins"]) | set(abstract["pins"]))
for name in names:
    if name not in abstract["pins"]:
        lines.append(f"pin {name}: missing from the abstract")
        misses += 1
        continue
    if name not in reference["pins"]:
        lines.append(f"pin {name}: not in the reference")
        misses += 1
        continue
    ours = abstract["pins"][name]
    theirs = reference["pins"][name]
    for field in ("direction", "use", "shapes"):
        if ours[field] != theirs[field]:
            lines.append(f"pin {name}: {field} differs")
            misses += 1

shapes = sum(len(pin["shapes"]) for pin in abstract["pins"].values())
verdict = "pass" if misses == 0 else f"FAIL, {misses} differences"
summary = (f"footprint: {verdict}; {len(abstract['pins'])} pins with {shapes} port rectangles of {abstract_path} "
           f"against {reference_path}")
with open(report_path, "w") as report:
    report.write("Abstract footprint against the block that it replaces (checks/views/footprint.py)\n\n")
    report.write("\n".join(lines))
    report.write(f"\n\n{summary}\n")
print(summary)
for line in lines:
    if "same" not in line:
        print(line)
sys.exit(0 if misses == 0 else 1)
