#!/usr/bin/env python3

import argparse
import importlib.util
import math
import os
import random
import subprocess
import sys

LOAD_LATENCY = 5
BUTTERFLY_LATENCY = 6
COMBINE_LATENCY = 5
DRAIN_LATENCY = 2

INPUT_FIELDS = [
    ("rst_n", 1), ("k1_base", 5),
    ("load_valid", 1), ("load_half", 1), ("load_index", 5), ("load_data", 32),
    ("load_by_k1", 1), ("load_exponent", 10),
    ("bf_valid", 1), ("bf_half", 1), ("bf_stage", 3), ("bf_index", 4),
    ("bf_inverse", 1), ("bf_scale", 1),
    ("cb_valid", 1), ("cb_index", 5),
    ("rd_valid", 1), ("rd_half", 1), ("rd_index", 5),
]

SECTIONS = ["reset", "ingest", "replay", "latency", "rounding", "retention", "midreset", "cases"]


# numerics

def quarter_table():
    return [int(math.floor(16384 * math.sin(math.pi * j / 512) + 0.5)) for j in range(257)]


QUARTER = quarter_table()


def grid_sin(angle):
    quadrant = (angle >> 8) & 3
    remainder = angle & 255
    return [QUARTER[remainder], QUARTER[256 - remainder],
            -QUARTER[remainder], -QUARTER[256 - remainder]][quadrant]


def twiddle(exponent):
    exponent %= 1024
    return grid_sin((exponent + 256) % 1024), -grid_sin(exponent)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def sat14(value):
    return max(-8192, min(8191, value))


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def cmul(sample, weight):
    return (rnd(sample[0] * weight[0] - sample[1] * weight[1], 14),
            rnd(sample[0] * weight[1] + sample[1] * weight[0], 14))


def load_multiply(sample, exponent):
    product = cmul(sample, twiddle(exponent))
    return wrap16(product[0]), wrap16(product[1])


def butterfly(upper, lower, weight, scale):
    product = cmul(lower, weight)
    first = tuple(sat16(rnd(upper[part] + product[part], scale)) for part in range(2))
    second = tuple(sat16(rnd(upper[part] - product[part], scale)) for part in range(2))
    return first, second


def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def butterfly_pair(stage, index):
    low = ((index >> stage) << (stage + 1)) | (index & ((1 << stage) - 1))
    return low, low | (1 << stage)


def butterfly_exponent(stage, index, inverse):
    exponent = (index & ((1 << stage) - 1)) << (9 - stage)
    return -exponent if inverse else exponent


def pack(sample):
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return (real - 65536 if real & 0x8000 else real, imag - 65536 if imag & 0x8000 else imag)


# straight-line golden of the transform steps

def kernel(words, inverse, scales):
    words = list(words)
    for stage in range(5):
        for index in range(16):
            low, high = butterfly_pair(stage, index)
            weight = twiddle(butterfly_exponent(stage, index, inverse))
            words[low], words[high] = butterfly(words[low], words[high], weight, scales[stage])
    return words


def ingest_golden(tones, window_start):
    rotated = [load_multiply(tones[m], -16 * m * window_start) for m in range(64)]
    even = [None] * 32
    odd = [None] * 32
    for j in range(32):
        even[bitrev5(j)] = rotated[2 * j]
        odd[bitrev5(j)] = rotated[2 * j + 1]
    even = kernel(even, True, [1] * 5)
    odd = kernel(odd, True, [1] * 5)
    return [butterfly(even[n], odd[n], twiddle(-16 * n), 1)[0] for n in range(32)]


def replay_golden(taps, window_start, k1):
    words = [None] * 32
    for n in range(32):
        t = n + window_start
        words[bitrev5(t % 32)] = load_multiply(taps[n], t * k1)
    return kernel(words, False, [1, 1, 0, 0, 0])


# cycle model of the unit as the specification states its latencies

