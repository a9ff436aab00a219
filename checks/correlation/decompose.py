#!/usr/bin/env python3
"""usage: decompose.py ROUTED_DEF FITTED_RC GR_LENGTHS ESTIMATED_NETS EXTRACTED_NETS TABLE REPORT"""
import math
import pathlib
import re
import statistics
import sys

LAYERS = [f"M{index}" for index in range(1, 8)]
PITCH_UM = {"M1": 0.036, "M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
TILE_UM = 2.16
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
LENGTH_CLASSES = [(20, 50), (50, 100), (100, 200), (200, math.inf)]


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    lines = pathlib.Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    return {plain(fields[0]): dict(zip(header[1:], map(float, fields[1:])))
            for fields in (line.split("\t") for line in lines[1:] if line)}


def read_segments(path):
    """Routed wire segments of every net, as (layer, x0, y0, x1, y1) in um."""
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = re.search(r"^NETS \d+ ;", text, re.M).end()
    end = text.index("\nEND NETS", start)
    nets = {}
    pins = {}
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = plain(statement.split()[1])
        routed = re.search(r"\+ (?:ROUTED|FIXED)\s(.*)", statement, re.S)
        if not routed:
            continue
        pins[name] = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", statement[:routed.start()]))
        segments = []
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
                        if layer == f"M{lower}":
                            layer = f"M{lower + 1}"
                        elif layer == f"M{lower + 1}":
                            layer = f"M{lower}"
                    continue
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None and layer in LAYERS and (x, y) != last:
                    segments.append((layer, last[0] / units, last[1] / units, x / units, y / units))
                last = (x, y)
        nets[name] = segments
    return nets, pins


def read_capacitance(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"set_layer_rc -layer (\S+) -resistance \S+ -capacitance (\S+)", line)
        if found:
            values[found.group(1)] = float(found.group(2))
    return values


def tiles(segment):
    """Tiles crossed by a segment, with the length in each."""
    layer, x0, y0, x1, y1 = segment
    length = abs(x1 - x0) + abs(y1 - y0)
    steps = max(1, int(length / TILE_UM * 2) + 1)
    for step in range(steps):
        fraction = (step + 0.5) / steps
        x = x0 + (x1 - x0) * fraction
        y = y0 + (y1 - y0) * fraction
        yield (layer, int(x // TILE_UM), int(y // TILE_UM)), length / steps


def main(def_path, rc_path, gr_path, estimated_path, extracted_path, table_path, report_path):
    segments, pins = read_segments(def_path)
    capacitance = read_capacitance(rc_path)
    gr_lengths = read_table(gr_path)
    estimated = read_table(estimated_path)
    extracted = read_table(extracted_path)

    # routed wire per tile and layer, as a share of the tile's tracks
    usage = {}
    for net_segments in segments.values():
        for segment in net_segments:
            for key, length in tiles(segment):
                usage[key] = usage.get(key, 0.0) + length
    for key in usage:
        usage[key] /= TILE_UM * TILE_UM / PITCH_UM[key[0]]

    rows = []
    missing = []
    for name, row in extracted.items():
        if row["routed_um"] <= MIN_LENGTH_UM or row["wire_ff"] <= 0:
            continue
        if name not in segments or name not in gr_lengths or name not in estimated:
            missing.append(name)
            continue
        routed = dict.fromkeys(LAYERS, 0.0)
        density_sum = 0.0
        for segment in segments[name]:
            for key, length in tiles(segment):
                routed[key[0]] += length
                density_sum += length * usage[key]
        routed_total = sum(routed.values())
        gr_total = sum(gr_lengths[name].values())
        fitted = sum(routed[layer] * capacitance[layer] for layer in LAYERS)
        gr_fitted = sum(gr_lengths[name][layer] * capacitance[layer] for layer in LAYERS)
        rows.append({
            "net": name,
            "routed_um": routed_total,
            "gr_um": gr_total,
            "density": density_sum / routed_total if routed_total else 0.0,
            "pins": pins[name],
            "extracted_ff": row["wire_ff"],
            "fitted_routed_ff": fitted,
            "gr_fitted_ff": gr_fitted,
            "estimated_ff": estimated[name]["wire_ff"],
        })

    columns = ("routed_um", "gr_um", "density", "pins", "extracted_ff", "fitted_routed_ff", "gr_fitted_ff", "estimated_ff")
    lines = ["net\t" + "\t".join(columns)]
    for row in rows:
        lines.append("\t".join([row["net"]] + [f"{row[key]:.4f}" for key in columns]))
    pathlib.Path(table_path).write_text("\n".join(lines) + "\n")

    densities = sorted(row["density"] for row in rows)
    bounds = [densities[len(densities) // 3], densities[2 * len(densities) // 3]] if densities else [0, 0]

    def density_class(value):
        return "low" if value < bounds[0] else "middle" if value < bounds[1] else "high"

    def summary(selected):
        if not selected:
            return None
        length_part = [row["gr_fitted_ff"] / row["fitted_routed_ff"] - 1 for row in selected]
        per_length = [row["fitted_routed_ff"] / row["extracted_ff"] - 1 for row in selected]
        total = [row["estimated_ff"] / row["extracted_ff"] - 1 for row in selected]
        detour = [row["routed_um"] / row["gr_um"] - 1 for row in selected if row["gr_um"] > 0]

        def within(values):
            return 100 * sum(abs(value) <= TOLERANCE for value in values) / len(values)

        return (len(selected), 100 * statistics.median(detour) if detour else float("nan"),
                100 * statistics.median(length_part), within(length_part),
                100 * statistics.median(per_length), within(per_length),
                100 * statistics.median(total), within(total))

    header = ("class                     nets  routed/GR  length+layer part    per-length part     total"
              "\n                                 median   median  within 10%  median  within 10%  median  within 10%")
    report = [
        "Capacitance error of the global-route estimate, split into its parts (make correlation-table)",
        "",
        "length and layer part: fitted constants on the global route's lengths per layer, against the same constants",
        "on the routed lengths per layer. per-length part: the fitted constants on the routed lengths, against",
        "extraction. total: the flow's estimate at global route against extraction. Both sides are wire capacitance",
        "without pin capacitance, with coupling counted to ground in full, on the same nets (over 20 um routed).",
        f"density: routed wire on the net's own layers in {TILE_UM} um tiles, as a share of the tracks,"
        f" split in thirds at {bounds[0]:.3f} and {bounds[1]:.3f}.",
        "",
        header,
    ]

    def add(label, selected):
        figures = summary(selected)
        if figures:
            report.append(f"{label:<24} {figures[0]:>5}  {figures[1]:>+8.1f}%  {figures[2]:>+6.1f}%  {figures[3]:>8.1f}%"
                          f"  {figures[4]:>+6.1f}%  {figures[5]:>8.1f}%  {figures[6]:>+6.1f}%  {figures[7]:>8.1f}%")

    add("all", rows)
    for low, high in LENGTH_CLASSES:
        in_class = [row for row in rows if low < row["routed_um"] <= high]
        add(f"{low} to {high} um", in_class)
    for name in ("low", "middle", "high"):
        add(f"density {name}", [row for row in rows if density_class(row["density"]) == name])
    for low, high in LENGTH_CLASSES:
        for name in ("low", "middle", "high"):
            add(f"{low}-{high} um, {name}",
                [row for row in rows if low < row["routed_um"] <= high and density_class(row["density"]) == name])
    misses = []
    if missing:
        misses.append(f"{len(missing)} nets have no routed wire, global route or estimate, such as {missing[0]}")
    if len(rows) < 1000:
        misses.append(f"only {len(rows)} nets compared")
    report += ["", *misses, f"result: {'MISS' if misses else 'pass'}"]
    pathlib.Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:8]))
