import math
import os
import pathlib
import random
import re
import sys
import tempfile

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy

import bfr_double
import bfr_model
import cycles
from channel import CASES, case_report

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_NAMES = [case[0] for case in CASES]

# a rotation keeps a 16-bit word in range while both parts stay below 32768 / sqrt(2)
ROTATION_LIMIT = 23170

_results = {}


def segment(name):
    if name not in _results:
        case = case_report(name)
        _results[name] = (case, bfr_model.process_report(case["beats"], case["n0"]))
    return _results[name]


def random_fields(rng, codebook):
    return [
        [rng.randrange(1 << bfr_model.field_width(codebook, kind)) for kind, _, _ in bfr_model.FIELDS]
        for _ in range(bfr_model.TONES)
    ]


def replay_without_window(taps, n0):
    tones = [None] * 1024
    for k1 in range(32):
        words = [None] * 32
        for n in range(32):
            words[bfr_model.bitrev5(n)] = bfr_model.cmul(taps[n], bfr_model.twiddle(n * k1))
        bfr_model.run_kernel(words, 1, (1, 1, 0, 0, 0))
        for k2 in range(32):
            tones[k1 + 32 * k2] = (bfr_model.sat14(words[k2][0]), bfr_model.sat14(words[k2][1]))
    return tones


def replay_without_window_twiddle(taps, n0):
    tones = [None] * 1024
    for k1 in range(32):
        words = [None] * 32
        for n in range(32):
            words[bfr_model.bitrev5((n + n0) % 32)] = bfr_model.cmul(taps[n], bfr_model.twiddle(n * k1))
        bfr_model.run_kernel(words, 1, (1, 1, 0, 0, 0))
        for k2 in range(32):
            tones[k1 + 32 * k2] = (bfr_model.sat14(words[k2][0]), bfr_model.sat14(words[k2][1]))
    return tones


# tables

def test_sine_table_matches_rom():
    text = (ROOT / "rtl" / "bfr_sincos_rom.sv").read_text()
    rom = {int(j): int(v) for j, v in re.findall(r"9'd(\d+): quarter_sin = 15'd(\d+);", text)}
    assert len(rom) == 257
    assert [rom[j] for j in range(257)] == bfr_model.SINE
    assert bfr_model.SINE[256] == 16384
    assert bfr_model.SINE[128] == 11585


def test_grid_quadrants():
    for angle in range(1024):
        expected = 16384 * math.sin(math.pi * angle / 512)
        assert abs(bfr_model.grid_sin(angle) - expected) <= 0.5
        assert bfr_model.grid_cos(angle) == bfr_model.grid_sin(angle + 256)
    assert bfr_model.twiddle(-1) == bfr_model.twiddle(1023)


def test_cordic_angles():
    for i, step in enumerate(bfr_model.CORDIC_ANGLES):
        assert step == round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))
    rng = random.Random(7)
    for _ in range(2000):
        angle = rng.uniform(0, 2 * math.pi)
        magnitude = rng.uniform(4096, 20000)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        difference = (bfr_model.cordic(x, y) - expected + 32768) % 65536 - 32768
        assert abs(difference) < 8


# kernels

def test_kernel_against_fft():
    rng = numpy.random.default_rng(3)
    samples = rng.integers(-4000, 4000, size=(32, 2))
    for direction, scales, divisor in ((1, (1, 1, 0, 0, 0), 4), (-1, (1, 1, 1, 1, 1), 32)):
        words = [None] * 32
        for j in range(32):
            words[bfr_model.bitrev5(j)] = (int(samples[j, 0]), int(samples[j, 1]))
        bfr_model.run_kernel(words, direction, scales)
        values = samples[:, 0] + 1j * samples[:, 1]
        expected = numpy.fft.fft(values) / divisor if direction == 1 else numpy.fft.ifft(values) * 32 / divisor
        measured = numpy.array([complex(*word) for word in words])
        assert numpy.max(numpy.abs(measured - expected)) < 8


# report format

def test_pack_unpack_round_trip():
    rng = random.Random(11)
    for codebook in range(4):
        fields = random_fields(rng, codebook)
        beats = bfr_model.pack_report(codebook, codebook, fields)
        assert len(beats) == bfr_model.bits_per_tone(codebook) + 1
        assert [last for _, _, last in beats] == [False] * (len(beats) - 1) + [True]
        assert bfr_model.unpack_reports(beats) == [("ok", codebook, codebook, fields)]