class Unit:
    def __init__(self, unit, reset_cycles):
        self.unit = unit
        self.reset_cycles = reset_cycles
        self.store = [[None] * 32 for _ in range(2)]
        self.writes = {}
        self.writers = {}
        self.cb_expect = {}
        self.rd_expect = {}

    def survives(self, cycle, length):
        return all(c not in self.reset_cycles for c in range(cycle, cycle + length))

    def schedule_write(self, visible, half, word, writer, value):
        writers = self.writers.setdefault((visible, half), set())
        writers.add(writer)
        if len(writers) > 1:
            raise ValueError(f"loads and butterfly results meet on half {half} in cycle {visible}")
        self.writes.setdefault(visible, []).append((half, word, value))

    def step(self, cycle, inputs):
        for half, word, value in self.writes.pop(cycle, []):
            self.store[half][word] = value

        if inputs["load_valid"] and self.survives(cycle, LOAD_LATENCY):
            k1 = (inputs["k1_base"] + self.unit) % 32
            exponent = inputs["load_exponent"]
            if inputs["load_by_k1"]:
                exponent = exponent * k1 % 1024
            value = load_multiply(unpack(inputs["load_data"]), exponent)
            self.schedule_write(cycle + LOAD_LATENCY, inputs["load_half"],
                                bitrev5(inputs["load_index"]), "load", value)

        if inputs["bf_valid"] and self.survives(cycle, BUTTERFLY_LATENCY):
            half = inputs["bf_half"]
            low, high = butterfly_pair(inputs["bf_stage"], inputs["bf_index"])
            upper = self.store[half][low]
            lower = self.store[half][high]
            weight = twiddle(butterfly_exponent(inputs["bf_stage"], inputs["bf_index"],
                                                inputs["bf_inverse"]))
            first = second = None
            if upper is not None and lower is not None:
                first, second = butterfly(upper, lower, weight, inputs["bf_scale"])
            self.schedule_write(cycle + BUTTERFLY_LATENCY, half, low, "butterfly", first)
            self.schedule_write(cycle + BUTTERFLY_LATENCY, half, high, "butterfly", second)

        if inputs["cb_valid"] and self.survives(cycle, COMBINE_LATENCY):
            index = inputs["cb_index"]
            even = self.store[0][index]
            odd = self.store[1][index]
            result = None
            if even is not None and odd is not None:
                result = butterfly(even, odd, twiddle(-16 * index), 1)[0]
            self.cb_expect[cycle + COMBINE_LATENCY] = result

        if inputs["rd_valid"]:
            self.rd_expect[cycle + DRAIN_LATENCY] = self.store[inputs["rd_half"]][inputs["rd_index"]]


class Schedule:
    def __init__(self, unit):
        self.unit = unit
        self.cycles = []
        self.sections = []

    def extend(self, count, section):
        while len(self.cycles) < count:
            self.cycles.append({name: 0 for name, _ in INPUT_FIELDS} | {"rst_n": 1})
            self.sections.append(section)

    def at(self, cycle, section, **fields):
        self.extend(cycle + 1, section)
        entry = self.cycles[cycle]
        port = next(iter(fields)).split("_")[0]
        if port in ("load", "bf", "cb", "rd") and entry[port + "_valid"]:
            raise ValueError(f"{port} port used twice in cycle {cycle}")
        if port in ("bf", "cb") and (entry["bf_valid"] or entry["cb_valid"]):
            raise ValueError(f"butterfly and combine meet in cycle {cycle}")
        merged = entry | fields
        if merged["rd_valid"] and (merged["cb_valid"] or
                                   (merged["bf_valid"] and merged["bf_half"] == merged["rd_half"])):
            raise ValueError(f"drain meets a butterfly or combine on half {merged['rd_half']} in cycle {cycle}")
        entry.update(fields)
        self.sections[cycle] = section

    def load(self, cycle, section, half, index, sample, exponent, by_k1=0, k1_base=0):
        self.at(cycle, section, load_valid=1, load_half=half, load_index=index,
                load_data=pack(sample), load_by_k1=by_k1, load_exponent=exponent % 1024)
        self.cycles[cycle]["k1_base"] = k1_base

    def kernel(self, cycle, section, half, inverse, scales):
        for stage in range(5):
            for index in range(16):
                self.at(cycle, section, bf_valid=1, bf_half=half, bf_stage=stage,
                        bf_index=index, bf_inverse=int(inverse), bf_scale=scales[stage])
                cycle += 1
        return cycle

    def combine(self, cycle, section, indices=range(32)):
        for index in indices:
            self.at(cycle, section, cb_valid=1, cb_index=index)
            cycle += 1
        return cycle

    def drain(self, cycle, section, half, indices=range(32)):
        for index in indices:
            self.at(cycle, section, rd_valid=1, rd_half=half, rd_index=index)
            cycle += 1
        return cycle

    def reset(self, cycle, length, section):
        for offset in range(length):
            self.extend(cycle + offset + 1, section)
            self.cycles[cycle + offset]["rst_n"] = 0


