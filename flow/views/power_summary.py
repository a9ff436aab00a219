import csv
import json
import pathlib
import re
import sys

run, def_path, out = pathlib.Path(sys.argv[1]), sys.argv[2], sys.argv[3]
report = json.loads((run / "report.json").read_text())
checks = report["checks"]
for name in ("power", "ir"):
    if checks.get(name, {}).get("status") != "pass":
        sys.exit(f"{run}/report.json: the {name} check did not pass")
power = checks["power"]
total = next(item["text"] for item in power["items"] if item["name"] == "total")
found = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
if not found:
    sys.exit(f"{run}/report.json: unread power item: {total}")
workload, mode, corner = found.group(2), found.group(3), found.group(4)
figures = {name: entry["value"] for name, entry in power["figures"].items()}

# the supply pin shapes on M9, from the routed design
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
shapes = {}
for net in ("VDD", "VSS"):
    block = re.search(rf"\n    - {net} \+ NET {net} .*?;", text, re.S)
    if not block:
        sys.exit(f"{def_path}: no pin {net}")
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block.group(0))
    origin = int(place.group(1)), int(place.group(2))
    shapes[net] = sorted(((origin[0] + int(x1)) / units, (origin[0] + int(x2)) / units)
                         for x1, y1, x2, y2 in re.findall(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(0)))

lines = [
    "Power and static IR drop of bfr_top, written by flow/views/power_summary.py",
    "",
    f"Source: sign-off's power and ir checks ({run}), corner {corner}, mode {mode},",
    f"activity of the bench run {workload} simulated on the final netlist ({figures['workload_ns']:.0f} ns).",
    "SRAM power is their Liberty power and the specification's 2.5 mW a 128x64 and 4 mW a 256x64 bank,",
    "so the figures are estimates.",
    "Each rail is fed over its M9 pin shapes, and the current of a pin is that of the M8 to M9 vias under it.",
    "",
    f"power                {figures['power_mw']:8.2f} mW",
    f"  macros             {figures['macro_power_mw']:8.2f} mW",
    f"  clock              {figures['clock_power_mw']:8.2f} mW",
    f"  leakage            {figures['leakage_power_mw']:8.2f} mW",
    "",
    "pin   supply (V)   current (mA)   pin shapes   per shape (mA)   worst drop",
]
for net in ("VDD", "VSS"):
    log = (run / "ir" / f"{net}.log").read_text()
    volts = float(re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)", log).group(1))
    drop = next((item["text"] for item in checks["ir"]["items"] if item["name"] == f"drop/{net}"), None)
    if drop is None:
        sys.exit(f"{run}/report.json: no drop item for {net}")
    per_shape = [0.0] * len(shapes[net])
    with open(run / "ir" / f"{net}.current.csv") as table:
        for row in csv.DictReader(table):
            if {row["Node0 Layer"], row["Node1 Layer"]} != {"M8", "M9"}:
                continue
            x = float(row["Node0 X location"])
            hits = [index for index, (x1, x2) in enumerate(shapes[net]) if x1 <= x <= x2]
            if len(hits) != 1:
                sys.exit(f"{net}: a via at x = {x} lies under {len(hits)} pin shapes")
            per_shape[hits[0]] += float(row["Current"])
    current = sum(per_shape) * 1e3
    if not per_shape or current <= 0:
        sys.exit(f"{net}: no current into the pin shapes")
    lines.append(f"{net:<5} {volts:>9.2f} {current:>14.2f} {len(per_shape):>12}   "
                 f"{min(per_shape) * 1e3:5.2f} to {max(per_shape) * 1e3:5.2f}    {drop.split(' (')[0]}")

pathlib.Path(out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
