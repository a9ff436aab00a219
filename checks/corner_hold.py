#!/usr/bin/env python3
"""usage: corner_hold.py TARGET_PS MARGIN_PS NEAR_PS SPREAD_PS REPORT DIR

Hold at FF as the layout's sessions time it, with the SS and FF libraries loaded together, against
sessions with one corner's libraries alone, as sign-off times. DIR holds the tables of
checks/corner_hold.tcl for each stage (cts, route, final) and session (both, fast, slow), as
STAGE_SESSION.tsv.

On the routed design it gives each session's worst hold at FF, the endpoints whose worst hold path
passes through an instance of the listed cells, the largest difference between the sessions on those
endpoints and their worst hold alone. It then derives the repair's hold margin from the stage tables
of each kind of session, as make hold-margin does.

It fails when a table is missing or a line does not parse, when the one-corner session has an
endpoint under TARGET_PS at FF (the routed hold target), or when the margin derived from the
one-corner sessions exceeds MARGIN_PS."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_margin import Failure, stage_losses  # noqa: E402

STAGES = ("cts", "route", "final")
SESSIONS = {"both": ("fast", "slow"), "fast": ("fast",), "slow": ("slow",)}
KINDS = ("flow", "plain")


def read_table(path, corners):
    """endpoint -> {(kind, corner): (slack, instance)}"""
    columns = []
    for kind in KINDS:
        for corner in corners:
            columns += [f"{kind}_{corner}_ps", f"{kind}_{corner}_cell"]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or sorted(lines[0].split("\t")) != sorted(["endpoint"] + columns):
        raise Failure(f"{path} has no header of endpoint, {', '.join(columns)}")
    header = lines[0].split("\t")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"unread line {number} in {path}: {line}")
        row = dict(zip(header, fields))
        entry = {}
        for kind in KINDS:
            for corner in corners:
                slack, cell = row[f"{kind}_{corner}_ps"], row[f"{kind}_{corner}_cell"]
                if slack == "none" and cell == "none":
                    continue
                try:
                    entry[(kind, corner)] = (float(slack), cell)
                except ValueError:
                    raise Failure(f"unread line {number} in {path}: {line}")
                if not cell:
                    raise Failure(f"unread line {number} in {path}: {line}")
        if row["endpoint"] in table:
            raise Failure(f"{row['endpoint']} stands twice in {path}")
        table[row["endpoint"]] = entry
    if not table:
        raise Failure(f"no endpoint in {path}")
    return table


def margin_table(tables, label):
    """make hold-margin's columns (flow FF, flow SS, plain FF, plain SS) from one or two sessions"""
    merged = {}
    endpoints = set.intersection(*(set(table) for table in tables))
    for endpoint in endpoints:
        entry = {}
        for table in tables:
            entry.update(table[endpoint])
        try:
            merged[endpoint] = [entry[(kind, corner)][0] for kind, corner in
                                (("flow", "fast"), ("flow", "slow"), ("plain", "fast"), ("plain", "slow"))]
        except KeyError as missing:
            raise Failure(f"{label}: {endpoint} has no {missing.args[0][0]} hold at {missing.args[0][1]}")
    dropped = set.union(*(set(table) for table in tables)) - endpoints
    if dropped:
        raise Failure(f"{label}: {len(dropped)} endpoints are timed in one session and not the other, such as {sorted(dropped)[0]}")
    return merged


