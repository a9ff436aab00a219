"""usage: tie_spare_clock.py USED_SPARES DESIGN OUT

Copies a final netlist (.v) or DEF (.def) with the clock pin of the first used spare flip-flop moved
back to the tie-low net of its group, as it was before the ECO.
"""
import csv
import re
import sys

used_path, design_path, out_path = sys.argv[1:4]
text = open(design_path).read()
netlist = design_path.endswith(".v")


def is_flop(name):
    if netlist:
        return re.search(rf"^\s*SDFH\w*\s+{re.escape(name)}\s*\(", text, re.M) is not None
    return re.search(rf"^\s*- {re.escape(name)} SDFH\w*\s", text, re.M) is not None


names = [row["cell"] for row in csv.DictReader(open(used_path), delimiter="\t")]
flop = next((name for name in names if is_flop(name)), None)
if flop is None:
    sys.exit(f"tie_spare_clock: no flip-flop of {design_path} in {used_path}")
group = re.fullmatch(r"(spare_g\w+)_flop", flop)
if group is None:
    sys.exit(f"tie_spare_clock: {flop} is not named as a spare flip-flop")
low = f"{group.group(1)}_low"

if netlist:
    if not re.search(rf"\.L\({low}\)", text):
        sys.exit(f"tie_spare_clock: no tie cell drives {low}")
    instance = re.compile(rf"(^\s*SDFH\w*\s+{re.escape(flop)}\s*\((?:(?!\);).)*?\.CLK\()\s*([^()\s]+)\s*\)", re.S | re.M)
    found = instance.search(text)
    if found is None:
        sys.exit(f"tie_spare_clock: no CLK connection of {flop}")
    clock = found.group(2)
    text = text[:found.start(2)] + low + text[found.end(2):]
else:
    pin = f" ( {flop} CLK )"
    if text.count(pin) != 1:
        sys.exit(f"tie_spare_clock: {text.count(pin)} connections of {flop} CLK")
    start = text.index(pin)
    clock = re.findall(r"^\s*- (\S+)", text[:start], re.M)[-1]
    text = text[:start] + text[start + len(pin):]
    tie = re.compile(rf"^(\s*- {low} \( {group.group(1)}_tielo L \))", re.M)
    if len(tie.findall(text)) != 1:
        sys.exit(f"tie_spare_clock: no net {low} driven by {group.group(1)}_tielo")
    text = tie.sub(lambda match: match.group(1) + pin, text)

open(out_path, "w").write(text)
print(f"tie_spare_clock: CLK of {flop} moved from {clock} to {low}")
