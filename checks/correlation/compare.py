#!/usr/bin/env python3
"""usage: compare.py FOLDER REPORT PART, with the net and slack tables of both runs and the stage margin's output in FOLDER

PART is 'agreement' (every net over 20 um estimated, the worst 500 endpoint slacks within 30 ps and the
global-route stage margin) or 'capacitance' (the share of nets over 20 um within 10%); each exits on its own misses."""
import hashlib
import pathlib
import statistics
import sys

MIN_LENGTH_UM = 20.0
CAP_TOLERANCE = 0.10
CAP_SHARE = 0.95
ENDPOINTS = 500
SLACK_TOLERANCE_PS = 30.0


def read_table(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {fields[0]: dict(zip(header[1:], map(float, fields[1:])))
            for fields in (line.split("\t") for line in lines[1:] if line)}


def main(folder, report_path, part, final_def=None):
    if part not in ("agreement", "capacitance"):
        print(f"compare.py: unknown part '{part}'")
        return 2
    folder = pathlib.Path(folder)
    # the tables must come from the layout judged now
    if final_def is not None:
        recorded = (folder / "final_def.sha256").read_text().split()[0]
        current = hashlib.sha256(pathlib.Path(final_def).read_bytes()).hexdigest()
        if recorded != current:
            print(f"compare.py: the tables in {folder} come from DEF {recorded[:8]}, not from {final_def} ({current[:8]})")
            return 1
    estimated_nets = folder / "estimated_nets.tsv"
    extracted_nets = folder / "extracted_nets.tsv"
    estimated_slack = folder / "estimated_slack.tsv"
    extracted_slack = folder / "extracted_slack.tsv"
    misses = {"agreement": [], "capacitance": []}
    estimated = read_table(estimated_nets)
    extracted = read_table(extracted_nets)
    long_nets = [name for name, row in extracted.items() if row["routed_um"] > MIN_LENGTH_UM]
    missing_nets = [name for name in long_nets if name not in estimated]
    errors = []
    for name in long_nets:
        if name in estimated and extracted[name]["wire_ff"] > 0:
            errors.append((estimated[name]["wire_ff"] / extracted[name]["wire_ff"] - 1.0, name))
    within = sum(abs(error) <= CAP_TOLERANCE for error, _ in errors)
    share = within / len(errors) if errors else 0.0
    if not errors:
        misses["capacitance"].append("no net over 20 um to compare")
    elif share < CAP_SHARE:
        misses["capacitance"].append(f"wire capacitance within 10% on {100 * share:.1f}% of the nets over 20 um, under 95%")
    if missing_nets:
        misses["agreement"].append(f"{len(missing_nets)} nets over 20 um have no estimate, such as {missing_nets[0]}")

    estimated_slacks = {name: row["slack_ps"] for name, row in read_table(estimated_slack).items()}
    extracted_slacks = {name: row["slack_ps"] for name, row in read_table(extracted_slack).items()}
    worst = sorted(extracted_slacks, key=extracted_slacks.get)[:ENDPOINTS]
    differences = []
    missing_endpoints = []
    for endpoint in worst:
        if endpoint in estimated_slacks:
            differences.append((estimated_slacks[endpoint] - extracted_slacks[endpoint], endpoint))
        else:
            missing_endpoints.append(endpoint)
    outside = [pair for pair in differences if abs(pair[0]) > SLACK_TOLERANCE_PS]
    if len(worst) < ENDPOINTS:
        misses["agreement"].append(f"only {len(worst)} endpoints in the extracted timing")
    if missing_endpoints:
        misses["agreement"].append(f"{len(missing_endpoints)} of the worst endpoints have no estimate, such as {missing_endpoints[0]}")
    if outside:
        misses["agreement"].append(f"{len(outside)} of the worst {ENDPOINTS} endpoint slacks differ by more than 30 ps")

    # the global-route stage margin, from the stage margin script
    margin_lines = (folder / "margin.txt").read_text().splitlines()
    if not margin_lines or margin_lines[-1].strip() != "0" or "stage_margin: within the margin" not in margin_lines:
        misses["agreement"].append("the global-route stage margin is not met")

    def percentile(values, fraction):
        ordered = sorted(values)
        return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else float("nan")

    cap_errors = [100 * error for error, _ in errors]
    slack_differences = [difference for difference, _ in differences]
    worst_cap = sorted(errors, key=lambda pair: -abs(pair[0]))[:5]
    worst_slack = sorted(differences, key=lambda pair: -abs(pair[0]))[:5]
    title = {"agreement": "slacks, estimates and stage margin (make correlation)",
             "capacitance": "wire capacitance share (make correlation-capacitance)"}[part]
    lines = [
        f"Pre-route estimates against extraction, {title}",
        "",
        f"Tables: {folder}",
        "",
        "figure                                     target          measured",
        f"nets over 20 um within 10% of extraction   at least 95%    {100 * share:.1f}% of {len(errors)}",
        f"worst {ENDPOINTS} endpoints within 30 ps          all             {len(differences) - len(outside)} of {len(worst)}",
        "",
        f"capacitance error (estimate over extraction): median {percentile(cap_errors, 0.5):+.1f}%,"
        f" 5th percentile {percentile(cap_errors, 0.05):+.1f}%, 95th percentile {percentile(cap_errors, 0.95):+.1f}%",
        f"slack difference (estimate less extraction) over the worst {ENDPOINTS}: median {percentile(slack_differences, 0.5):+.1f} ps,"
        f" from {min(slack_differences, default=float('nan')):+.1f} to {max(slack_differences, default=float('nan')):+.1f} ps",
        f"worst extracted slack {extracted_slacks[worst[0]]:.1f} ps at {worst[0]}" if worst else "no extracted slack",
        "",
        "global route into the routed design, against the stage margin:",
        *[f"  {line}" for line in margin_lines[:-1]],
        "",
        "largest capacitance errors:",
        *[f"  {100 * error:+.1f}% {name} ({extracted[name]['routed_um']:.1f} um, {extracted[name]['wire_ff']:.2f} fF)"
          for error, name in worst_cap],
        "largest slack differences:",
        *[f"  {difference:+.1f} ps {name}" for difference, name in worst_slack],
        "",
        "judged here:",
        *[f"  {miss}" for miss in misses[part]],
        *([] if misses[part] else ["  no miss"]),
        f"result: {'MISS' if misses[part] else 'pass'}",
    ]
    pathlib.Path(report_path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if misses[part] else 0


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:5]))
