import csv
import re
import sys

block_path, model_path, insertion_path, library_path, optimistic, pessimistic, corner, report_path = sys.argv[1:9]
optimistic, pessimistic = float(optimistic), float(pessimistic)

# the sign of model - block that makes the model pessimistic at the top
PESSIMISTIC_SIGN = {"setup": 1, "hold": 1, "output_late": 1, "output_early": -1}


def read(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no port timing")
    return {(row["port"], row["kind"]): float(row["ps"]) for row in rows}


block = read(block_path)
model = read(model_path)
misses = []
lines = [f"Liberty model against the block at {corner}: at most {optimistic:g} ps optimistic, {pessimistic:g} ps pessimistic", "",
         "kind           arcs   most optimistic (ps)   most pessimistic (ps)"]

# the model must time exactly the ports that the block times
for key in sorted(set(block) ^ set(model)):
    misses.append(f"{key[0]} {key[1]}: only in the {'block' if key in block else 'model'}")

for kind, sign in PESSIMISTIC_SIGN.items():
    keys = sorted(key for key in block if key[1] == kind and key in model)
    if not keys:
        misses.append(f"no {kind} arcs to compare")
        continue
    margins = sorted((sign * (model[key] - block[key]), key[0]) for key in keys)
    low, high = margins[0], margins[-1]
    lines.append(f"{kind:<14} {len(keys):>4}   {min(low[0], 0.0):>8.2f} {low[1]:<14} {max(high[0], 0.0):>8.2f} {high[1]}")
    for margin, port in margins:
        if margin < -optimistic or margin > pessimistic:
            misses.append(f"{port} {kind}: model {model[port, kind]:.2f}, block {block[port, kind]:.2f}")

# clock insertion: the registers' mean arrival, early and late, at zero input slew
library = open(library_path).read()
lines += ["", "clock port     early (ps)  late (ps)  mean, helper (ps)"]
for row in csv.DictReader(open(insertion_path), delimiter="\t"):
    early, late, mean = float(row["early_ps"]), float(row["late_ps"]), float(row["mean_ps"])
    if abs((early + late) / 2 - mean) > 0.5:
        misses.append(f"{row['clock']}: mean of early and late {(early + late) / 2:.2f}, helper's mean arrival {mean:.2f}")
    if row["clock"] != row["port"]:
        continue
    pin = re.search(rf'pin\("{row["port"]}"\)\s*{{(.*?)\n    }}', library, re.S)
    stated = {}
    for side in ("min", "max"):
        found = re.search(rf'timing_type\s*:\s*{side}_clock_tree_path;\s*cell_rise\([^)]*\)\s*{{\s*values\("\s*([-\d.]+)', pin.group(1) if pin else "")
        stated[side] = float(found.group(1)) if found else None
    if stated["min"] is None or abs(stated["min"] - early) > 0.01 or stated["max"] is None or abs(stated["max"] - late) > 0.01:
        misses.append(f"{row['port']}: clock tree path {stated}, registers {early:.2f} to {late:.2f}")
    lines.append(f"{row['port']:<14} {early:>9.2f} {late:>10.2f} {mean:>12.2f}")

result = f"result: {'MISS' if misses else 'pass'}"
open(report_path, "w").write("\n".join(lines + [""] + misses + [result]) + "\n")
print("\n".join(lines + [""] + misses[:20] + [result]))
sys.exit(1 if misses else 0)
