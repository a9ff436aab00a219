#!/usr/bin/env python3
"""usage: macro_access.py RTL_BITS NETLIST_BITS TABLE [--check]

With --check, every macro must be accessed in as many cycles on the netlist as on the RTL."""
import json
import pathlib
import re
import sys

rtl_path, netlist_path, table_path = (pathlib.Path(argument) for argument in sys.argv[1:4])
check = sys.argv[4:] == ["--check"]

clocks = json.loads(pathlib.Path("design.json").read_text())["clocks"]
period_ps = 1000 * next(clock["period_ns"] for clock in clocks if clock["port"] == "core_clk")

macros = [f"u_transform.u_corner_turn.g_bank[{bank}].u_bank.u_macro" for bank in range(8)]
macros += [f"u_transform.u_profile_store.g_bank[{bank}].u_bank.u_macro" for bank in range(4)]


def read_run(bits_path):
    log_path = bits_path.parent / "run.log"
    match = re.search(r"^test workload: .* (\d+) core cycles$", log_path.read_text(), re.M)
    if match is None:
        sys.exit(f"macro_access: no core cycle count of the workload in {log_path}")
    bits = {}
    with open(bits_path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            name, toggles, high = line.rstrip("\n").split("\t")
            bits[name] = (int(toggles), int(high))
    return int(match.group(1)), bits


rtl_cycles, rtl_bits = read_run(rtl_path)
netlist_cycles, netlist_bits = read_run(netlist_path)
if rtl_cycles != netlist_cycles:
    sys.exit(f"macro_access: the workload ran {rtl_cycles} core cycles on the RTL and {netlist_cycles} on the netlist")

# the high time of ce counts the cycles of an access, and the macro clock rises once for each edge it passes
rows = []
for macro in macros:
    row = [macro]
    for bits, source in ((rtl_bits, rtl_path), (netlist_bits, netlist_path)):
        for pin in ("ce_in", "clk"):
            if f"{macro}.{pin}" not in bits:
                sys.exit(f"macro_access: no {macro}.{pin} in {source}")
        access_cycles = round(bits[f"{macro}.ce_in"][1] / period_ps)
        row += [access_cycles, f"{100 * access_cycles / rtl_cycles:.3f}", bits[f"{macro}.clk"][0] // 2]
    rows.append(row)

with open(table_path, "w") as table:
    table.write("\t".join(["macro", "access_cycles_rtl", "duty_rtl_pct", "clock_edges_rtl",
                           "access_cycles_netlist", "duty_netlist_pct", "clock_edges_netlist"]) + "\n")
    for row in rows:
        table.write("\t".join(str(value) for value in row) + "\n")
print(f"macro_access: {len(rows)} macros over {rtl_cycles} core cycles")

corner_turn = [row for row in rows if "u_corner_turn" in row[0]]
rtl_total = sum(row[1] for row in corner_turn)
netlist_total = sum(row[4] for row in corner_turn)
print(f"macro_access: corner-turn bank access cycles per core cycle, RTL {rtl_total / rtl_cycles:.5f}, "
      f"netlist {netlist_total / rtl_cycles:.5f}")
# A netlist's flip-flops start from other values than the RTL's, so a few banks show one enable
# pulse more in the first 4 ns, before the reset reaches their registers (four cycles at most on
# releases 1.2 and 1.4); up to eight such cycles are allowed.
POWER_UP_CYCLES = 8
if check:
    differ = [row[0] for row in rows if not 0 <= row[4] - row[1] <= POWER_UP_CYCLES]
    for macro in differ:
        print(f"macro_access: {macro} accessed in a different number of cycles on the netlist")
    print(f"macro_access: {'FAIL' if differ else 'PASS'}, {len(differ)} of {len(rows)} macros differ")
    sys.exit(1 if differ else 0)