def evaluate(schedule, unit_number):
    """Runs the cycle model over a schedule and returns the expected outputs."""
    total = len(schedule.cycles) + 8
    schedule.extend(total, schedule.sections[-1])
    unit = Unit(unit_number, {c for c, entry in enumerate(schedule.cycles) if not entry["rst_n"]})
    for cycle, inputs in enumerate(schedule.cycles):
        unit.step(cycle, inputs)
    expected = []
    for cycle in range(total):
        # the first cycle shows the random start state
        cb_check = 0 if cycle == 0 else 1
        cb_valid = 1 if cycle in unit.cb_expect else 0
        expected.append((cb_check, cb_valid, unit.cb_expect.get(cycle), unit.rd_expect.get(cycle)))
    return expected


# test scenarios

def random_sample(generator, limit):
    return (generator.randint(-limit, limit), generator.randint(-limit, limit))


def unit_sample(generator):
    angle = generator.uniform(0, 2 * math.pi)
    magnitude = generator.uniform(0.0, 0.35)
    return (int(round(16384 * magnitude * math.cos(angle))),
            int(round(16384 * magnitude * math.sin(angle))))


def add_ingest(schedule, start, tones, window_start, section):
    """64 loads, two inverse kernels back to back, combine as early as allowed."""
    cycle = start
    for j in range(32):
        schedule.load(cycle, section, 0, j, tones[2 * j], -16 * 2 * j * window_start)
        cycle += 1
    even_loaded = cycle - 1
    for j in range(32):
        schedule.load(cycle, section, 1, j, tones[2 * j + 1], -16 * (2 * j + 1) * window_start)
        cycle += 1
    odd_loaded = cycle - 1
    after_even = schedule.kernel(even_loaded + LOAD_LATENCY, section, 0, True, [1] * 5)
    after_odd = schedule.kernel(max(after_even, odd_loaded + LOAD_LATENCY), section, 1, True, [1] * 5)
    combine_start = after_odd - 1 + BUTTERFLY_LATENCY
    return schedule.combine(combine_start, section), combine_start + COMBINE_LATENCY


def replay_loads(schedule, cycles, section, half, taps, window_start, k1_base):
    """Loads a replay kernel, cycles[w] giving the issue cycle of the load for word w."""
    for word in range(32):
        n = (bitrev5(word) - window_start) % 32
        t = n + window_start
        schedule.load(cycles[word], section, half, t % 32, taps[n], t, by_k1=1, k1_base=k1_base)


def add_replay(schedule, start, kernels, section):
    """Replay kernels on alternate halves, each half reloaded word by word as it drains.

    kernels holds (taps, window_start, k1_base); returns the end cycle and, for
    each kernel, the cycle at which its drained words start to appear."""
    computes = []
    drains = []
    for number, (taps, window_start, k1_base) in enumerate(kernels):
        half = number % 2
        if number < 2:
            loads = [start + 32 * number + word for word in range(32)]
        else:
            # a reload issued 4 cycles before the drain read of its word is the
            # latest whose read still returns the old word
            loads = [drains[number - 2] + word - (LOAD_LATENCY - 1) for word in range(32)]
        replay_loads(schedule, loads, section, half, taps, window_start, k1_base)
        begin = max(loads) + LOAD_LATENCY
        if computes:
            begin = max(begin, computes[-1] + 80)
        schedule.kernel(begin, section, half, False, [1, 1, 0, 0, 0])
        computes.append(begin)
        drains.append(begin + 79 + BUTTERFLY_LATENCY)
        schedule.drain(drains[-1], section, half)
    return drains[-1] + 32, [drain + DRAIN_LATENCY for drain in drains]


