#!/usr/bin/env python3
"""Writes the correlation tile test vectors to tests/cases/tile."""

import argparse
import math
import random
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "dpd_pkg.sv"
OUTPUT = ROOT / "tests" / "cases" / "tile"

F_REAL = 0
F_INTERIOR = 1
F_VVALID = 2
F_PARITY = 3
F_ROW_START = 4

CHECK_LEFT = 1
CHECK_RIGHT = 2
CHECK_BEST = 4


def read_package(path=PACKAGE):
    """Integer constants of the package, in order, with SV integer division."""
    constants = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(path.read_text()):
        python = expression.replace("/", "//")
        constants[name] = int(eval(python, {"__builtins__": {}}, dict(constants)))
    return constants


def load_package(path):
    """Sets the sizes below from the package."""
    global LANES, PIX_W, ROWS, COL_W, FLAG_W, SCORE_W, REC_W, BEST_LAG
    global PIX_MAX, SCORE_MIN, HALF
    constants = read_package(path)
    LANES = constants["LANES"]
    PIX_W = constants["PIX_W"]
    ROWS = constants["ROWS"]
    COL_W = constants["COL_W"]
    FLAG_W = constants["FLAG_W"]
    SCORE_W = constants["SCORE_W"]
    REC_W = constants["REC_W"]
    BEST_LAG = constants["BEST_LAG"]
    PIX_MAX = (1 << PIX_W) - 1
    SCORE_MIN = -(1 << (SCORE_W - 1))
    HALF = ROWS // 2


SCORE_LIMIT = 16384
load_package(PACKAGE)


# scoring, as in the specification

