#!/usr/bin/env python3
"""usage: fit_rc.py ROUTED_DEF ROUTED_SPEF PLATFORM_RC OUT_TCL REPORT"""
import pathlib
import re
import sys

import numpy

LAYERS = [f"M{index}" for index in range(1, 8)]
VIAS = [f"V{index}" for index in range(1, 7)]
MIN_LENGTH_UM = 20.0
MIN_SHARE = 0.005
TOLERANCE = 0.10


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Per-layer length in um and via count of every routed net, and the clock nets."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("\nEND NETS", start)
    nets = {}
    clocks = set()
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = plain(statement.split()[1])
        if re.search(r"\+ USE CLOCK", statement):
            clocks.add(name)
        routed = re.search(r"\+ (?:ROUTED|FIXED)\s(.*)", statement, re.S)
        if not routed:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(VIAS, 0)
        for piece in re.split(r"\bNEW\b", routed.group(1)):
            piece = re.sub(r"RECT\s*\([^)]*\)", "", piece)
            piece = re.sub(r"\+ (SHAPE|SOURCE|WEIGHT)\s+\S+", "", piece)
            tokens = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|(\S+)", piece)
            layer = None
            last = None
            for x_text, y_text, word in tokens:
                if word:
                    if layer is None and word in LAYERS + ["M8", "M9", "Pad"]:
                        layer = word
                    elif re.match(r"(?i)via(\d)_?(\d)", word):
                        lower = int(re.match(r"(?i)via(\d)", word).group(1))
                        if f"V{lower}" in vias:
                            vias[f"V{lower}"] += 1
                        if layer == f"M{lower}":
                            layer = f"M{lower + 1}"
                        elif layer == f"M{lower + 1}":
                            layer = f"M{lower}"
                    continue
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and layer in lengths:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        nets[name] = (lengths, vias)
    return nets, clocks


