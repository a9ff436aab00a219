#!/usr/bin/env python3
"""usage: count.py NETLIST LIMIT REPORT

Counts the hold buffers of a routed netlist (the repair names them hold<N>) by what their chain ends on, and
fails above LIMIT."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out", "H", "L"}


def kind(master, pin):
    if master.startswith("fakeram"):
        return "SRAM input"
    if pin == "SI":
        return "scan input"
    if pin == "SE":
        return "scan enable"
    if master.startswith(("SDF", "DFF")):
        return "register data"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "logic"


def main(netlist, limit, report):
    instances = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(open(netlist).read()):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                continue
            # a bus pin is a concatenation of its bits' nets
            for bit in net.strip("{} ").split(","):
                loads[bit.strip()].append((name, pin))
    if not instances:
        print(f"hold buffers: no instance read from {netlist}")
        return 1

    counts = collections.Counter()
    total = 0
    for name, (master, pins) in instances.items():
        if not re.fullmatch(r"hold\d+", name):
            continue
        total += 1
        ends = set()
        nets = [pins.get("Y")]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if re.fullmatch(r"hold\d+", load):
                    nets.append(instances[load][1].get("Y"))
                else:
                    ends.add(kind(instances[load][0], pin))
        counts[" and ".join(sorted(ends)) or "no load"] += 1

    with open(report, "w") as out:
        out.write(f"hold buffers of {netlist}: {total}, limit {limit}\n")
        for ends, count in counts.most_common():
            out.write(f"{count}\t{ends}\n")
    print(open(report).read(), end="")
    if total > limit:
        print(f"hold buffers: {total} over the limit of {limit}")
        return 1
    print("hold buffers: within the limit")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(1)
    sys.exit(main(sys.argv[1], int(sys.argv[2]), sys.argv[3]))
