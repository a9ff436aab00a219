import csv
import re
import sys

raw, insertion, out = sys.argv[1:4]

# mean early and late arrival of each clock port's own registers
rows = list(csv.DictReader(open(insertion), delimiter="\t"))
targets = {row["port"]: (float(row["early_ps"]), float(row["late_ps"])) for row in rows if row["clock"] == row["port"]}

text = open(raw).read()
done = set()


def shift(group, offset):
    def moved(found):
        values = [float(value) + offset for value in found.group(1).replace("\\", "").replace("\n", "").replace('"', "").split(",")]
        return 'values("' + ",".join(f"{value:.2f}" for value in values) + '")'
    return re.sub(r'values\(([^)]*)\)', moved, group)


def rewrite(found):
    port, body = found.group(1), found.group(2)
    if port not in targets:
        return found.group(0)

    def arc(timing):
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing.group(0))
        if not kind:
            return timing.group(0)
        target = targets[port][0 if kind.group(1) == "min" else 1]
        first = re.search(r'cell_rise\([^)]*\)\s*{\s*values\("\s*([-0-9.eE]+)', timing.group(0))
        if not first:
            sys.exit(f"{raw}: no cell_rise table in the {kind.group(1)} clock tree path of {port}")
        done.add((port, kind.group(1)))
        return shift(timing.group(0), target - float(first.group(1)))

    return f'pin("{port}") {{' + re.sub(r"timing\(\)\s*{(?:[^{}]|{[^{}]*})*}", arc, body) + "\n    }"


text = re.sub(r'pin\("([^"]+)"\)\s*{((?:[^{}]|{(?:[^{}]|{[^{}]*})*})*)\n    }', rewrite, text)
missing = [(port, side) for port in targets for side in ("min", "max") if (port, side) not in done]
if missing:
    sys.exit(f"{raw}: no clock tree path for {missing}")
open(out, "w").write(text)