def read_spef(path):
    """Total capacitance in fF and summed resistance in ohm of every net."""
    names = {}
    totals = {}
    scale_c = {"PF": 1000.0, "FF": 1.0}
    scale_r = {"OHM": 1.0, "KOHM": 1000.0}
    c_unit = 1000.0
    r_unit = 1.0
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * scale_c[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * scale_r[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = plain(names.get(key, key))
                totals[net] = [float(cap) * c_unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    totals[net][1] += float(fields[3]) * r_unit
            elif net is None and re.match(r"^\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
    return totals


def read_platform(path):
    layers = {}
    vias = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        found = re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
        if found:
            vias[found.group(1)] = float(found.group(2))
    return layers, vias


def weighted_fit(matrix, target, held):
    """Least squares of the relative error; held columns keep their given values."""
    free = [column for column in range(matrix.shape[1]) if column not in held]
    rest = target - sum(matrix[:, column] * value for column, value in held.items())
    weights = 1.0 / target
    solution, *_ = numpy.linalg.lstsq(matrix[:, free] * weights[:, None], rest * weights, rcond=None)
    values = numpy.zeros(matrix.shape[1])
    for column, value in held.items():
        values[column] = value
    values[free] = solution
    return values


def main(def_path, spef_path, platform_path, out_path, report_path):
    nets, clocks = read_def(def_path)
    extracted = read_spef(spef_path)
    platform_layers, platform_vias = read_platform(platform_path)

    names = [name for name in nets if name in extracted and sum(nets[name][0].values()) >= MIN_LENGTH_UM
             and extracted[name][0] > 0 and extracted[name][1] > 0]
    unmatched = [name for name in nets if sum(nets[name][0].values()) > 0 and name not in extracted]
    lengths = numpy.array([[nets[name][0][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[nets[name][1][via] for via in VIAS] for name in names], dtype=float)
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    misses = []
    if len(names) < 1000:
        misses.append(f"only {len(names)} nets over {MIN_LENGTH_UM:.0f} um matched between DEF and SPEF")
    if unmatched:
        misses.append(f"{len(unmatched)} routed nets have no parasitics, such as {unmatched[0]}")

    # layers with too little wire keep the platform's values, since their fit is not determined
    share = lengths.sum(axis=0) / max(lengths.sum(), 1e-9)
    held_layers = {column: platform_layers[layer] for column, layer in enumerate(LAYERS) if share[column] < MIN_SHARE}
    via_share = vias.sum(axis=0) / max(vias.sum(), 1e-9)
    held_vias = {column: platform_vias[via] * 1000.0 for column, via in enumerate(VIAS) if via_share[column] < MIN_SHARE}

    c_values = weighted_fit(lengths, capacitance, {column: value[1] for column, value in held_layers.items()})
    r_matrix = numpy.hstack([lengths, vias])
    r_held = {column: value[0] * 1000.0 for column, value in held_layers.items()}
    r_held.update({len(LAYERS) + column: value for column, value in held_vias.items()})
    r_values = weighted_fit(r_matrix, resistance, r_held)

    for column, layer in enumerate(LAYERS):
        if not (c_values[column] > 0 and r_values[column] > 0):
            misses.append(f"{layer} fitted to {r_values[column]:.4g} ohm/um, {c_values[column]:.4g} fF/um")
    for column, via in enumerate(VIAS):
        if not r_values[len(LAYERS) + column] > 0:
            misses.append(f"{via} fitted to {r_values[len(LAYERS) + column]:.4g} ohm")

    c_error = lengths @ c_values / capacitance - 1.0
    r_error = r_matrix @ r_values / resistance - 1.0
    c_within = float(numpy.mean(numpy.abs(c_error) <= TOLERANCE)) if len(names) else 0.0
    r_within = float(numpy.mean(numpy.abs(r_error) <= TOLERANCE)) if len(names) else 0.0

    # wire rc for placement estimates: the routed layer mix of signal and clock nets, vias included
    def mix(selected):
        rows = [index for index, name in enumerate(names) if (name in clocks) == selected]
        if not rows:
            return None
        total = lengths[rows].sum()
        return (float((r_matrix[rows] @ r_values).sum() / total), float((lengths[rows] @ c_values).sum() / total))

    signal = mix(False)
    clock = mix(True) or signal

    out_lines = [
        "# generated by checks/rc_fit/fit_rc.py (make rc-fit) from OpenRCX extraction of the routed block",
    ]
    for column, layer in enumerate(LAYERS):
        out_lines.append(f"set_layer_rc -layer {layer} -resistance {r_values[column] / 1000.0:.5E} -capacitance {c_values[column]:.5E}")
    for column, via in enumerate(VIAS):
        out_lines.append(f"set_layer_rc -via {via} -resistance {r_values[len(LAYERS) + column] / 1000.0:.5E}")
    for via, value in platform_vias.items():
        if via not in VIAS:
            out_lines.append(f"set_layer_rc -via {via} -resistance {value:.5E}")
    out_lines.append(f"set_wire_rc -signal -resistance {signal[0] / 1000.0:.5E} -capacitance {signal[1]:.5E}")
    out_lines.append(f"set_wire_rc -clock -resistance {clock[0] / 1000.0:.5E} -capacitance {clock[1]:.5E}")

    report = [
        "Per-layer RC fitted to OpenRCX extraction of the routed block (make rc-fit)",
        "",
        f"Routed DEF: {def_path}",
        f"Extracted SPEF: {spef_path}",
        f"{len(names)} nets of at least {MIN_LENGTH_UM:.0f} um, weighted least squares of the relative error.",
        "",
        "layer  share of length  R (ohm/um)  C (fF/um)  platform R  platform C  source",
    ]
    for column, layer in enumerate(LAYERS):
        base = platform_layers.get(layer, (0.0, 0.0))
        source = "held" if column in held_layers else "fitted"
        report.append(f"{layer:<6} {100 * share[column]:>14.1f}%  {r_values[column]:>10.2f}  {c_values[column]:>9.4f}"
                      f"  {1000 * base[0]:>10.2f}  {base[1]:>10.4f}  {source}")
    report.append("")
    report.append("via  share of vias  R (ohm)  platform R  source")
    for column, via in enumerate(VIAS):
        source = "held" if column in held_vias else "fitted"
        report.append(f"{via:<4} {100 * via_share[column]:>12.1f}%  {r_values[len(LAYERS) + column]:>7.2f}"
                      f"  {1000 * platform_vias.get(via, 0.0):>10.2f}  {source}")
    report += [
        "",
        f"capacitance from the fit and the routed lengths: within 10% on {100 * c_within:.1f}% of the nets,"
        f" median error {100 * float(numpy.median(c_error)):+.1f}%",
        f"resistance from the fit: within 10% on {100 * r_within:.1f}% of the nets,"
        f" median error {100 * float(numpy.median(r_error)):+.1f}%",
        f"wire rc for estimates: signal {signal[0]:.2f} ohm/um {signal[1]:.4f} fF/um,"
        f" clock {clock[0]:.2f} ohm/um {clock[1]:.4f} fF/um",
        "",
        *misses,
        f"result: {'MISS' if misses else 'pass'}",
    ]
    pathlib.Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if misses:
        return 1
    pathlib.Path(out_path).write_text("\n".join(out_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:6]))