def test_drop_rules():
    rng = random.Random(12)
    good = bfr_model.pack_report(2, 1, random_fields(rng, 1))

    def replace(beats, index, data=None, keep=None, last=None):
        beats = list(beats)
        old = beats[index]
        beats[index] = (old[0] if data is None else data, old[1] if keep is None else keep, old[2] if last is None else last)
        return beats

    bad_format = replace(good, 0, data=good[0][0] ^ 0x01)
    bad_rows = replace(good, 0, data=good[0][0] & ~(7 << 15))
    bad_keep = replace(good, 40, keep=0x7F)
    early = good[:60]
    early = replace(early, 59, last=True)
    missing = replace(good, len(good) - 1, last=False)

    for beats, reason in ((bad_format, "header"), (bad_rows, "header"), (bad_keep, "tkeep"), (early, "early tlast")):
        assert bfr_model.unpack_reports(beats + good) == [("dropped", reason)] + bfr_model.unpack_reports(good)

    # the report after a missing tlast is swallowed, and the pair counts once
    assert bfr_model.unpack_reports(missing + good + good) == [("dropped", "missing tlast")] + bfr_model.unpack_reports(good)


def test_reserved_header_bits_ignored():
    rng = random.Random(13)
    beats = bfr_model.pack_report(3, 0, random_fields(rng, 0))
    beats[0] = (beats[0][0] | (0xABCD << 40), 0xFF, False)
    assert bfr_model.unpack_reports(beats)[0][0] == "ok"


# window start (R1)

def test_ingest_against_direct_idft():
    for n0 in (0, -8):
        ingest, _ = bfr_double.window_checks("wl1", n0)
        assert ingest < -50


def test_replay_against_direct_dft():
    for n0 in (0, -8):
        _, interpolation = bfr_double.window_checks("wl1", n0)
        assert interpolation < -50


def test_replay_without_window_fails_check():
    for replay in (replay_without_window, replay_without_window_twiddle):
        _, interpolation = bfr_double.window_checks("wl1", -8, replay)
        assert interpolation > -10


# schedule

def test_cycle_estimate():
    assert [cycles.plan_segment(units) for units in range(2, 7)] == [24576, 17024, 12288, 10880, 9984]
    for units in range(2, 7):
        assert cycles.estimated_segment(units) * units / 4 < cycles.LIMIT_AT_FOUR
        assert cycles.estimated_segment(units) >= bfr_model.REPLAY_BEATS


# whole segment

def test_error_vector_against_double():
    for name in CASE_NAMES:
        case, result = segment(name)
        reference = bfr_double.reference_outputs(result["indices"], case["n0"])
        assert bfr_double.error_vector_db(bfr_double.fixed_outputs(result["outputs"]), reference) < -40


def test_words_stay_in_rotation_range():
    for name in CASE_NAMES:
        _, result = segment(name)
        for words in (result["aligned"], result["profile"]):
            assert max(max(abs(part) for part in sample) for row in words for sample in row) < ROTATION_LIMIT


def test_flat_channel_profile():
    _, result = segment("flat")
    for e in range(bfr_model.ENTRIES):
        tap = result["profile"][e][0]
        for part in range(2):
            mean = sum(tone[e][part] for tone in result["aligned"]) / bfr_model.TONES
            assert abs(tap[part] - mean) <= 1
        assert max(abs(part) for sample in result["profile"][e][1:] for part in sample) < 164


def test_output_order():
    _, result = segment("wl2")
    beats = result["beats"]
    assert len(beats) == bfr_model.REPLAY_BEATS
    assert [index for index, beat in enumerate(beats) if beat[2]] == [bfr_model.REPLAY_BEATS - 1]
    assert beats[-1][1] == (2 << 14) | (15 << 10) | 991
    assert [beat[1] & 1023 for beat in beats[:17]] == [32 * k2 for k2 in range(0, 32, 2)] + [1]
    for data, _, _ in beats:
        assert data & 0xF0000000F0000000 == 0


def test_committed_cases_are_current():
    with tempfile.TemporaryDirectory() as folder:
        for name in CASE_NAMES:
            bfr_model.dump(name, folder)
            for kind in ("report", "expect"):
                committed = (ROOT / "tests" / "cases" / f"{name}.{kind}.hex").read_text()
                assert (pathlib.Path(folder) / f"{kind}.hex").read_text() == committed, f"{name}.{kind}.hex"


def test_dump_formats():
    with tempfile.TemporaryDirectory() as folder:
        bfr_model.dump("wl3", folder)
        widths = {"fields": (64, 65), "decoded": (64, 128), "aligned": (64, 128), "taps": (256, 16), "expect": (8192, 21)}
        for name, (count, width) in widths.items():
            lines = (pathlib.Path(folder) / f"{name}.hex").read_text().split("\n")[:-1]
            assert len(lines) == count and {len(line) for line in lines} == {width}, name


def main():
    failures = 0
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL  {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