def find_tie(generator, weight, part, limit=20000):
    """A sample whose product with weight falls exactly halfway in the given part."""
    for _ in range(1 << 20):
        sample = random_sample(generator, limit)
        if part == 0:
            value = sample[0] * weight[0] - sample[1] * weight[1]
        else:
            value = sample[0] * weight[1] + sample[1] * weight[0]
        if value % 16384 == 8192:
            return sample
    raise ValueError(f"no rounding tie for twiddle {weight}")


def build(unit_number, seed, case_jobs):
    generator = random.Random(seed)
    schedule = Schedule(unit_number)
    golden = []
    unit_k1 = lambda base: (base + unit_number) % 32

    # reset from a random start state
    schedule.reset(0, 4, "reset")

    # ingest with pre-rotation
    window_start = -8
    tones = [unit_sample(generator) for _ in range(64)]
    end, first = add_ingest(schedule, 6, tones, window_start, "ingest")
    taps = ingest_golden(tones, window_start)
    golden.append(("ingest", "cb", first, taps, ("ingest", tones, window_start)))

    # replay, the third kernel reloading half 0 while the first drains
    kernels = [
        (taps, window_start, 0),
        ([random_sample(generator, 23000) for _ in range(32)], 5, (32 - unit_number) % 32),
        ([random_sample(generator, 23000) for _ in range(32)], 13, 30),
    ]
    end, firsts = add_replay(schedule, end + 2, kernels, "replay")
    for (job_taps, job_window, base), first in zip(kernels, firsts):
        golden.append((f"replay k1 {unit_k1(base)}", "rd", first,
                       replay_golden(job_taps, job_window, unit_k1(base)),
                       ("replay", job_taps, job_window, unit_k1(base))))

    # latency probes on the edges of the visibility rules
    cycle = end + 4
    schedule.load(cycle, "latency", 1, bitrev5(9), (1234, -4321), 0)
    for offset in range(LOAD_LATENCY - 2, LOAD_LATENCY + 2):
        schedule.at(cycle + offset, "latency", rd_valid=1, rd_half=1, rd_index=9)
    cycle += 10
    schedule.at(cycle, "latency", bf_valid=1, bf_half=1, bf_stage=4, bf_index=9,
                bf_inverse=0, bf_scale=0)
    for offset, word in zip(range(BUTTERFLY_LATENCY - 2, BUTTERFLY_LATENCY + 3), (9, 25, 9, 25, 9)):
        schedule.at(cycle + offset, "latency", rd_valid=1, rd_half=1, rd_index=word)
    cycle += 12
    schedule.drain(cycle, "latency", 1, [31, 0, 21, 10, 9, 25])
    cycle += 8

    # rounding ties in the load, butterfly and combine multipliers
    for word, part in enumerate((0, 1, 0, 1)):
        # multiples of a quarter turn give exact products and never a tie
        exponent = generator.choice([e for e in range(1024) if e % 256])
        sample = find_tie(generator, twiddle(exponent), part)
        schedule.load(cycle + word, "rounding", 1, bitrev5(word), sample, exponent)
    schedule.drain(cycle + 4 + LOAD_LATENCY, "rounding", 1, range(4))
    cycle += 16
    ties = [(3, 0, 0), (5, 1, 1), (6, 0, 1)]
    for number, (index, part, scale) in enumerate(ties):
        low, high = butterfly_pair(4, index)
        weight = twiddle(butterfly_exponent(4, index, False))
        schedule.load(cycle + 2 * number, "rounding", 1, bitrev5(low), random_sample(generator, 20000), 0)
        schedule.load(cycle + 2 * number + 1, "rounding", 1, bitrev5(high),
                      find_tie(generator, weight, part), 0)
    cycle += 2 * len(ties) - 1 + LOAD_LATENCY
    for number, (index, part, scale) in enumerate(ties):
        schedule.at(cycle + number, "rounding", bf_valid=1, bf_half=1, bf_stage=4,
                    bf_index=index, bf_inverse=0, bf_scale=scale)
    cycle += len(ties) - 1 + BUTTERFLY_LATENCY
    schedule.drain(cycle, "rounding", 1, [word for index, _, _ in ties for word in butterfly_pair(4, index)])
    cycle += 10
    for number, part in enumerate((0, 1)):
        index = 2 + 9 * number
        schedule.load(cycle + 2 * number, "rounding", 0, bitrev5(index), random_sample(generator, 20000), 0)
        schedule.load(cycle + 2 * number + 1, "rounding", 1, bitrev5(index),
                      find_tie(generator, twiddle(-16 * index), part), 0)
    cycle += 3 + LOAD_LATENCY
    schedule.combine(cycle, "rounding", [2, 11])
    cycle += 10

    # words not written keep their values across writes to their neighbours
    kept = ([3, 12, 17, 30], [5, 10, 21, 24])
    for half in range(2):
        for word in range(32):
            schedule.load(cycle, "retention", half, bitrev5(word), random_sample(generator, 20000), 0)
            cycle += 1
    cycle += LOAD_LATENCY
    for half in range(2):
        other = 1 - half
        rewritten = [word for word in range(32) if word not in kept[half]]
        indices = [index for index in range(16) if index not in kept[other] and index + 16 not in kept[other]]
        for repeat in range(2):
            for offset, word in enumerate(rewritten):
                schedule.load(cycle + offset, "retention", half, bitrev5(word),
                              random_sample(generator, 20000), 0)
            for offset, index in enumerate(indices):
                schedule.at(cycle + offset, "retention", bf_valid=1, bf_half=other, bf_stage=4,
                            bf_index=index, bf_inverse=0, bf_scale=1)
            cycle += len(rewritten)
        cycle += BUTTERFLY_LATENCY
    schedule.drain(cycle, "retention", 0)
    schedule.drain(cycle + 32, "retention", 1)
    cycle += 72

    # resets with work in flight, then access in the first cycle after each
    schedule.combine(cycle, "midreset", range(6))
    schedule.load(cycle + 1, "midreset", 0, 3, (100, 200), 17)
    schedule.reset(cycle + 3, 3, "midreset")
    schedule.combine(cycle + 6, "midreset", range(8, 12))
    schedule.load(cycle + 6, "midreset", 1, 4, (-300, 50), 900)
    schedule.drain(cycle + 12, "midreset", 1, [bitrev5(4)])
    cycle += 20
    schedule.kernel(cycle, "midreset", 0, False, [0] * 5)
    schedule.combine(cycle + 80, "midreset", range(32))
    for offset in (3, 40, 83, 100):
        schedule.reset(cycle + offset, 1, "midreset")
    schedule.load(cycle + 84, "midreset", 1, 5, (7, -7), 3)
    schedule.drain(cycle + 112, "midreset", 1, [bitrev5(5)])
    cycle += 120

    # cases from the reference model
    for name, entry, job_window, job_tones, model_taps, model_tones in case_jobs:
        end, first = add_ingest(schedule, cycle, job_tones, job_window, "cases")
        golden.append((f"{name} entry {entry} ingest", "cb", first, model_taps, None))
        k1_values = (0, 1, 16, 31)
        kernels = [(model_taps, job_window, (k1 - unit_number) % 32) for k1 in k1_values]
        end, firsts = add_replay(schedule, end + 2, kernels, "cases")
        for k1, first in zip(k1_values, firsts):
            samples = [model_tones[k1 + 32 * k2] for k2 in range(32)]
            golden.append((f"{name} entry {entry} k1 {k1}", "rd14", first, samples, None))
        cycle = end + 2

    return schedule, golden


