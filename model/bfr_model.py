#!/usr/bin/env python3
import math
import pathlib
import sys

CODEBOOKS = {0: (2, 4), 1: (4, 6), 2: (5, 7), 3: (7, 9)}

FIELDS = (
    [("phi", row, 0) for row in range(0, 7)]
    + [("psi", row, 0) for row in range(1, 8)]
    + [("phi", row, 1) for row in range(1, 7)]
    + [("psi", row, 1) for row in range(2, 8)]
)

HEADER_FORMAT = 0xBF
TONES = 64
ENTRIES = 16
TAPS = 32
REPLAY_BEATS = 8192

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

SINE = [int(math.floor(16384 * math.sin(math.pi * j / 512) + 0.5)) for j in range(257)]


def exact_multiply(x, y):
    return x * y


# signed 16x16 array product with the lowest columns ORed instead of summed. Below
# column 15 a Baugh-Wooley array holds plain AND terms only, so each ORed column c
# loses (terms - 1) * 2**c against the exact product.
def approximate_multiplier(columns):
    reversed_low = [int(f"{value:0{columns}b}"[::-1], 2) for value in range(1 << columns)]
    mask = (1 << columns) - 1

    def multiply(x, y):
        low_x = x & mask
        low_y = reversed_low[y & mask]
        loss = 0
        if low_x and low_y:
            for column in range(columns):
                terms = low_x & (low_y >> (columns - 1 - column))
                if terms:
                    loss += (terms.bit_count() - 1) << column
        return x * y - loss

    return multiply


# rounding and saturation

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat16(value):
    return saturate(value, 16)


def sat14(value):
    return saturate(value, 14)


def bits_per_tone(codebook):
    b_psi, b_phi = CODEBOOKS[codebook]
    return 13 * (b_psi + b_phi)


def field_width(codebook, kind):
    b_psi, b_phi = CODEBOOKS[codebook]
    return b_phi if kind == "phi" else b_psi


# sine table and twiddles

def grid_sin(angle):
    quadrant = (angle >> 8) & 3
    offset = angle & 255
    if quadrant == 0:
        return SINE[offset]
    if quadrant == 1:
        return SINE[256 - offset]
    if quadrant == 2:
        return -SINE[offset]
    return -SINE[256 - offset]


def grid_cos(angle):
    return grid_sin(angle + 256)


def twiddle(exponent):
    exponent %= 1024
    return (grid_cos(exponent), -grid_sin(exponent))


def cmul(x, w, multiply=exact_multiply):
    real = rnd(multiply(x[0], w[0]) - multiply(x[1], w[1]), 14)
    imag = rnd(multiply(x[0], w[1]) + multiply(x[1], w[0]), 14)
    return (real, imag)


# report packing

def pack_report(slot, codebook, tone_fields):
    header = HEADER_FORMAT | (slot << 8) | (codebook << 10) | (1 << 12) | (7 << 15)
    stream = 0
    position = 0
    for fields in tone_fields:
        for (kind, _, _), value in zip(FIELDS, fields):
            width = field_width(codebook, kind)
            stream |= (value & ((1 << width) - 1)) << position
            position += width
    data_beats = (position + 63) // 64
    beats = [(header, 0xFF, False)]
    for index in range(data_beats):
        word = (stream >> (64 * index)) & ((1 << 64) - 1)
        beats.append((word, 0xFF, index == data_beats - 1))
    return beats


def header_fields(word):
    fmt = word & 0xFF
    slot = (word >> 8) & 3
    codebook = (word >> 10) & 3
    columns = (word >> 12) & 7
    rows = (word >> 15) & 7
    valid = fmt == HEADER_FORMAT and columns == 1 and rows == 7
    return valid, slot, codebook


def unpack_reports(beats):
    results = []
    packet = []
    for beat in beats:
        packet.append(beat)
        if beat[2]:
            results.append(unpack_packet(packet))
            packet = []
    return results


def unpack_packet(packet):
    valid, slot, codebook = header_fields(packet[0][0])
    if not valid:
        return ("dropped", "header")
    if any(keep != 0xFF for _, keep, _ in packet):
        return ("dropped", "tkeep")
    expected = bits_per_tone(codebook) + 1
    if len(packet) < expected:
        return ("dropped", "early tlast")
    if len(packet) > expected:
        return ("dropped", "missing tlast")
    stream = 0
    for index, (word, _, _) in enumerate(packet[1:]):
        stream |= word << (64 * index)
    tone_fields = []
    position = 0
    for _ in range(TONES):
        fields = []
        for kind, _, _ in FIELDS:
            width = field_width(codebook, kind)
            fields.append((stream >> position) & ((1 << width) - 1))
            position += width
        tone_fields.append(fields)
    return ("ok", slot, codebook, tone_fields)


