#!/usr/bin/env python3
"""usage:
chains.py trace NETLIST OUT_DIR
chains.py judge OUT_DIR SIM_LOG REPORT [CHAIN_SUMMARY]

The chain summary of the stitch, where given, must agree in length and polarity.
Its polarity "true" means that a chain passes its data uninverted, and "inverted" that it returns the complement.
"""
import csv
import json
import os
import pathlib
import re
import sys

CHAINS = 8
WINDOW = 256
# spare flip-flops have clock and data tied low and join no chain, so they are counted apart by name
SPARE_PREFIX = "spare_"
# An ECO that turns spares into registers lists them here (a TSV whose first column is "cell"). The
# flip-flops among them are counted as ordinary ones, so a used spare left unclocked or unchained fails.
USED_SPARES = os.environ.get("BFR_USED_SPARES", "")
CLOCK_PASSES = ("BUF", "HB", "INV", "CKINV")
CLOCK_PORTS = ("core_clk", "mac_clk")

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path, cells=None, drivers=None):
    flops = {}
    passes = {}
    sinks = {}
    for match in instance_pattern.finditer(pathlib.Path(path).read_text()):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body)}
        if cells is not None:
            cells[name] = cell
        if drivers is not None:
            clock_driver(cell, name, pins, drivers)
        if cell.startswith("SDFH"):
            flops[name] = pins
            sinks.setdefault(pins.get("SI"), []).append(("flop", name))
        elif re.match(r"(BUF|HB|INV|CKINV)", cell) and "A" in pins and "Y" in pins:
            inverting = cell.startswith(("INV", "CKINV"))
            passes[name] = (pins["A"], pins["Y"], inverting)
            sinks.setdefault(pins["A"], []).append(("pass", name))
    return flops, passes, sinks


def clock_driver(cell, name, pins, drivers):
    """Records the cells that a clock passes through (buffers, inverters, gates) and the tie cells."""
    if cell.startswith(CLOCK_PASSES) and "Y" in pins:
        drivers[pins["Y"]] = (cell, name, pins.get("A"))
    elif cell.startswith("ICG") and "GCLK" in pins:
        drivers[pins["GCLK"]] = (cell, name, pins.get("CLK"))
    elif cell.startswith("TIELO") and "L" in pins:
        drivers[pins["L"]] = (cell, name, None)
    elif cell.startswith("TIEHI") and "H" in pins:
        drivers[pins["H"]] = (cell, name, None)


def clock_source(net, drivers, ports):
    """The input port behind a clock pin's net, or why there is none."""
    for _ in range(64):
        if net in ports:
            return net, ""
        if net not in drivers:
            return None, f"net {net} has no driver through the clock tree"
        cell, name, source = drivers[net]
        if source is None:
            return None, f"net {net} tied by {name} ({cell})"
        net = source
    return None, f"net {net} over 64 cells from a port"


def read_used_spares(path, cells):
    """Used spare flip-flops of the list and the number of other used spares. Every name must be a spare."""
    if not path:
        return set(), 0
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or not rows[0] or rows[0][0] != "cell":
        raise SystemExit(f"{path}: no header with a first column 'cell'")
    flops = set()
    others = 0
    for number, row in enumerate(rows[1:], 2):
        if not row or not row[0]:
            continue
        name = row[0]
        if not name.startswith(SPARE_PREFIX) or name not in cells:
            raise SystemExit(f"{path}:{number}: {name} is no spare cell of the netlist")
        if cells[name].startswith("SDFH"):
            flops.add(name)
        else:
            others += 1
    return flops, others