def load_model(path):
    sys.dont_write_bytecode = True
    folder = os.path.dirname(os.path.abspath(path))
    sys.path.insert(0, folder)
    specification = importlib.util.spec_from_file_location("bfr_model", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def check_golden(expected, golden, model):
    """The cycle model must agree with the golden words, and these with the reference model."""
    faults = 0
    for name, kind, first, words, job in golden:
        for offset, word in enumerate(words):
            cb_check, cb_valid, cb_data, rd_data = expected[first + offset]
            seen = cb_data if kind == "cb" else rd_data
            if kind == "rd14" and seen is not None:
                seen = (sat14(seen[0]), sat14(seen[1]))
            if seen != word:
                print(f"golden mismatch: {name} word {offset}: cycle model {seen} golden {word}")
                faults += 1
        if model is None or job is None:
            continue
        if job[0] == "ingest":
            reference = model.ingest_entry(job[1], job[2])
            own = words
        else:
            reference = model.replay_kernel(job[1], job[2], job[3])
            own = [(sat14(word[0]), sat14(word[1])) for word in words]
        if [tuple(value) for value in reference] != own:
            print(f"reference model mismatch: {name}")
            faults += 1
    return faults


def write_vectors(path, schedule, expected):
    with open(path, "w") as stream:
        for cycle, inputs in enumerate(schedule.cycles):
            cb_check, cb_valid, cb_data, rd_data = expected[cycle]
            fields = [f"{inputs[name]:x}" for name, _ in INPUT_FIELDS]
            fields.append(f"{SECTIONS.index(schedule.sections[cycle]):x}")
            fields.append(f"{cb_check:x}")
            fields.append(f"{cb_valid:x}")
            fields.append(f"{0 if cb_data is None else pack(cb_data):08x}")
            fields.append("0" if rd_data is None else "1")
            fields.append(f"{0 if rd_data is None else pack(rd_data):08x}")
            stream.write(" ".join(fields) + "\n")


def read_hex_lines(path):
    with open(path) as stream:
        return [int(line.split()[0], 16) for line in stream if line.strip() and not line.startswith("#")]


def signed14(value):
    value &= 0x3FFF
    return value - 16384 if value & 0x2000 else value


def model_cases(model_path, names, entries, build_folder):
    """Ingest and replay jobs whose expected words come from the reference model."""
    repository = os.path.dirname(os.path.dirname(os.path.abspath(model_path)))
    case_folder = os.path.join(repository, "tests", "cases")
    window_starts = {}
    with open(os.path.join(case_folder, "cases.txt")) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                window_starts[fields[0]] = int(fields[3])
    jobs = []
    for name in names or sorted(window_starts):
        folder = os.path.join(build_folder, "cases", name)
        os.makedirs(folder, exist_ok=True)
        subprocess.run([sys.executable, model_path, "dump", name, folder], check=True,
                       stdout=subprocess.DEVNULL, env=os.environ | {"PYTHONDONTWRITEBYTECODE": "1"})
        aligned = read_hex_lines(os.path.join(folder, "aligned.hex"))
        taps = read_hex_lines(os.path.join(folder, "taps.hex"))
        beats = read_hex_lines(os.path.join(case_folder, f"{name}.expect.hex"))
        for entry in entries:
            tones = [unpack(aligned[m] >> (32 * entry)) for m in range(64)]
            profile = [unpack(taps[16 * entry + n // 2] >> (32 * (n % 2))) for n in range(32)]
            outputs = [None] * 1024
            for beat in beats[512 * entry:512 * (entry + 1)]:
                tone = (beat >> 64) & 0x3FF
                for offset, shift in ((0, 0), (32, 32)):
                    outputs[tone + offset] = (signed14(beat >> shift), signed14(beat >> (shift + 14)))
            jobs.append((name, entry, window_starts[name], tones, profile, outputs))
    return jobs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", help="reference model script, for the case checks")
    parser.add_argument("--cases", default="", help="comma-separated case names, all when empty")
    parser.add_argument("--entries", default="0,5,10,15")
    parser.add_argument("output")
    arguments = parser.parse_args()

    model = None
    jobs = []
    if arguments.model:
        model = load_model(arguments.model)
        names = [name for name in arguments.cases.split(",") if name]
        jobs = model_cases(arguments.model, names, [int(e) for e in arguments.entries.split(",")],
                           os.path.dirname(os.path.abspath(arguments.output)))
    schedule, golden = build(arguments.unit, arguments.seed, jobs)
    expected = evaluate(schedule, arguments.unit)
    faults = check_golden(expected, golden, model)
    write_vectors(arguments.output, schedule, expected)
    print(f"{len(schedule.cycles)} cycles, {len(golden)} golden blocks, {faults} golden mismatches")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
