#!/usr/bin/env python3
"""usage: hold_margin.py CTS.tsv ROUTE.tsv FINAL.tsv OUT.tsv MARGIN_PS [NEAR_PS] [SPREAD_PS]

Hold slack that the endpoints a repair decides lose from the repairing stages into the routed design, and the
hold margin that the last repair before routing needs so that the routed design keeps zero.

An endpoint is decided by a stage's repair when the stage times it under NEAR_PS. The repair at global route
times every endpoint again after the one of the clock tree, so the margin covers its loss alone; the clock
tree's loss is reported beside it."""
import math
import statistics
import sys

HEADER = ["endpoint", "flow_ff_ps", "flow_ss_ps", "plain_ff_ps", "plain_ss_ps"]
CORNERS = {"FF": (0, 2), "SS": (1, 3)}
BINS = [-20, -10, -5, -2, 0, 2, 5, 10, 20]
LEAST_ENDPOINTS = 500


class Failure(Exception):
    pass


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path} has no header {', '.join(HEADER)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slacks = [float(field) for field in fields[1:]]
        except ValueError:
            slacks = []
        if len(fields) != len(HEADER) or len(slacks) != len(HEADER) - 1:
            raise Failure(f"unread line {number} in {path}: {line}")
        if fields[0] in table:
            raise Failure(f"{fields[0]} stands twice in {path}")
        table[fields[0]] = slacks
    if not table:
        raise Failure(f"no endpoint in {path}")
    return table


def histogram(losses):
    edges = [-math.inf] + BINS + [math.inf]
    counts = []
    for low, high in zip(edges, edges[1:]):
        counts.append(sum(1 for loss in losses if low <= loss < high))
    labels = [f"< {BINS[0]}"] + [f"{low} to {high}" for low, high in zip(BINS, BINS[1:])] + [f">= {BINS[-1]}"]
    return ", ".join(f"{label}: {count}" for label, count in zip(labels, counts))


def stage_losses(stages, final, near, spread):
    missing = [endpoint for endpoint in final if any(endpoint not in table for table in stages.values())]
    if missing:
        raise Failure(f"{len(missing)} routed endpoints are not in every stage table, such as {missing[0]}")

    # loss: the stage's slack as its repair times it, with the crosstalk aim, less the routed slack on plain
    # tables; plain loss: the same from the stage on plain tables; share: what the aim holds at the stage
    rows = []
    histograms = []
    for stage, table in stages.items():
        for corner, (flow_column, plain_column) in CORNERS.items():
            critical = [endpoint for endpoint in final if table[endpoint][flow_column] < near]
            if len(critical) < LEAST_ENDPOINTS and corner == "FF":
                raise Failure(f"{len(critical)} endpoints under {near:g} ps at FF in the {stage} table, fewer than {LEAST_ENDPOINTS}")
            if not critical:
                histograms.append(f"{stage} {corner}, no endpoint under {near:g} ps")
                continue
            losses = {endpoint: table[endpoint][flow_column] - final[endpoint][plain_column] for endpoint in critical}
            worst = max(losses, key=losses.get)
            ordered = sorted(losses.values())
            stage_flow = table[worst][flow_column]
            stage_plain = table[worst][plain_column]
            needed = 5 * math.ceil((max(0.0, losses[worst]) + spread) / 5)
            rows.append({
                "stage": stage, "corner": corner, "endpoints": len(critical),
                "worst_loss_ps": losses[worst], "endpoint": worst,
                "stage_ps": stage_flow, "final_ps": final[worst][plain_column],
                "plain_loss_ps": stage_plain - final[worst][plain_column],
                "crosstalk_share_ps": stage_plain - stage_flow,
                "median_loss_ps": statistics.median(ordered),
                "p99_loss_ps": ordered[int(0.99 * (len(ordered) - 1))],
                "losing": sum(1 for loss in ordered if loss > 0),
                "needed_margin_ps": needed,
            })
            histograms.append(f"{stage} {corner}, {histogram(ordered)}")
    return rows, histograms


def main(arguments):
    if len(arguments) not in (5, 6, 7):
        raise Failure("usage: hold_margin.py CTS.tsv ROUTE.tsv FINAL.tsv OUT.tsv MARGIN_PS [NEAR_PS] [SPREAD_PS]")
    cts_path, route_path, final_path, out_path = arguments[:4]
    try:
        margin, near, spread = (float(value) for value in (arguments[4:] + ["60", "11.5"])[:3])
    except ValueError:
        raise Failure(f"margin, near and spread must be numbers: {' '.join(arguments[4:])}")
    stages = {"cts": read_table(cts_path), "route": read_table(route_path)}
    final = read_table(final_path)
    rows, histograms = stage_losses(stages, final, near, spread)
    for line in histograms:
        print(f"hold_margin: {line}")

    columns = list(rows[0])
    with open(out_path, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(f"{row[column]:.2f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")

    for row in rows:
        print(f"hold_margin: {row['stage']} {row['corner']}, worst loss {row['worst_loss_ps']:.1f} ps at {row['endpoint']} "
              f"({row['stage_ps']:.2f} to {row['final_ps']:.2f} ps, plain loss {row['plain_loss_ps']:.1f}, "
              f"crosstalk share {row['crosstalk_share_ps']:.1f}), median {row['median_loss_ps']:.1f} ps, "
              f"99th percentile {row['p99_loss_ps']:.1f} ps, {row['losing']} of {row['endpoints']} lose")
    derived = max(row["needed_margin_ps"] for row in rows if row["stage"] == "route")
    print(f"hold_margin: endpoints under {near:g} ps at their stage, spread {spread:g} ps, "
          f"derived margin {derived} ps, configured {margin:g} ps")
    if derived > margin:
        raise Failure("the derived margin exceeds the configured one")
    print("hold_margin: within the configured margin")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except Failure as failure:
        print(f"hold_margin: {failure}")
        sys.exit(1)