def routed_comparison(both, alone, target, repair, lines):
    status = True
    for kind in KINDS:
        key = (kind, "fast")
        two = {endpoint: entry[key] for endpoint, entry in both.items() if key in entry}
        one = {endpoint: entry[key] for endpoint, entry in alone.items() if key in entry}
        if not two or not one:
            raise Failure(f"no {kind} hold at FF in a routed session")
        common = sorted(set(two) & set(one))
        name = "flow's crosstalk aim" if kind == "flow" else "plain tables"
        lines.append(f"routed, {name}, FF:")
        worst_two = min(two, key=lambda endpoint: two[endpoint][0])
        worst_one = min(one, key=lambda endpoint: one[endpoint][0])
        lines.append(f"  worst hold, SS and FF loaded: {two[worst_two][0]:.2f} ps at {worst_two}")
        lines.append(f"  worst hold, FF alone: {one[worst_one][0]:.2f} ps at {worst_one}")
        lines.append(f"  endpoints timed: {len(two)} with SS and FF, {len(one)} with FF alone, {len(common)} in both")
        differences = {endpoint: two[endpoint][0] - one[endpoint][0] for endpoint in common}
        changed = [endpoint for endpoint in common if abs(differences[endpoint]) >= 0.005]
        lines.append(f"  endpoints whose hold differs (SS and FF less FF alone): {len(changed)}, "
                     f"from {min(differences.values()):+.2f} to {max(differences.values()):+.2f} ps")
        through_one = [endpoint for endpoint in one if one[endpoint][1] != "-"]
        through_two = [endpoint for endpoint in two if two[endpoint][1] != "-"]
        lines.append(f"  endpoints whose worst hold path passes through a listed instance: {len(through_one)} with FF alone, "
                     f"{len(through_two)} with SS and FF")
        if through_one:
            through_common = [endpoint for endpoint in through_one if endpoint in two]
            largest = max(through_common, key=lambda endpoint: abs(differences[endpoint]))
            lines.append(f"  largest difference on those: {differences[largest]:+.2f} ps at {largest} "
                         f"({two[largest][0]:.2f} ps with SS and FF, {one[largest][0]:.2f} ps with FF alone, through {one[largest][1]})")
            worst = min(through_one, key=lambda endpoint: one[endpoint][0])
            lines.append(f"  worst hold of those with FF alone: {one[worst][0]:.2f} ps at {worst} (through {one[worst][1]})")
            optimistic = [endpoint for endpoint in through_common if differences[endpoint] >= 0.005]
            lines.append(f"  of those, {len(optimistic)} read better with SS and FF loaded")
        others = [endpoint for endpoint in common if one[endpoint][1] == "-"]
        if others:
            lines.append(f"  difference on the other endpoints: from {min(differences[e] for e in others):+.2f} "
                         f"to {max(differences[e] for e in others):+.2f} ps")
        under = sorted(endpoint for endpoint in one if one[endpoint][0] < target)
        lines.append(f"  endpoints under the routed hold target of {target:g} ps with FF alone: {len(under)}"
                     + (f", such as {under[0]}" if under else ""))
        near_target = sum(1 for endpoint in one if one[endpoint][0] < repair)
        lines.append(f"  endpoints under the repair's margin of {repair:g} ps: {near_target} with FF alone, "
                     f"{sum(1 for endpoint in two if two[endpoint][0] < repair)} with SS and FF")
        if kind == "flow" and under:
            status = False
    return status


def derivation(stages, near, spread, label, lines):
    tables = {stage: stages[stage] for stage in ("cts", "route")}
    rows, _ = stage_losses(tables, stages["final"], near, spread)
    for row in rows:
        lines.append(f"  {label}: {row['stage']} {row['corner']}, worst loss {row['worst_loss_ps']:.1f} ps at {row['endpoint']} "
                     f"({row['stage_ps']:.2f} to {row['final_ps']:.2f} ps), {row['losing']} of {row['endpoints']} lose, "
                     f"margin asked {row['needed_margin_ps']} ps")
    derived = max(row["needed_margin_ps"] for row in rows if row["stage"] == "route")
    lines.append(f"  {label}: derived margin {derived} ps")
    return derived


def main(arguments):
    if len(arguments) != 6:
        raise Failure("usage: corner_hold.py TARGET_PS MARGIN_PS NEAR_PS SPREAD_PS REPORT DIR")
    try:
        target, margin, near, spread = (float(value) for value in arguments[:4])
    except ValueError:
        raise Failure(f"target, margin, near and spread must be numbers: {' '.join(arguments[:4])}")
    report, folder = arguments[4:]
    tables = {(stage, session): read_table(os.path.join(folder, f"{stage}_{session}.tsv"), corners)
              for stage in STAGES for session, corners in SESSIONS.items()}

    lines = []
    status = routed_comparison(tables[("final", "both")], tables[("final", "fast")], target, margin, lines)

    lines.append("hold-margin derivation, endpoints under "
                 f"{near:g} ps at their stage, spread {spread:g} ps, configured margin {margin:g} ps:")
    both = {stage: margin_table([tables[(stage, "both")]], f"{stage}, SS and FF") for stage in STAGES}
    alone = {stage: margin_table([tables[(stage, "fast")], tables[(stage, "slow")]], f"{stage}, one corner a session")
             for stage in STAGES}
    derived_both = derivation(both, near, spread, "SS and FF loaded", lines)
    derived_alone = derivation(alone, near, spread, "one corner a session", lines)
    lines.append(f"derived margin: {derived_both} ps with SS and FF loaded, {derived_alone} ps with one corner a session"
                 + (", unchanged" if derived_both == derived_alone else ", CHANGED"))
    if derived_alone > margin:
        status = False
        lines.append(f"the margin derived with one corner a session exceeds the configured {margin:g} ps")

    # the slow corner alone against the slow corner of the two-corner session, where its cells are the linked ones
    worst_slow = max(abs(tables[(stage, "both")][endpoint][key][0] - tables[(stage, "slow")][endpoint][key][0])
                     for stage in STAGES for endpoint in set(tables[(stage, "slow")]) & set(tables[(stage, "both")])
                     for key in (("flow", "slow"), ("plain", "slow")))
    lines.append(f"SS alone against SS with SS and FF loaded, every stage: largest difference {worst_slow:.2f} ps")
    lines.append(f"corner_hold: {'PASS' if status else 'FAIL'}")
    with open(report, "a") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    try:
        sys.exit(0 if main(sys.argv[1:]) else 1)
    except Failure as failure:
        print(f"corner_hold: {failure}")
        sys.exit(1)
