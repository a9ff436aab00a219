#!/usr/bin/env python3
"""usage: macro_lead_gain.py TARGET_PS GUARD_PS REPORT NAME CTS_LOG ROUTED_TSV [NAME CTS_LOG ROUTED_TSV ...]

For each layout, the lead of every SRAM clock pin over its input registers at FF as the tree stage
estimated it (the last table of the tree stage's log) and as the routed design gives it (the clock
report's table), and the gain between them. The tree stage's guard holds where the guard plus the
least gain seen reaches the routed target. A layout with a bank missing from either table fails."""
import re
import sys

target, guard, report_path = float(sys.argv[1]), float(sys.argv[2]), sys.argv[3]
layouts = sys.argv[4:]
if not layouts or len(layouts) % 3:
    raise SystemExit("macro_lead_gain: give a name, a tree-stage log and a routed table for each layout")


def tree_leads(path):
    """The last table of macro leads in the tree stage's log."""
    tables = []
    for line in open(path, errors="replace"):
        if re.match(r"post_cts: macro\s+pin_ff\s+regs_ff\s+lead_ff", line):
            tables.append({})
            continue
        found = re.match(r"post_cts: (\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line.strip())
        if found and tables:
            tables[-1][found.group(1)] = float(found.group(4))
    if not tables or not tables[-1]:
        raise SystemExit(f"macro_lead_gain: no table of macro leads in {path}")
    return tables[-1]


def routed_leads(path):
    leads = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["macro"] or "lead_ps" not in header:
            raise SystemExit(f"macro_lead_gain: {path} is not a clock report table")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            leads[fields["macro"]] = float(fields["lead_ps"])
    return leads


lines = ["Routed gain of the SRAM clock lead over the tree stage's estimate, at FF (checks/macro_lead_gain.py)", ""]
gains = []
failed = False
for index in range(0, len(layouts), 3):
    name, log, table = layouts[index:index + 3]
    tree = tree_leads(log)
    routed = routed_leads(table)
    if set(tree) != set(routed):
        lines.append(f"{name}: banks differ between {log} and {table}")
        failed = True
        continue
    lines.append(f"{name}: tree stage {log}, routed {table}")
    layout_gains = []
    for macro in sorted(tree):
        gain = routed[macro] - tree[macro]
        layout_gains.append(gain)
        lines.append(f"  {macro:56s} tree {tree[macro]:6.1f} routed {routed[macro]:6.1f} gain {gain:6.1f} ps")
    lines.append(f"  {name}: least tree-stage lead {min(tree.values()):.1f} ps, least routed {min(routed.values()):.1f} ps, "
                 f"gain {min(layout_gains):.1f} to {max(layout_gains):.1f} ps")
    gains += layout_gains

if failed or not gains:
    lines.append("macro_lead_gain: FAIL, a layout could not be compared")
    status = 1
else:
    least = min(gains)
    reach = guard + least
    status = 0 if reach >= target else 1
    verdict = "holds" if status == 0 else "FAIL"
    lines.append("")
    lines.append(f"macro_lead_gain: {verdict}; gain {least:.1f} to {max(gains):.1f} ps over {len(gains)} banks, spread "
                 f"{max(gains) - least:.1f} ps; a tree-stage lead of {guard:g} ps routes to at least {reach:.1f} ps "
                 f"against the target of {target:g} ps; the least guard that keeps the target at the least gain is "
                 f"{target - least:.1f} ps")
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(lines[-1])
sys.exit(status)
