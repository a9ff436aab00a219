#!/usr/bin/env python3
"""usage: hold_margin_layouts.py MARGIN_PS NEAR_PS SPREAD_PS REPORT OUT.tsv NAME COMMIT RESULTS TABLES RC [NAME COMMIT RESULTS TABLES RC ...]

The hold margin of the repair derived over several layouts. Each layout is named with its commit, the folder
of its stage databases (RESULTS, whose 6_final.def identifies it) and the folder of its stage_hold.tcl tables
(TABLES, hold_cts.tsv, hold_route.tsv and hold_final.tsv with their logs), timed with the wire RC file RC
at the tree and global-route stages. The spread is the difference
between the largest and the least worst loss from global route into the routed design, and the margin is that
largest loss and the spread, rounded up to 5 ps."""
import hashlib
import math
import os
import subprocess
import sys

from hold_margin import Failure, read_table, stage_losses


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as channel:
            for block in iter(lambda: channel.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return hasher.hexdigest()


def stage_lines(tables):
    lines = []
    for stage in ("cts", "route", "final"):
        log = os.path.join(tables, f"hold_{stage}.log")
        try:
            found = [line.strip() for line in open(log) if line.startswith("stage_hold: ")]
        except OSError as error:
            raise Failure(f"cannot read {log}: {error.strerror}")
        if not found:
            raise Failure(f"no stage_hold line in {log}")
        lines.extend(found)
    return lines


def main(arguments):
    if len(arguments) < 10 or (len(arguments) - 5) % 5:
        raise Failure(__doc__.splitlines()[0])
    try:
        margin, near, allowed = (float(value) for value in arguments[:3])
    except ValueError:
        raise Failure(f"margin, near and spread must be numbers: {' '.join(arguments[:3])}")
    report_path, table_path = arguments[3:5]
    layouts = [arguments[index:index + 5] for index in range(5, len(arguments), 5)]
    if len(layouts) < 2:
        raise Failure("a spread needs two layouts or more")

    report = []
    rows = []
    for name, commit, results, tables, wire_rc in layouts:
        stages = {stage: read_table(os.path.join(tables, f"hold_{stage}.tsv")) for stage in ("cts", "route")}
        final = read_table(os.path.join(tables, "hold_final.tsv"))
        layout_rows, histograms = stage_losses(stages, final, near, 0.0)
        for row in layout_rows:
            row["layout"] = name
        rows.extend(layout_rows)
        report.append(f"{name}: commit {commit}, databases {results}, wire RC {wire_rc}")
        report.append(f"{name}: 6_final.def SHA-256 {digest(os.path.join(results, '6_final.def'))}, "
                      f"{len(final)} endpoints")
        report.extend(f"{name}: {line}" for line in stage_lines(tables))
        report.extend(f"{name}: hold_margin: {line}" for line in histograms)
        report.append("")

    columns = ["layout", "stage", "corner", "endpoints", "worst_loss_ps", "endpoint", "stage_ps", "final_ps",
               "plain_loss_ps", "crosstalk_share_ps", "median_loss_ps", "p99_loss_ps", "losing"]
    with open(table_path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")

    report.append(f"Worst hold loss into the routed design of the endpoints under {near:g} ps at their stage:")
    report.append("")
    widths = max(len(row["layout"]) for row in rows)
    for stage in ("route", "cts"):
        for row in (row for row in rows if row["stage"] == stage):
            report.append(f"{row['layout']:<{widths}}  {stage:5}  {row['corner']}  {row['worst_loss_ps']:+6.1f} ps  "
                          f"{row['losing']:5d} of {row['endpoints']:5d} lose, median {row['median_loss_ps']:+5.1f} ps, "
                          f"at {row['endpoint']} ({row['stage_ps']:.2f} to {row['final_ps']:.2f} ps, "
                          f"plain loss {row['plain_loss_ps']:.1f}, crosstalk share {row['crosstalk_share_ps']:.1f})")
        report.append("")

    # the margin serves the repair at global route, which times every endpoint again after the tree's
    worst = {}
    for row in rows:
        if row["stage"] == "route" and (row["layout"] not in worst or row["worst_loss_ps"] > worst[row["layout"]][0]):
            worst[row["layout"]] = (row["worst_loss_ps"], row["corner"])
    missing = [name for name, *_ in layouts if name not in worst]
    if missing:
        raise Failure(f"no global-route loss for {', '.join(missing)}")
    largest = max(worst, key=lambda name: worst[name][0])
    least = min(worst, key=lambda name: worst[name][0])
    spread = worst[largest][0] - worst[least][0]
    derived = 5 * math.ceil((max(0.0, worst[largest][0]) + spread) / 5)
    for name, (loss, corner) in worst.items():
        report.append(f"hold_margin_layouts: {name}, worst loss at global route {loss:+.2f} ps at {corner}")
    report.append(f"hold_margin_layouts: spread {spread:.2f} ps between {largest} ({worst[largest][0]:+.2f} ps) "
                  f"and {least} ({worst[least][0]:+.2f} ps), against the {allowed:g} ps that make hold-margin allows")
    report.append(f"hold_margin_layouts: derived margin {derived} ps (largest loss and spread, "
                  f"{max(0.0, worst[largest][0]):.2f} + {spread:.2f} ps, rounded up to 5 ps), configured {margin:g} ps")
    passed = derived <= margin
    report.append("hold_margin_layouts: within the configured margin" if passed
                  else "hold_margin_layouts: the derived margin exceeds the configured one")

    try:
        scripts = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        scripts = "not a git checkout"
    header = ["Hold margin of the repair over several layouts (make hold-margin-layouts)", "",
              f"Scripts: {scripts}", f"Layouts: {', '.join(name for name, *_ in layouts)}", ""]
    with open(report_path, "w") as out:
        out.write("\n".join(header + report) + "\n")
    print("\n".join(header + report))
    if not passed:
        sys.exit(1)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"hold_margin_layouts: {failure}")
        sys.exit(1)