# angle decoding

def grid_indices(codebook, fields):
    b_psi, b_phi = CODEBOOKS[codebook]
    indices = []
    for (kind, _, _), value in zip(FIELDS, fields):
        if kind == "phi":
            indices.append((2 * value + 1) << (9 - b_phi))
        else:
            indices.append((2 * value + 1) << (7 - b_psi))
    return indices


def givens(matrix, row_i, row_l, angle):
    cos = grid_cos(angle)
    sin = grid_sin(angle)
    for column in range(2):
        xi = matrix[row_i][column]
        xl = matrix[row_l][column]
        matrix[row_i][column] = tuple(rnd(cos * xi[p] - sin * xl[p], 14) for p in range(2))
        matrix[row_l][column] = tuple(rnd(sin * xi[p] + cos * xl[p], 14) for p in range(2))


def phase_rows(matrix, rows, angles):
    for row, angle in zip(rows, angles):
        w = (grid_cos(angle), grid_sin(angle))
        for column in range(2):
            matrix[row][column] = cmul(matrix[row][column], w)


def decode_tone(indices):
    angle = {(kind, row, column): value for (kind, row, column), value in zip(FIELDS, indices)}
    matrix = [[(0, 0), (0, 0)] for _ in range(8)]
    matrix[0][0] = (16384, 0)
    matrix[1][1] = (16384, 0)
    for row in range(7, 1, -1):
        givens(matrix, 1, row, angle[("psi", row, 1)])
    phase_rows(matrix, range(1, 7), [angle[("phi", row, 1)] for row in range(1, 7)])
    for row in range(7, 0, -1):
        givens(matrix, 0, row, angle[("psi", row, 0)])
    phase_rows(matrix, range(0, 7), [angle[("phi", row, 0)] for row in range(0, 7)])
    return [matrix[e // 2][e % 2] for e in range(ENTRIES)]


# phase alignment

def cordic(x, y):
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % 65536


def align(decoded):
    aligned = [list(decoded[0])]
    phase = [0, 0]
    for tone in range(1, TONES):
        previous = decoded[tone - 1]
        current = decoded[tone]
        out = list(current)
        for column in range(2):
            real = 0
            imag = 0
            for row in range(8):
                a = previous[2 * row + column]
                b = current[2 * row + column]
                real += a[0] * b[0] + a[1] * b[1]
                imag += a[0] * b[1] - a[1] * b[0]
            theta = cordic(real >> 14, imag >> 14)
            phase[column] = (phase[column] + theta) % 65536
            index = ((phase[column] + 32) >> 6) & 1023
            w = (grid_cos(index), -grid_sin(index))
            for row in range(8):
                out[2 * row + column] = cmul(current[2 * row + column], w)
        aligned.append(out)
    return aligned


# transform kernels

def bitrev5(value):
    return int(f"{value & 31:05b}"[::-1], 2)


def butterfly(words, first, second, w, scale, multiply):
    a = words[first]
    t = cmul(words[second], w, multiply)
    words[first] = tuple(sat16(rnd(a[p] + t[p], scale)) for p in range(2))
    words[second] = tuple(sat16(rnd(a[p] - t[p], scale)) for p in range(2))


def run_kernel(words, direction, scales, multiply=exact_multiply):
    for stage in range(5):
        span = 1 << stage
        for u in range(16):
            first = ((u >> stage) << (stage + 1)) | (u & (span - 1))
            w = twiddle(direction * (first % span) * (1 << (9 - stage)))
            butterfly(words, first, first + span, w, scales[stage], multiply)
    return words


def ingest_entry(column, n0, multiply=exact_multiply):
    x = [cmul(column[m], twiddle(-16 * m * n0), multiply) for m in range(TONES)]
    halves = [[None] * 32, [None] * 32]
    for j in range(32):
        halves[0][bitrev5(j)] = x[2 * j]
        halves[1][bitrev5(j)] = x[2 * j + 1]
    for half in halves:
        run_kernel(half, -1, (1, 1, 1, 1, 1), multiply)
    taps = []
    for n in range(TAPS):
        t = cmul(halves[1][n], twiddle(-16 * n), multiply)
        taps.append(tuple(sat16(rnd(halves[0][n][p] + t[p], 1)) for p in range(2)))
    return taps


def ingest(aligned, n0, multiply=exact_multiply):
    return [ingest_entry([aligned[m][e] for m in range(TONES)], n0, multiply) for e in range(ENTRIES)]


def replay_kernel(taps, n0, k1, multiply=exact_multiply):
    words = [None] * 32
    for n in range(TAPS):
        t = n + n0
        words[bitrev5(t % 32)] = cmul(taps[n], twiddle(t * k1), multiply)
    run_kernel(words, 1, (1, 1, 0, 0, 0), multiply)
    return [(sat14(word[0]), sat14(word[1])) for word in words]


def replay_tones(taps, n0, multiply=exact_multiply):
    tones = [None] * 1024
    for k1 in range(32):
        result = replay_kernel(taps, n0, k1, multiply)
        for k2 in range(32):
            tones[k1 + 32 * k2] = result[k2]
    return tones


def replay(profile, n0, multiply=exact_multiply):
    return [replay_tones(profile[e], n0, multiply) for e in range(ENTRIES)]


# precoder beats

def sample_bits(sample):
    return (sample[0] & 0x3FFF) | ((sample[1] & 0x3FFF) << 14)


def output_beats(slot, outputs):
    beats = []
    for e in range(ENTRIES):
        for k1 in range(32):
            for k2 in range(0, 32, 2):
                tone = k1 + 32 * k2
                data = sample_bits(outputs[e][tone]) | (sample_bits(outputs[e][tone + 32]) << 32)
                user = (slot << 14) | (e << 10) | tone
                beats.append((data, user, e == ENTRIES - 1 and k1 == 31 and k2 == 30))
    return beats


# whole segment

def process_report(beats, n0, multiply=exact_multiply):
    results = unpack_reports(beats)
    if len(results) != 1 or results[0][0] != "ok":
        raise ValueError(f"report not accepted: {results}")
    _, slot, codebook, tone_fields = results[0]
    indices = [grid_indices(codebook, fields) for fields in tone_fields]
    decoded = [decode_tone(tone) for tone in indices]
    aligned = align(decoded)
    profile = ingest(aligned, n0, multiply)
    outputs = replay(profile, n0, multiply)
    return {
        "slot": slot,
        "codebook": codebook,
        "indices": indices,
        "decoded": decoded,
        "aligned": aligned,
        "profile": profile,
        "outputs": outputs,
        "beats": output_beats(slot, outputs),
    }


# hex files

def word16(sample):
    return (sample[0] & 0xFFFF) | ((sample[1] & 0xFFFF) << 16)


def matrix_hex(matrix):
    value = 0
    for e, sample in enumerate(matrix):
        value |= word16(sample) << (32 * e)
    return f"{value:0128x}"


def fields_hex(indices):
    value = 0
    for f, index in enumerate(indices):
        value |= index << (10 * f)
    return f"{value:065x}"


def report_hex(beats):
    return [f"{(int(last) << 72) | (keep << 64) | data:019x}" for data, keep, last in beats]


def expect_hex(beats):
    return [f"{(int(last) << 80) | (user << 64) | data:021x}" for data, user, last in beats]


def taps_hex(profile):
    lines = []
    for e in range(ENTRIES):
        for n in range(0, TAPS, 2):
            lines.append(f"{word16(profile[e][n]) | (word16(profile[e][n + 1]) << 32):016x}")
    return lines


def write_lines(path, lines):
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def dump(name, outdir):
    from channel import case_report

    case = case_report(name)
    result = process_report(case["beats"], case["n0"])
    out = pathlib.Path(outdir)
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "fields.hex", [fields_hex(tone) for tone in result["indices"]])
    write_lines(out / "decoded.hex", [matrix_hex(tone) for tone in result["decoded"]])
    write_lines(out / "aligned.hex", [matrix_hex(tone) for tone in result["aligned"]])
    write_lines(out / "taps.hex", taps_hex(result["profile"]))
    write_lines(out / "expect.hex", expect_hex(result["beats"]))
    write_lines(out / "report.hex", report_hex(case["beats"]))


def main(argv):
    if len(argv) == 4 and argv[1] == "dump":
        dump(argv[2], argv[3])
        return 0
    print("usage: bfr_model.py dump NAME OUTDIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    sys.exit(main(sys.argv))
