import math
import os

# one BLAS thread is plenty for 2x8 matrices and keeps runs inside their core budget
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

from bfr_model import CODEBOOKS, FIELDS, TONES, pack_report

TRANSMIT = 8
RECEIVE = 2

CASES = [
    ("wl0", 0, 3, 0, "multipath channel, finest codebook, window from tap 0"),
    ("wl1", 1, 3, -8, "multipath channel, window from tap -8"),
    ("wl2", 2, 2, 4, "multipath channel, codebook 2, window from tap 4"),
    ("wl3", 3, 1, -3, "multipath channel, codebook 1, window from tap -3"),
    ("cb0", 1, 0, 0, "multipath channel, coarsest codebook"),
    ("bw160a", 2, 3, -8, "lower 80 MHz segment of a 160 MHz channel"),
    ("bw160b", 3, 3, -8, "upper 80 MHz segment of the same 160 MHz channel"),
    ("flat", 0, 3, 0, "flat channel, the same matrix on every tone"),
]

# channel seed, grid size, segment
CHANNELS = {
    "wl0": (101, 1024, 0),
    "wl1": (102, 1024, 0),
    "wl2": (103, 1024, 0),
    "wl3": (104, 1024, 0),
    "cb0": (105, 1024, 0),
    "bw160a": (106, 2048, 0),
    "bw160b": (106, 2048, 1),
    "flat": (107, 1024, 0),
}


def case_parameters(name):
    for case in CASES:
        if case[0] == name:
            return case
    raise KeyError(f"unknown case {name}")


# taps within the first 200 ns, delays in samples of the grid
def multipath_taps(seed, grid, flat=False):
    rng = numpy.random.default_rng(seed)
    if flat:
        delays = numpy.array([0])
    else:
        count = int(rng.integers(3, 7))
        span = 16 * grid // 1024
        delays = numpy.concatenate(([0], numpy.sort(rng.integers(1, span + 1, count - 1))))
    power = numpy.exp(-delays / (6.0 * grid / 1024))
    gains = rng.normal(size=(len(delays), RECEIVE, TRANSMIT)) + 1j * rng.normal(size=(len(delays), RECEIVE, TRANSMIT))
    gains *= numpy.sqrt(power / power.sum() / 2)[:, None, None]
    return delays, gains


def frequency_response(delays, gains, grid, tone):
    phase = numpy.exp(-2j * numpy.pi * tone * delays / grid)
    return numpy.tensordot(phase, gains, axes=1)


def steering_matrix(response):
    _, _, vh = numpy.linalg.svd(response)
    v = vh.conj().T[:, :2]
    return v * numpy.exp(-1j * numpy.angle(v[-1, :]))[None, :]


def givens_angles(v):
    v = v.astype(complex).copy()
    angles = {}
    for column in range(2):
        for row in range(column, 7):
            phi = numpy.angle(v[row, column]) % (2 * math.pi)
            angles[("phi", row, column)] = phi
            v[row, :] *= numpy.exp(-1j * phi)
        for row in range(column + 1, 8):
            psi = math.atan2(v[row, column].real, v[column, column].real)
            angles[("psi", row, column)] = psi
            cos, sin = math.cos(psi), math.sin(psi)
            first = v[column, :].copy()
            other = v[row, :].copy()
            v[column, :] = cos * first + sin * other
            v[row, :] = -sin * first + cos * other
    return [angles[field] for field in FIELDS]


def quantize(codebook, angles):
    b_psi, b_phi = CODEBOOKS[codebook]
    values = []
    for (kind, _, _), angle in zip(FIELDS, angles):
        if kind == "phi":
            levels = 1 << b_phi
            values.append(int(math.floor(angle / (2 * math.pi) * levels)) % levels)
        else:
            levels = 1 << b_psi
            values.append(min(max(int(math.floor(angle / (math.pi / 2) * levels)), 0), levels - 1))
    return values


def case_matrices(name):
    seed, grid, segment = CHANNELS[name]
    delays, gains = multipath_taps(seed, grid, flat=(name == "flat"))
    return [steering_matrix(frequency_response(delays, gains, grid, 16 * m + 1024 * segment)) for m in range(TONES)]


def case_report(name):
    _, slot, codebook, n0, description = case_parameters(name)
    tone_fields = [quantize(codebook, givens_angles(v)) for v in case_matrices(name)]
    return {
        "name": name,
        "slot": slot,
        "codebook": codebook,
        "n0": n0,
        "description": description,
        "fields": tone_fields,
        "beats": pack_report(slot, codebook, tone_fields),
    }
