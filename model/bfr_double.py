#!/usr/bin/env python3
import os
import pathlib
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import bfr_model
from bfr_model import ENTRIES, FIELDS, TAPS, TONES

GRID = numpy.pi / 512


def decode_tone(indices):
    angle = {field: value * GRID for field, value in zip(FIELDS, indices)}
    v = numpy.zeros((8, 2), dtype=complex)
    v[0, 0] = 1
    v[1, 1] = 1

    def rotate(row_i, row_l, psi):
        first = v[row_i, :].copy()
        other = v[row_l, :].copy()
        v[row_i, :] = numpy.cos(psi) * first - numpy.sin(psi) * other
        v[row_l, :] = numpy.sin(psi) * first + numpy.cos(psi) * other

    for row in range(7, 1, -1):
        rotate(1, row, angle[("psi", row, 1)])
    for row in range(1, 7):
        v[row, :] *= numpy.exp(1j * angle[("phi", row, 1)])
    for row in range(7, 0, -1):
        rotate(0, row, angle[("psi", row, 0)])
    for row in range(0, 7):
        v[row, :] *= numpy.exp(1j * angle[("phi", row, 0)])
    return v.reshape(ENTRIES)


def align(decoded):
    decoded = numpy.asarray(decoded)
    aligned = decoded.copy()
    phase = numpy.zeros(2)
    for tone in range(1, TONES):
        for column in range(2):
            inner = numpy.vdot(decoded[tone - 1, column::2], decoded[tone, column::2])
            phase[column] += numpy.angle(inner)
            aligned[tone, column::2] = decoded[tone, column::2] * numpy.exp(-1j * phase[column])
    return aligned


def interpolate(aligned, n0):
    delays = n0 + numpy.arange(TAPS)
    inverse = numpy.exp(2j * numpy.pi * numpy.outer(delays, numpy.arange(TONES)) / 64) / 64
    profile = inverse @ aligned
    forward = numpy.exp(-2j * numpy.pi * numpy.outer(numpy.arange(1024), delays) / 1024)
    return (forward @ profile).T * 4096


def reference_outputs(indices, n0):
    decoded = [decode_tone(tone) for tone in indices]
    return interpolate(align(decoded), n0)


def fixed_outputs(outputs):
    return numpy.array([[complex(*sample) for sample in entry] for entry in outputs])


def error_vector_db(measured, reference):
    error = numpy.sum(numpy.abs(measured - reference) ** 2)
    return 10 * numpy.log10(error / numpy.sum(numpy.abs(reference) ** 2))


def ingest_error_db(aligned, profile, n0):
    samples = numpy.array([[complex(*sample) for sample in tone] for tone in aligned])
    delays = n0 + numpy.arange(TAPS)
    inverse = numpy.exp(2j * numpy.pi * numpy.outer(delays, numpy.arange(TONES)) / 64) / 64
    return error_vector_db(fixed_outputs(profile), (inverse @ samples).T)


def interpolation_error_db(profile, n0, replay_tones=bfr_model.replay_tones):
    taps = fixed_outputs(profile).T
    delays = n0 + numpy.arange(TAPS)
    forward = numpy.exp(-2j * numpy.pi * numpy.outer(numpy.arange(1024), delays) / 1024) / 4
    measured = fixed_outputs([replay_tones(entry, n0) for entry in profile])
    return error_vector_db(measured, (forward @ taps).T)


def window_checks(name, n0, replay_tones=bfr_model.replay_tones):
    from channel import case_report

    case = case_report(name)
    result = bfr_model.process_report(case["beats"], n0)
    ingest = ingest_error_db(result["aligned"], result["profile"], n0)
    interpolation = interpolation_error_db(result["profile"], n0, replay_tones)
    return ingest, interpolation


def print_checks(names):
    print(f"{'case':8s} {'n0':>4s} {'ingest dB':>10s} {'replay dB':>10s}")
    for name in names:
        for n0 in (0, -8):
            ingest, interpolation = window_checks(name, n0)
            print(f"{name:8s} {n0:4d} {ingest:10.1f} {interpolation:10.1f}")


def print_error_vectors(names):
    from channel import case_report

    print(f"{'case':8s} {'codebook':>8s} {'n0':>4s} {'error vector dB':>16s}")
    for name in names:
        case = case_report(name)
        result = bfr_model.process_report(case["beats"], case["n0"])
        reference = reference_outputs(result["indices"], case["n0"])
        figure = error_vector_db(fixed_outputs(result["outputs"]), reference)
        print(f"{name:8s} {case['codebook']:8d} {case['n0']:4d} {figure:16.1f}")


def main(argv):
    from channel import CASES

    names = [case[0] for case in CASES]
    if len(argv) == 2 and argv[1] == "checks":
        print_checks(names)
        return 0
    if len(argv) == 1:
        print_error_vectors(names)
        return 0
    print("usage: bfr_double.py [checks]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
