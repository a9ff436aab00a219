#!/usr/bin/env python3
"""usage: attempts.py TABLE GR_LENGTHS GUIDES FITTED_RC FORECAST_NETS REPORT"""
import pathlib
import re
import sys

import numpy

from decompose import LAYERS, PITCH_UM, TOLERANCE, plain, read_capacitance, read_table


def read_guides(path):
    """Global-route guides of every net, as (layer, x0, y0, x1, y1) in um."""
    guides = {}
    lines = iter(pathlib.Path(path).read_text().splitlines())
    for line in lines:
        name = line.strip()
        if not name:
            continue
        if next(lines).strip() != "(":
            raise ValueError(f"guide of {name} does not open with (")
        boxes = []
        for box in lines:
            if box.strip() == ")":
                break
            x0, y0, x1, y1, layer = box.split()
            boxes.append((layer, int(x0) / 1000.0, int(y0) / 1000.0, int(x1) / 1000.0, int(y1) / 1000.0))
        guides[plain(name)] = boxes
    return guides


def guide_usage(guides):
    """Mean global-route usage, as a share of the tracks, over the gcells of each net's guides."""
    gcell = min(min(x1 - x0, y1 - y0) for boxes in guides.values() for _, x0, y0, x1, y1 in boxes)

    def cells(box):
        layer, x0, y0, x1, y1 = box
        for column in range(round(x0 / gcell), round(x1 / gcell)):
            for row in range(round(y0 / gcell), round(y1 / gcell)):
                yield layer, column, row

    count = {}
    for boxes in guides.values():
        for box in boxes:
            if box[0] in PITCH_UM:
                for cell in cells(box):
                    count[cell] = count.get(cell, 0) + 1
    usage = {}
    for name, boxes in guides.items():
        values = [count[cell] * PITCH_UM[cell[0]] / gcell for box in boxes if box[0] in PITCH_UM for cell in cells(box)]
        usage[name] = sum(values) / len(values) if values else 0.0
    return gcell, usage


def within(estimate, extracted):
    return 100.0 * float(numpy.mean(numpy.abs(estimate / extracted - 1.0) <= TOLERANCE))


def cross_fit(features, target, base):
    """Relative least squares of target / base on the features, fitted on one half of the nets and
    judged on the other, both ways round."""
    prediction = numpy.zeros_like(target)
    halves = [numpy.arange(len(target)) % 2 == index for index in (0, 1)]
    for fit_half, judge_half in (halves, halves[::-1]):
        ratio = target[fit_half] / base[fit_half]
        solution, *_ = numpy.linalg.lstsq(features[fit_half], ratio, rcond=None)
        prediction[judge_half] = base[judge_half] * (features[judge_half] @ solution)
    return prediction


def main(table_path, gr_path, guide_path, rc_path, forecast_path, report_path):
    table = read_table(table_path)
    gr_lengths = read_table(gr_path)
    capacitance = read_capacitance(rc_path)
    forecast = read_table(forecast_path)
    gcell, usage = guide_usage(read_guides(guide_path))

    names = [name for name in table if name in usage and name in forecast]
    misses = []
    if len(names) < len(table):
        misses.append(f"{len(table) - len(names)} nets have no guide or forecast")
    extracted = numpy.array([table[name]["extracted_ff"] for name in names])
    estimated = numpy.array([table[name]["estimated_ff"] for name in names])
    routed_fit = numpy.array([table[name]["fitted_routed_ff"] for name in names])
    forecast_ff = numpy.array([forecast[name]["wire_ff"] for name in names])
    guide_use = numpy.array([usage[name] for name in names])
    density = numpy.array([table[name]["density"] for name in names])
    pins = numpy.array([table[name]["pins"] for name in names])
    gr_um = numpy.array([table[name]["gr_um"] for name in names])
    layer_share = numpy.array([[gr_lengths[name][layer] for layer in LAYERS] for name in names])
    layer_share = layer_share / numpy.maximum(layer_share.sum(axis=1, keepdims=True), 1e-9)
    ones = numpy.ones(len(names))

    usage_model = cross_fit(numpy.column_stack([ones, guide_use]), extracted, estimated)
    access_model = cross_fit(numpy.column_stack([ones, guide_use, pins / gr_um, 1.0 / gr_um, layer_share[:, 1:3]]),
                             extracted, estimated)
    routed_density = cross_fit(numpy.column_stack([ones, density]), extracted, routed_fit)

    rows = [
        ("flow estimate at global route, per-layer constants fitted to this block", estimated),
        ("attempt 1: the tool's forecast from the extraction rules (patterns of neighbours)", forecast_ff),
        ("attempt 2: capacitance per length following the global-route usage of the gcells crossed", usage_model),
        ("attempt 3: as 2, with pin access and via stacks (pins and 1 over length) and the M2/M3 share", access_model),
        ("bound: the constants on the routed lengths (no length or layer error)", routed_fit),
        ("bound: routed lengths with routed density (no error left but neighbours' exact shapes)", routed_density),
    ]
    report = [
        "Capacitance estimates at global route against extraction, by method (make correlation-attempts)",
        "",
        f"{len(names)} nets over 20 um routed. The fitted models are fitted on every other net and judged on the rest,"
        " both ways round.",
        f"Global-route usage: nets whose guides cover each {gcell:.2f} um gcell of a layer, times the pitch, over the gcell.",
        "",
        "method                                                                                    within 10%  median error",
    ]
    for label, values in rows:
        report.append(f"{label:<90} {within(values, extracted):>8.1f}%  {100 * float(numpy.median(values / extracted - 1)):>+8.1f}%")
    report += ["", *misses, f"result: {'MISS' if misses else 'pass'}"]
    pathlib.Path(report_path).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:7]))
