import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan_shift"))
import chains

view_path, netlist, report_path = sys.argv[1:4]

# the view, chain by chain
view = {}
view_spares = None
view_spare_count = -1
chain = None
spare_section = False
for number, line in enumerate(open(view_path), 1):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    key, _, value = line.partition(" ")
    if spare_section:
        if key == "end":
            spare_section = False
        elif key == "count":
            view_spare_count = int(value)
        else:
            view_spares.append(line)
        continue
    if key == "unchained" and chain is None:
        spare_section = True
        view_spares = []
        continue
    if key == "chain":
        chain = int(value)
        view[chain] = {"flops": []}
    elif chain is None:
        sys.exit(f"{view_path}:{number}: line outside a chain: {line}")
    elif key in ("clock", "length", "polarity", "scan_in", "scan_out"):
        view[chain][key] = value
    elif key.isdigit():
        if int(key) != len(view[chain]["flops"]) + 1:
            sys.exit(f"{view_path}:{number}: position {key} out of order")
        view[chain]["flops"].append(value)
    elif key == "end":
        chain = None
    else:
        sys.exit(f"{view_path}:{number}: unread line: {line}")

# the shift simulation's lengths and polarities, and its verdict
report = pathlib.Path(report_path).read_text()
if not re.search(r"^result: pass$", report, re.M):
    sys.exit(f"{report_path}: the scan shift simulation did not pass")
shifted = {}
for found in re.finditer(r"^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", report, re.M):
    shifted[int(found.group(1))] = (int(found.group(4)), int(found.group(5)))

# the order in the netlist, traced as the shift simulation's testbench expects it
cells = {}
drivers = {}
flops, passes, sinks = chains.read_netlist(netlist, cells, drivers)
used, _ = chains.read_used_spares(chains.USED_SPARES, cells)
misses = []
if sorted(view) != list(range(chains.CHAINS)) or sorted(shifted) != list(range(chains.CHAINS)):
    misses.append(f"chains in the view {sorted(view)}, in the simulation {sorted(shifted)}")
for chain in sorted(view):
    entry = view[chain]
    order = []
    net = f"scan_in[{chain}]"
    inversions = 0
    end = None
    while True:
        links = chains.next_link(net, passes, sinks)
        if len(links) != 1:
            misses.append(f"chain {chain}: {len(links)} links after {net} in the netlist")
            break
        kind, target, inverted = links[0]
        inversions += inverted
        if kind == "port":
            end = f"scan_out[{target}]"
            break
        order.append(target)
        inversions += 1
        net = flops[target]["QN"]
    polarity = "true" if inversions % 2 == 0 else "inverted"
    if entry.get("scan_in") != f"scan_in[{chain}]":
        misses.append(f"chain {chain}: scan_in {entry.get('scan_in')}, netlist scan_in[{chain}]")
    if entry.get("scan_out") != end:
        misses.append(f"chain {chain}: scan_out {entry.get('scan_out')}, netlist {end}")
    if entry["flops"] != order:
        first = next((i for i, (a, b) in enumerate(zip(entry["flops"], order)) if a != b), min(len(order), len(entry["flops"])))
        misses.append(f"chain {chain}: order differs from the netlist at position {first + 1}")
    if int(entry.get("length", -1)) != len(entry["flops"]):
        misses.append(f"chain {chain}: length {entry.get('length')}, {len(entry['flops'])} flip-flops listed")
    if chain in shifted and shifted[chain] != (len(entry["flops"]), 0 if entry.get("polarity") == "true" else 1):
        misses.append(f"chain {chain}: view {len(entry['flops'])}, {entry.get('polarity')}; shifted {shifted[chain]}")
    if entry.get("polarity") != polarity:
        misses.append(f"chain {chain}: polarity {entry.get('polarity')}, netlist {polarity}")
    off_clock = []
    for name in entry["flops"]:
        if name not in flops:
            continue
        source, reason = chains.clock_source(flops[name].get("CLK"), drivers, chains.CLOCK_PORTS)
        if source != entry.get("clock"):
            off_clock.append(f"{name} ({reason or 'on ' + source})")
    if off_clock:
        misses.append(f"chain {chain}: {len(off_clock)} flip-flops not clocked by {entry.get('clock')}: {', '.join(off_clock[:10])}")
    print(f"scan view: chain {chain} {entry.get('clock')} length {len(entry['flops'])} polarity {entry.get('polarity')}")

# every scan flip-flop of the netlist in the view, the spares apart
listed = {name for entry in view.values() for name in entry["flops"]}
spares = {name for name in flops if name.startswith(chains.SPARE_PREFIX) and name not in used}
unlisted = sorted(set(flops) - spares - listed)
if unlisted:
    misses.append(f"{len(unlisted)} scan flip-flops of the netlist in no chain of the view: {' '.join(unlisted[:10])}")
if listed & spares:
    misses.append(f"spare flip-flops in a chain of the view: {' '.join(sorted(listed & spares)[:10])}")
clocked_spares = sorted(name for name in spares if chains.clock_source(flops[name].get("CLK"), drivers, chains.CLOCK_PORTS)[0])
if clocked_spares:
    misses.append(f"spare flip-flops left out but clocked: {' '.join(clocked_spares[:10])}")
print(f"scan view: {len(listed - spares)} of {len(set(flops) - spares)} scan flip-flops in the view, "
      + (f"{len(used)} of them used spares of {chains.USED_SPARES}, " if chains.USED_SPARES else "")
      + f"{len(spares)} spare flip-flops ({chains.SPARE_PREFIX}*) left out, tied off and on no chain")

# the view names every spare flip-flop as unchained, and nothing else
if view_spares is None:
    misses.append("the view names no unchained spare flip-flops")
elif set(view_spares) != spares or view_spare_count != len(view_spares):
    misses.append(f"the view names {len(view_spares)} unchained spare flip-flops, the netlist holds {len(spares)}")

for miss in misses:
    print(f"scan view: {miss}")
print(f"scan view: {'MISS' if misses else 'pass'}")
sys.exit(1 if misses else 0)