def reciprocal_root(mantissa):
    return (math.isqrt((1 << 32) // mantissa) + 1) >> 1


def normalize(variance):
    n = variance.bit_length() - 1
    h = n >> 1
    if 2 * h >= 6:
        m = variance >> (2 * h - 6)
    else:
        m = variance << (6 - 2 * h)
    assert 64 <= m <= 255
    return h, reciprocal_root(m)


def window_score(left, right):
    """ZNCC score of two windows of 25 pixels each."""
    pixels = len(left)
    sl = sum(left)
    sr = sum(right)
    sll = sum(v * v for v in left)
    srr = sum(v * v for v in right)
    slr = sum(a * b for a, b in zip(left, right))
    var_l = pixels * sll - sl * sl
    var_r = pixels * srr - sr * sr
    cov = pixels * slr - sl * sr
    assert 0 <= var_l < 1 << 30 and 0 <= var_r < 1 << 30 and abs(cov) < 1 << 30
    if var_l == 0 or var_r == 0:
        return 0
    h_l, t_l = normalize(var_l)
    h_r, t_r = normalize(var_r)
    if h_l + h_r <= 15:
        c1 = cov << (15 - h_l - h_r)
    else:
        c1 = cov >> (h_l + h_r - 15)
    assert -(1 << 17) <= c1 < 1 << 17
    p1 = (c1 * t_l) >> 12
    assert -(1 << 17) <= p1 < 1 << 17
    s = (p1 * t_r) >> 13
    return min(SCORE_LIMIT, max(-SCORE_LIMIT, s))


def column_valid(left_flags, right_flags):
    def bit(flags, index):
        return (flags >> index) & 1
    return (bit(left_flags, F_INTERIOR) and bit(left_flags, F_VVALID)
            and bit(right_flags, F_INTERIOR) and bit(right_flags, F_VVALID)
            and bit(left_flags, F_PARITY) == bit(right_flags, F_PARITY))


def update_record(record, score):
    dist, m1, c0, p1, pending, own = record
    if score > c0:
        dist, m1, c0, p1, pending = 0, own, score, SCORE_MIN, 1
    elif pending:
        dist, p1, pending = (dist + 1) % 8, score, 0
    else:
        dist = (dist + 1) % 8
    return (dist, m1, c0, p1, pending, score)


# bit packing

def pack_column(pixels):
    value = 0
    for row, pixel in enumerate(pixels):
        value |= pixel << (row * PIX_W)
    return value


def pack_record(record):
    dist, m1, c0, p1, pending, own = record
    mask = (1 << SCORE_W) - 1
    value = dist
    value |= (m1 & mask) << 3
    value |= (c0 & mask) << (3 + SCORE_W)
    value |= (p1 & mask) << (3 + 2 * SCORE_W)
    value |= pending << (3 + 3 * SCORE_W)
    value |= (own & mask) << (4 + 3 * SCORE_W)
    return value


def pack_lanes(values, width):
    value = 0
    for lane, item in enumerate(values):
        value |= item << (lane * width)
    return value


# stimulus

def clip(value):
    return max(0, min(PIX_MAX, value))


def random_flags(rng):
    return rng.getrandbits(FLAG_W)


def scoring_flags(rng, parity):
    flags = (1 << F_INTERIOR) | (1 << F_VVALID) | (parity << F_PARITY)
    flags |= rng.getrandbits(1) << F_REAL
    flags |= rng.getrandbits(1) << F_ROW_START
    return flags


def smooth_image(rng, count, level, spread, noise):
    """Columns of a textured image: a random walk per row plus noise."""
    base = [level + rng.randint(-spread, spread) for _ in range(ROWS)]
    columns = []
    for _ in range(count):
        base = [b + rng.randint(-spread // 4 - 1, spread // 4 + 1) for b in base]
        base = [min(max(b, level - spread), level + spread) for b in base]
        columns.append([clip(b + rng.randint(-noise, noise)) for b in base])
    return columns


def segment_random(rng, count):
    left = [[rng.randint(0, PIX_MAX) for _ in range(ROWS)] for _ in range(count)]
    right = [[rng.randint(0, PIX_MAX) for _ in range(ROWS)] for _ in range(count)]
    left_flags = [random_flags(rng) for _ in range(count)]
    right_flags = [random_flags(rng) for _ in range(count)]
    return left, right, left_flags, right_flags


def segment_related(rng, count, relation):
    """Right columns follow the left ones in the same slot."""
    left = smooth_image(rng, count, rng.randint(100, 900), rng.randint(8, 400), rng.randint(0, 40))
    right = []
    gain = rng.choice([1, 2, 3]) / rng.choice([1, 2, 4])
    offset = rng.randint(-200, 200)
    noise = rng.randint(0, 60)
    for column in left:
        if relation == "same":
            right.append(list(column))
        elif relation == "inverse":
            right.append([PIX_MAX - v for v in column])
        elif relation == "affine":
            right.append([clip(int(gain * v) + offset + rng.randint(-noise, noise)) for v in column])
        else:
            right.append([clip(PIX_MAX - int(gain * v) + offset + rng.randint(-noise, noise))
                          for v in column])
    parity = rng.getrandbits(1)
    left_flags = [scoring_flags(rng, parity) for _ in range(count)]
    right_flags = [scoring_flags(rng, parity) for _ in range(count)]
    return left, right, left_flags, right_flags


def segment_flat(rng, count):
    """Runs of constant columns, on one side or both, so variances can be 0."""
    left = []
    right = []
    while len(left) < count:
        run = rng.randint(3, 12)
        left_value = rng.randint(0, PIX_MAX)
        right_value = rng.randint(0, PIX_MAX)
        shape = rng.choice(["both", "left", "right"])
        for _ in range(run):
            if shape in ("both", "left"):
                left.append([left_value] * ROWS)
            else:
                left.append([rng.randint(0, PIX_MAX) for _ in range(ROWS)])
            if shape in ("both", "right"):
                right.append([right_value] * ROWS)
            else:
                right.append([rng.randint(0, PIX_MAX) for _ in range(ROWS)])
    left = left[:count]
    right = right[:count]
    parity = rng.getrandbits(1)
    left_flags = [scoring_flags(rng, parity) for _ in range(count)]
    right_flags = [scoring_flags(rng, parity) for _ in range(count)]
    return left, right, left_flags, right_flags


def segment_faint(rng, count):
    """Nearly flat windows with single steps of one or two codes."""
    level_left = rng.randint(0, PIX_MAX - 2)
    level_right = rng.randint(0, PIX_MAX - 2)
    left = []
    right = []
    for _ in range(count):
        left.append([level_left + (rng.random() < 0.08) * rng.randint(1, 2) for _ in range(ROWS)])
        right.append([level_right + (rng.random() < 0.08) * rng.randint(1, 2) for _ in range(ROWS)])
    parity = rng.getrandbits(1)
    left_flags = [scoring_flags(rng, parity) for _ in range(count)]
    right_flags = [scoring_flags(rng, parity) for _ in range(count)]
    return left, right, left_flags, right_flags


def segment_extreme(rng, count):
    """Pixels at 0 and full scale only, for the largest variances."""
    left = [[rng.choice([0, PIX_MAX]) for _ in range(ROWS)] for _ in range(count)]
    right = []
    for column in left:
        if rng.random() < 0.5:
            right.append(list(column))
        else:
            right.append([rng.choice([0, PIX_MAX]) for _ in range(ROWS)])
    parity = rng.getrandbits(1)
    left_flags = [scoring_flags(rng, parity) for _ in range(count)]
    right_flags = [scoring_flags(rng, parity) for _ in range(count)]
    return left, right, left_flags, right_flags


def segment_flag_sweep(rng, count):
    """Every pair of left and right flag values on textured data."""
    left, right, _, _ = segment_related(rng, count, "affine")
    combinations = [(a, b) for a in range(1 << FLAG_W) for b in range(1 << FLAG_W)]
    rng.shuffle(combinations)
    left_flags = [combinations[i % len(combinations)][0] for i in range(count)]
    right_flags = [combinations[i % len(combinations)][1] for i in range(count)]
    return left, right, left_flags, right_flags


def segment_bubbles(rng, count):
    left = [[rng.randint(0, PIX_MAX) for _ in range(ROWS)] for _ in range(count)]
    right = [[rng.randint(0, PIX_MAX) for _ in range(ROWS)] for _ in range(count)]
    return left, right, [0] * count, [0] * count


def build_stream(rng, length):
    """Position-ordered columns and flags of both streams."""
    streams = ([], [], [], [])
    makers = [
        lambda count: segment_random(rng, count),
        lambda count: segment_related(rng, count, "same"),
        lambda count: segment_related(rng, count, "inverse"),
        lambda count: segment_related(rng, count, "affine"),
        lambda count: segment_related(rng, count, "negative"),
        lambda count: segment_flat(rng, count),
        lambda count: segment_faint(rng, count),
        lambda count: segment_extreme(rng, count),
        lambda count: segment_flag_sweep(rng, count),
    ]
    order = list(range(len(makers))) * 3
    rng.shuffle(order)
    order = [8] + order
    index = 0
    while len(streams[0]) < length:
        count = 1024 if order[index % len(order)] == 8 else rng.randint(40, 300)
        segment = makers[order[index % len(order)]](count)
        for stream, part in zip(streams, segment):
            stream.extend(part)
        index += 1
    return [stream[:length] for stream in streams]


def random_record(rng, score):
    """A west record whose best score sits near this tile's score at times."""
    choice = rng.random()
    if choice < 0.2:
        c0 = SCORE_MIN
    elif choice < 0.4:
        c0 = score
    elif choice < 0.5:
        c0 = max(SCORE_MIN, score - 1)
    elif choice < 0.6:
        c0 = min(SCORE_LIMIT, score + 1)
    elif choice < 0.8:
        c0 = rng.randint(-SCORE_LIMIT, SCORE_LIMIT)
    else:
        c0 = rng.randint(SCORE_MIN, -SCORE_MIN - 1)

    def any_score():
        return rng.randint(SCORE_MIN, -SCORE_MIN - 1)

    return (rng.randint(0, 7), any_score(), c0, any_score(), rng.getrandbits(1), any_score())


def build_enables(rng, steps):
    """pipe_en per cycle with exactly one 1 per step and stalls of random length."""
    pattern = []
    while sum(pattern) < steps:
        mode = rng.random()
        if mode < 0.5:
            pattern.extend([1] * rng.randint(1, 60))
        elif mode < 0.8:
            pattern.extend([0] * rng.randint(1, 4))
        elif mode < 0.95:
            pattern.extend([0] * rng.randint(5, 20))
        else:
            pattern.extend([0] * rng.randint(21, 80))
        if rng.random() < 0.3:
            pattern.extend([1, 0] * rng.randint(1, 10))
    while sum(pattern) > steps:
        pattern.pop()
    return pattern


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=3000)
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--package", type=Path, default=PACKAGE,
                        help="package to take LANES and BEST_LAG from")
    args = parser.parse_args()
    load_package(args.package)
    rng = random.Random(args.seed)

    lead = 3
    tail = BEST_LAG + 4
    body = args.steps - lead - tail
    columns = body * LANES
    stream_left, stream_right, flags_left, flags_right = build_stream(rng, columns)

    # bubbles before and after, so every scored window lies inside the stream
    lead_part = segment_bubbles(rng, lead * LANES)
    tail_part = segment_bubbles(rng, tail * LANES)
    stream_left = lead_part[0] + stream_left + tail_part[0]
    stream_right = lead_part[1] + stream_right + tail_part[1]
    flags_left = lead_part[2] + flags_left + tail_part[2]
    flags_right = lead_part[3] + flags_right + tail_part[3]
    steps = args.steps
    positions = steps * LANES

    # scores by position
    scores = []
    for q in range(positions):
        if not column_valid(flags_left[q], flags_right[q]):
            scores.append(SCORE_MIN)
            continue
        assert HALF <= q < positions - HALF
        left = [v for c in range(q - HALF, q + HALF + 1) for v in stream_left[c]]
        right = [v for c in range(q - HALF, q + HALF + 1) for v in stream_right[c]]
        scores.append(window_score(left, right))

    def score_at(step, lane):
        # before the first step the reset flags make every score invalid
        if step < 0:
            return SCORE_MIN
        return scores[step * LANES + lane]

    # west records, aimed at the score they will meet
    west_best = []
    for n in range(steps):
        west_best.append([random_record(rng, score_at(n - BEST_LAG, lane)) for lane in range(LANES)])

    west_lines = []
    east_lines = []
    for n in range(steps):
        lanes = range(LANES)
        q = [n * LANES + lane for lane in lanes]
        word = pack_lanes([pack_column(stream_left[p]) for p in q], COL_W)
        offset = LANES * COL_W
        word |= pack_lanes([flags_left[p] for p in q], FLAG_W) << offset
        offset += LANES * FLAG_W
        word |= pack_lanes([pack_column(stream_right[p]) for p in q], COL_W) << offset
        offset += LANES * COL_W
        word |= pack_lanes([flags_right[p] for p in q], FLAG_W) << offset
        offset += LANES * FLAG_W
        word |= pack_lanes([pack_record(r) for r in west_best[n]], REC_W) << offset
        west_lines.append(word)

        # expected east outputs at step n
        check = 0
        left_col = 0
        left_flags = 0
        if n >= 2:
            source = [(n - 2) * LANES + lane for lane in lanes]
            left_col = pack_lanes([pack_column(stream_left[p]) for p in source], COL_W)
            left_flags = pack_lanes([flags_left[p] for p in source], FLAG_W)
            check |= CHECK_LEFT
        # the right stream moves one position east: out lane j takes position q - 1
        right_col = 0
        right_flags = 0
        if n >= 3:
            source = [(n - 2) * LANES + lane - 1 for lane in lanes]
            right_col = pack_lanes([pack_column(stream_right[p]) for p in source], COL_W)
            right_flags = pack_lanes([flags_right[p] for p in source], FLAG_W)
            check |= CHECK_RIGHT
        elif n == 2:
            source = [(n - 2) * LANES + lane - 1 for lane in lanes]
            right_flags = pack_lanes([flags_right[p] if p >= 0 else 0 for p in source], FLAG_W)
        best = 0
        if n >= 2:
            records = [update_record(west_best[n - 2][lane], score_at(n - 2 - BEST_LAG, lane))
                       for lane in lanes]
            best = pack_lanes([pack_record(r) for r in records], REC_W)
            check |= CHECK_BEST
        word = left_col
        offset = LANES * COL_W
        word |= left_flags << offset
        offset += LANES * FLAG_W
        word |= right_col << offset
        offset += LANES * COL_W
        word |= right_flags << offset
        offset += LANES * FLAG_W
        word |= best << offset
        offset += LANES * REC_W
        word |= check << offset
        east_lines.append(word)

    enables = build_enables(rng, steps)

    valid = [s for s in scores if s != SCORE_MIN]
    print(f"{steps} steps, {len(enables)} cycles, {len(valid)} valid scores, "
          f"{sum(1 for s in valid if s == 0)} zero, "
          f"{sum(1 for s in valid if abs(s) == SCORE_LIMIT)} clamped, "
          f"min {min(valid)} max {max(valid)}, BEST_LAG {BEST_LAG}")

    args.output.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/gen_tile_cases.py, do not edit\n"
    in_digits = (LANES * (REC_W + 2 * (COL_W + FLAG_W)) + 3) // 4
    out_digits = (LANES * (REC_W + 2 * (COL_W + FLAG_W)) + 3 + 3) // 4
    (args.output / "west.hex").write_text(
        header + "".join(f"{w:0{in_digits}x}\n" for w in west_lines))
    (args.output / "east.hex").write_text(
        header + "".join(f"{w:0{out_digits}x}\n" for w in east_lines))
    (args.output / "enable.hex").write_text(header + "".join(f"{e:x}\n" for e in enables))
    (args.output / "length.hex").write_text(header + f"{steps:08x}\n{len(enables):08x}\n")


if __name__ == "__main__":
    main()