def next_link(net, passes, sinks):
    """Scan inputs and scan outputs reached from net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        current, inverted = pending.pop()
        if current in visited:
            continue
        visited.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for kind, name in sinks.get(current, []):
            if kind == "flop":
                found.append(("flop", name, inverted))
            else:
                source, output, inverting = passes[name]
                pending.append((output, inverted ^ inverting))
    return found


def trace(netlist, out_dir):
    cells = {}
    drivers = {}
    flops, passes, sinks = read_netlist(netlist, cells, drivers)
    used, used_others = read_used_spares(USED_SPARES, cells)
    chains = []
    placed = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        fault = ""
        while True:
            links = next_link(net, passes, sinks)
            if len(links) != 1:
                fault = f"{len(links)} links after {net}"
                break
            kind, target, inverted = links[0]
            inversions += inverted
            if kind == "port":
                if target != chain:
                    fault = f"ends on scan_out[{target}]"
                break
            if target in placed:
                fault = f"{target} on two chains or in a loop"
                break
            placed.add(target)
            length += 1
            inversions += 1
            net = flops[target]["QN"]
        chains.append({"chain": chain, "length": length, "polarity": inversions % 2, "fault": fault})
    spares = sorted(name for name in flops if name.startswith(SPARE_PREFIX) and name not in used)

    # every counted flip-flop clocked from a clock port, and every spare left out tied
    unclocked = []
    clocked_spares = []
    for name in sorted(flops):
        source, reason = clock_source(flops[name].get("CLK"), drivers, CLOCK_PORTS)
        if name in spares:
            if source is not None:
                clocked_spares.append(name)
        elif source is None:
            unclocked.append(f"{name} ({reason})")

    summary = {"flops": len(flops) - len(spares), "on_chains": len(placed - set(spares)), "spares": len(spares),
               "spares_on_chains": sorted(placed & set(spares)), "unclocked": unclocked,
               "clocked_spares": clocked_spares, "chains": chains}
    if USED_SPARES:
        summary.update({"used_spares": USED_SPARES, "used_flops": sorted(used), "used_others": used_others})
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    (out / "trace.json").write_text(json.dumps(summary, indent=1))
    longest = max([entry["length"] for entry in chains] + [0])
    (out / "cycles").write_text(f"{max(longest, 1024) + WINDOW + 64}\n")
    for entry in chains:
        print(f"chains: chain {entry['chain']} length {entry['length']} polarity {entry['polarity']} {entry['fault']}")
    print(f"chains: {summary['on_chains']} of {summary['flops']} scan flip-flops on a chain, "
          + (f"{len(used)} used spare flip-flops taken in, " if USED_SPARES else "")
          + f"{len(spares)} spare flip-flops ({SPARE_PREFIX}*) left out")
    for entry in unclocked[:10]:
        print(f"chains: no clock at {entry}")


def read_stitch(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    stitched = {}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        polarity = row["polarity"].lower()
        if polarity not in ("true", "inverted"):
            raise ValueError(f"{path}: chain {row['chain']} has polarity '{row['polarity']}'")
        stitched[int(row["chain"])] = (int(row["length"]), 1 if polarity == "inverted" else 0)
    return stitched


def judge(out_dir, sim_log, report_path, summary_path=None):
    summary = json.loads((pathlib.Path(out_dir) / "trace.json").read_text())
    stitched = read_stitch(summary_path) if summary_path else {}
    measured = {}
    cycles = None
    for line in pathlib.Path(sim_log).read_text().splitlines():
        found = re.match(r"scan_shift: chain (\d+) length (\d+) polarity (\d+)", line)
        if found:
            measured[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
        found = re.match(r"scan_shift: chain (\d+) broken", line)
        if found:
            measured[int(found.group(1))] = None
        found = re.match(r"scan_shift: (\d+) cycles shifted", line)
        if found:
            cycles = int(found.group(1))

    misses = []
    rows = []
    for entry in summary["chains"]:
        chain = entry["chain"]
        result = measured.get(chain, "missing")
        if entry["fault"]:
            misses.append(f"chain {chain} in the netlist: {entry['fault']}")
        if result == "missing":
            misses.append(f"chain {chain}: no result from the simulation")
            shown = "no result"
        elif result is None:
            misses.append(f"chain {chain}: the pattern does not come out")
            shown = "broken"
        else:
            shown = f"{result[0]:>6} {result[1]:>8}"
            if result != (entry["length"], entry["polarity"]):
                misses.append(f"chain {chain}: shifted {result}, netlist {entry['length']}, {entry['polarity']}")
        if summary_path:
            if stitched.get(chain) != (entry["length"], entry["polarity"]):
                misses.append(f"chain {chain}: stitched as {stitched.get(chain)}, netlist {entry['length']}, {entry['polarity']}")
            shown += f"   {stitched[chain][0]:>6} {stitched[chain][1]:>8}" if chain in stitched else "   missing"
        rows.append(f"{chain:>5} {entry['length']:>9} {entry['polarity']:>9}   {shown}")
    if summary["on_chains"] != summary["flops"]:
        misses.append(f"{summary['flops'] - summary['on_chains']} scan flip-flops on no chain")
    if summary["spares_on_chains"]:
        misses.append(f"spare flip-flops on a chain: {' '.join(summary['spares_on_chains'][:10])}")
    if summary["unclocked"]:
        misses.append(f"{len(summary['unclocked'])} scan flip-flops without a clock: {', '.join(summary['unclocked'][:10])}")
    if summary["clocked_spares"]:
        misses.append(f"spare flip-flops left out but clocked: {' '.join(summary['clocked_spares'][:10])}")
    if cycles is None:
        misses.append("the simulation did not finish")
    status = pathlib.Path(sim_log).with_name("sim.status")
    if status.exists() and status.read_text().strip() != "0":
        misses.append(f"the simulation exited with status {status.read_text().strip()}")

    lines = [
        "Scan shift simulation through every chain of the netlist (make scan-shift)",
        "",
        f"Netlist: {summary.get('netlist', '')}".rstrip(),
        f"Chain summary: {summary_path}" if summary_path else "Chain summary: none given",
        f"test_mode = scan_en = 1, both shift clocks at 100 MHz, {cycles} cycles, the last {WINDOW} outputs compared.",
        f"{summary['on_chains']} of {summary['flops']} scan flip-flops lie on a chain.",
        *([f"{len(summary['used_flops'])} spare flip-flops named in {summary['used_spares']} are counted as ordinary ones; "
           f"its {summary['used_others']} other cells are gates."] if "used_spares" in summary else []),
        f"{summary['spares']} spare flip-flops ({SPARE_PREFIX}*) are left out by name: clock and data tied low, on no chain.",
        "",
        "chain  netlist   netlist   shifted shifted    stitch stitch",
        "       length    polarity  length  polarity   length polarity",
        *rows,
        "",
        *misses,
        f"result: {'MISS' if misses else 'pass'}",
    ]
    pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    if sys.argv[1] == "trace":
        trace(sys.argv[2], sys.argv[3])
        data = json.loads((pathlib.Path(sys.argv[3]) / "trace.json").read_text())
        data["netlist"] = sys.argv[2]
        (pathlib.Path(sys.argv[3]) / "trace.json").write_text(json.dumps(data, indent=1))
    else:
        sys.exit(judge(*sys.argv[2:6]))
