"""usage: power_summary.py SIGNOFF_DIR FINAL_DEF OUT

Power and static IR drop of the routed block for the SoC's supply and bump plan, from one level's
sign-off power and ir checks (SIGNOFF_DIR, the folder of that level's signoff run) and the final DEF
that the run signed off: the power, the worst static drop on each rail, the current on each supply
pin and the current of each of its M9 straps. The file names no path, so that a rebuild from a clean
checkout writes the same bytes."""
import csv
import hashlib
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"power summary: {message}")


if len(sys.argv) != 4:
    fail("usage: power_summary.py SIGNOFF_DIR FINAL_DEF OUT")
run, def_path, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
try:
    report = json.loads((run / "report.json").read_text())
except (OSError, ValueError) as error:
    fail(f"cannot read {run}/report.json: {error}")
checks = report.get("checks", {})
for name in ("power", "ir"):
    if checks.get(name, {}).get("status") != "pass":
        fail(f"{run}/report.json: the {name} check did not pass")

# the DEF must be the one that the run signed off
signed = [digest for path, digest in report.get("inputs", {}).items() if path.endswith("final/bfr_top.def")]
if len(signed) != 1:
    fail(f"{run}/report.json names {len(signed)} final DEFs among its inputs")
text = def_path.read_text()
own = hashlib.sha256(text.encode()).hexdigest()
if own != signed[0]:
    fail(f"{def_path} (SHA-256 {own[:8]}...) is not the DEF of the run ({signed[0][:8]}...)")

power = checks["power"]
total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
found = re.match(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total)
if not found:
    fail(f"{run}/report.json: unread power item: {total}")
workload, mode, corner = found.group(2), found.group(3), found.group(4)
figures = {name: entry["value"] for name, entry in power["figures"].items()}
for name in ("power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "workload_ns"):
    if not isinstance(figures.get(name), (int, float)):
        fail(f"{run}/report.json: no power figure {name}")

# the supply pin shapes on M9 (the straps), from the routed design
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{def_path}: no distance units")
units = float(units.group(1))
shapes = {}
for net in ("VDD", "VSS"):
    block = re.search(rf"\n    - {net} \+ NET {net} .*?;", text, re.S)
    if not block:
        fail(f"{def_path}: no pin {net}")
    place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block.group(0))
    if not place:
        fail(f"{def_path}: pin {net} is not placed")
    origin = int(place.group(1)), int(place.group(2))
    shapes[net] = sorted(((origin[0] + int(x1)) / units, (origin[0] + int(x2)) / units)
                         for x1, y1, x2, y2 in re.findall(r"LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block.group(0)))
    if not shapes[net]:
        fail(f"{def_path}: pin {net} has no M9 shape")

rails = {}
for net in ("VDD", "VSS"):
    try:
        log = (run / "ir" / f"{net}.log").read_text()
    except OSError as error:
        fail(f"cannot read the {net} drop log: {error.strerror}")
    volts = re.search(r"Supply voltage\s*:\s*([-\d.eE+]+)", log)
    if not volts:
        fail(f"{run}/ir/{net}.log: no supply voltage")
    drop = next((item["text"] for item in checks["ir"]["items"] if item["name"] == f"drop/{net}"), None)
    parsed = drop and re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", drop)
    if not parsed:
        fail(f"{run}/report.json: unread drop item for {net}: {drop}")
    per_shape = [0.0] * len(shapes[net])
    vias = 0
    try:
        table = open(run / "ir" / f"{net}.current.csv")
    except OSError as error:
        fail(f"cannot read the {net} currents: {error.strerror}")
    with table:
        for number, row in enumerate(csv.DictReader(table), 2):
            try:
                layers = {row["Node0 Layer"], row["Node1 Layer"]}
                if layers != {"M8", "M9"}:
                    continue
                x, current = float(row["Node0 X location"]), float(row["Current"])
            except (KeyError, TypeError, ValueError):
                fail(f"{run}/ir/{net}.current.csv: unread line {number}")
            hits = [index for index, (x1, x2) in enumerate(shapes[net]) if x1 <= x <= x2]
            if len(hits) != 1:
                fail(f"{net}: a via at x = {x} lies under {len(hits)} pin shapes")
            per_shape[hits[0]] += current
            vias += 1
    if vias == 0 or min(per_shape) <= 0:
        fail(f"{net}: a strap takes no current from the M8 to M9 vias")
    rails[net] = {"volts": float(volts.group(1)), "per_shape": per_shape, "vias": vias,
                  "drop_pct": float(parsed.group(1)), "drop_mv": float(parsed.group(2)),
                  "at": f"{parsed.group(3)} ({parsed.group(4)}, {parsed.group(5)})"}

lines = [
    f"Power and static IR drop of bfr_top, level {report.get('name', '?')}",
    "Written by flow/views/power_summary.py (make power-summary) from the level's own sign-off run: its power and",
    f"ir checks, which passed, on the final DEF of SHA-256 {own}.",
    "",
    f"Corner {corner}, mode {mode}, activity of the bench run {workload} simulated on the final netlist",
    f"({figures['workload_ns']:.0f} ns). SRAM power is their Liberty power and the specification's 2.5 mW a 128x64",
    "and 4 mW a 256x64 bank, and their Liberty views are typical only, so every figure here is an estimate.",
    "Each rail is fed at its M9 pin shapes (the straps), and a strap's current is that of the M8 to M9 vias",
    "under it. The drop is static, with ideal supplies at the straps.",
    "",
    f"power                {figures['power_mw']:8.2f} mW",
    f"  macros             {figures['macro_power_mw']:8.2f} mW",
    f"  clock              {figures['clock_power_mw']:8.2f} mW",
    f"  leakage            {figures['leakage_power_mw']:8.2f} mW",
    "",
    "rail  supply (V)  current (mA)  straps  least (mA)  most (mA)  worst static drop",
]
for net, rail in rails.items():
    shares = rail["per_shape"]
    lines.append(f"{net:<5} {rail['volts']:>10.2f} {sum(shares) * 1e3:>13.2f} {len(shares):>7} {min(shares) * 1e3:>11.2f} "
                 f"{max(shares) * 1e3:>10.2f}  {rail['drop_pct']:.4f} %, {rail['drop_mv']:.2f} mV at {rail['at']}")
lines += ["", "strap  rail  x from (um)  x to (um)  current (mA)"]
for net, rail in rails.items():
    for index, ((x1, x2), current) in enumerate(zip(shapes[net], rail["per_shape"]), 1):
        lines.append(f"{index:>5}  {net:<4} {x1:>12.3f} {x2:>10.3f} {current * 1e3:>13.2f}")

pathlib.Path(out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
