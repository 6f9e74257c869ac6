#!/usr/bin/env python3
"""Writes the correlation tile's testbench cases to tests/cases/tile, with every expected output computed from the
specification's arithmetic and the tile's port timing in the interface description."""

import argparse
import bisect
import math
import random
import re
import sys
import textwrap
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import dpd_model as dpd  # noqa: E402
import gen_cases  # noqa: E402

PACKAGE = ROOT / "rtl" / "dpd_pkg.sv"
OUTPUT = ROOT / "tests" / "cases" / "tile"
GENERATOR = "tests/gen_tile_cases.py"

F_REAL = 0
F_INTERIOR = 1
F_VVALID = 2
F_PARITY = 3
F_ROW_START = 4

CHECK_LEFT = 1
CHECK_RIGHT = 2
CHECK_BEST = 4

# length.hex options
HOLD_WEST = 1

RESET_CYCLES = 16
FLUSH_STEPS = 45

# frame gap after the last pixel beat, sink always ready (specification, Frame sequence)
SOLVER_PASS_CYCLES = 769 * 16 + 12
GRID_PACKET_CYCLES = 4 * dpd.GRID_BEATS
GAP_LATENCY_CYCLES = 69


def left_delay_beats(base, lanes):
    """D, the beats by which the feeder delays the left stream: ceil(-b / P) for b < 0, else 0."""
    return -(base // lanes) if base < 0 else 0


def frame_gap(row_beats, base, iterations, lanes):
    """Cycles with s_axis_tready low after a frame's last pixel beat, for B = `row_beats`, base b and N."""
    return (2 * row_beats + left_delay_beats(base, lanes) + SOLVER_PASS_CYCLES * (iterations + 1)
            + GRID_PACKET_CYCLES + GAP_LATENCY_CYCLES)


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
    global LANES, PIX_W, ROWS, COL_W, FLAG_W, SCORE_W, REC_W, BEST_LAG, TILES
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
    TILES = constants["TILES"]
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
    return h, m


class Tally:
    """Leading bits and mantissas of the variances that the valid windows of a run reach, per lane and side."""

    def __init__(self):
        self.leading = [[set(), set()] for _ in range(LANES)]
        self.mantissas = [[set(), set()] for _ in range(LANES)]
        self.valid = 0
        self.flat = 0
        self.clamped_high = 0
        self.clamped_low = 0

    def add(self, lane, side, variance, mantissa):
        self.leading[lane][side].add(variance.bit_length() - 1)
        self.mantissas[lane][side].add(mantissa)

    def merge(self, other):
        for lane in range(LANES):
            for side in range(2):
                self.leading[lane][side] |= other.leading[lane][side]
                self.mantissas[lane][side] |= other.mantissas[lane][side]
        self.valid += other.valid
        self.flat += other.flat
        self.clamped_high += other.clamped_high
        self.clamped_low += other.clamped_low

    def everywhere(self):
        """Leading bits and mantissas that every lane and side reached."""
        leading = set.intersection(*(s for lane in self.leading for s in lane))
        mantissas = set.intersection(*(m for lane in self.mantissas for m in lane))
        return sorted(leading), sorted(mantissas)


def window_score(left, right, lane=0, tally=None):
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
    if tally is not None:
        tally.valid += 1
    if var_l == 0 or var_r == 0:
        if tally is not None:
            tally.flat += 1
        return 0
    h_l, m_l = normalize(var_l)
    h_r, m_r = normalize(var_r)
    if tally is not None:
        tally.add(lane, 0, var_l, m_l)
        tally.add(lane, 1, var_r, m_r)
    t_l = reciprocal_root(m_l)
    t_r = reciprocal_root(m_r)
    if h_l + h_r <= 15:
        c1 = cov << (15 - h_l - h_r)
    else:
        c1 = cov >> (h_l + h_r - 15)
    assert -(1 << 17) <= c1 < 1 << 17
    p1 = (c1 * t_l) >> 12
    assert -(1 << 17) <= p1 < 1 << 17
    s = (p1 * t_r) >> 13
    if tally is not None:
        tally.clamped_high += s > SCORE_LIMIT
        tally.clamped_low += s < -SCORE_LIMIT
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


def empty_record():
    return (0, SCORE_MIN, SCORE_MIN, SCORE_MIN, 0, SCORE_MIN)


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


# column streams, in position order (step n, lane j at position n * LANES + j)

@dataclass
class Stream:
    left: list = field(default_factory=list)
    right: list = field(default_factory=list)
    left_flags: list = field(default_factory=list)
    right_flags: list = field(default_factory=list)

    def extend(self, part):
        self.left.extend(part[0])
        self.right.extend(part[1])
        self.left_flags.extend(part[2])
        self.right_flags.extend(part[3])

    def cut(self, length):
        return Stream(self.left[:length], self.right[:length], self.left_flags[:length], self.right_flags[:length])

    def __len__(self):
        return len(self.left)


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


def segment_sparse(rng, count):
    """A flat level with a few lone pixels off it by 1 to 1,023 codes, log-uniform.

    One pixel off by d in a window gives a variance of 24 d^2, so the windows reach every leading bit pair of the
    variance, including the small ones that textures never give.
    """
    def side():
        level = rng.choice([0, PIX_MAX, rng.randint(0, PIX_MAX)])
        columns = []
        for _ in range(count):
            column = [level] * ROWS
            if rng.random() < 0.12:
                row = rng.randrange(ROWS)
                room = PIX_MAX - level if level < PIX_MAX // 2 else level
                step = min(room, max(1, int(round(2 ** rng.uniform(0, 10)))))
                column[row] = level + step if level < PIX_MAX // 2 else level - step
            columns.append(column)
        return columns
    left = side()
    right = side()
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


SEGMENTS = {
    "random": segment_random,
    "same": lambda rng, count: segment_related(rng, count, "same"),
    "inverse": lambda rng, count: segment_related(rng, count, "inverse"),
    "affine": lambda rng, count: segment_related(rng, count, "affine"),
    "negative": lambda rng, count: segment_related(rng, count, "negative"),
    "flat": segment_flat,
    "faint": segment_faint,
    "sparse": segment_sparse,
    "extreme": segment_extreme,
    "flags": segment_flag_sweep,
}


def build_stream(rng, length, kinds, first=None, rounds=3):
    """Columns and flags of both streams from segments of the given kinds in random order."""
    stream = Stream()
    order = list(kinds) * rounds
    rng.shuffle(order)
    if first:
        order = [first] + order
    index = 0
    while len(stream) < length:
        kind = order[index % len(order)]
        count = 1024 if kind == "flags" else rng.randint(40, 300)
        stream.extend(SEGMENTS[kind](rng, count))
        index += 1
    return stream.cut(length)


def with_bubbles(rng, stream, lead, tail):
    """Bubble steps before and after, so every scored window lies inside the stream."""
    result = Stream()
    result.extend(segment_bubbles(rng, lead * LANES))
    result.extend((stream.left, stream.right, stream.left_flags, stream.right_flags))
    result.extend(segment_bubbles(rng, tail * LANES))
    return result


# control and its schedule

@dataclass
class Schedule:
    """Edges at which the tile steps, and edges at which a reset first clears its flags.

    The tile registers rst_n and pipe_en, so pipe_en in cycle t steps it at the edge that ends cycle t + 1 unless
    the registered reset is low. Edge 0 ends cycle 0, which holds pipe_en at 0, so the unknown state before it never
    steps. The first edge with the registered reset low counts as the reset.
    """
    step_edges: list
    reset_edges: list
    events: list  # (edge, steps done after it), one per edge that steps or starts a reset

    def reset_within(self, first_edge, last_edge):
        index = bisect.bisect_left(self.reset_edges, first_edge)
        return index < len(self.reset_edges) and self.reset_edges[index] <= last_edge


def schedule(control):
    assert control[0] == (0, 0), "cycle 0 must hold rst_n and pipe_en low"
    reset_n = 1
    previous_reset_n = 1
    enable = 0
    step_edges = []
    reset_edges = []
    events = []
    for edge, (rst_n, pipe_en) in enumerate(control):
        step = enable == 1
        reset = reset_n == 0 and previous_reset_n == 1
        if step:
            step_edges.append(edge)
        if reset:
            reset_edges.append(edge)
        if step or reset:
            events.append((edge, len(step_edges)))
        previous_reset_n = reset_n
        enable = int(reset_n == 1 and pipe_en == 1)
        reset_n = rst_n
    return Schedule(step_edges, reset_edges, events)


def build_enables(rng, steps):
    """pipe_en per cycle with exactly `steps` ones and stalls of random length."""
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


def reset_control(rng, cycles, enable="low"):
    """rst_n low for `cycles` cycles, with pipe_en low, high or random meanwhile."""
    if enable == "low":
        return [(0, 0)] * cycles
    if enable == "high":
        return [(0, 1)] * cycles
    return [(0, rng.getrandbits(1)) for _ in range(cycles)]


# expected outputs

@dataclass
class Case:
    name: str
    summary: str
    control: list
    stream: Stream
    records: list  # per step, LANES records
    hold_west: bool = False
    idle: int = 0  # cycles after the control lines with rst_n high and pipe_en low, played by the bench
    gap_note: str = ""
    model_scores: list = field(default_factory=list)  # (position, score) from the reference model
    lines: list = field(default_factory=list)


def position_scores(stream, tally):
    """Score of every position as the tile computes it: MIN unless both centre columns are valid."""
    scores = []
    length = len(stream)
    for q in range(length):
        if not column_valid(stream.left_flags[q], stream.right_flags[q]):
            scores.append(SCORE_MIN)
            continue
        assert HALF <= q < length - HALF, f"a valid column at position {q} has its window outside the stream"
        left = [v for c in range(q - HALF, q + HALF + 1) for v in stream.left[c]]
        right = [v for c in range(q - HALF, q + HALF + 1) for v in stream.right[c]]
        scores.append(window_score(left, right, q % LANES, tally))
    return scores


def met_scores(plan, scores, step):
    """The scores that the record entering at `step` meets, one per lane, or None where the spec leaves it open.

    The record entering at step i is folded at step i + 1 with the score of the left column of step
    i - BEST_LAG. Every flag in the chain clears at a reset, so a column that was in the tile when a reset came
    scores MIN. The fold just after a reset may still meet a score that was complete before it, so it is not
    judged.
    """
    fold = step + 1
    if fold >= len(plan.step_edges):
        return [None] * LANES
    if plan.reset_within(plan.step_edges[step], plan.step_edges[fold]):
        return [None] * LANES
    column = step - BEST_LAG
    if column < 0 or plan.reset_within(plan.step_edges[column], plan.step_edges[step]):
        return [SCORE_MIN] * LANES
    return [scores[column * LANES + lane] for lane in range(LANES)]


def expected_lines(case, plan, scores):
    """One line per event: the east outputs after it and the mask of what they must equal."""
    stream = case.stream
    lines = []
    for edge, done in plan.events:
        def cleared(step):
            return step < 0 or plan.reset_within(plan.step_edges[step], edge)

        check = 0
        source = done - 2
        left_col = 0
        left_flags = 0
        if source >= 0:
            positions = [source * LANES + lane for lane in range(LANES)]
            left_col = pack_lanes([pack_column(stream.left[p]) for p in positions], COL_W)
            check |= CHECK_LEFT
            if not cleared(source):
                left_flags = pack_lanes([stream.left_flags[p] for p in positions], FLAG_W)

        # the right stream moves one position east: out lane j takes position q - 1
        right_col = 0
        right_flags = 0
        if source >= 0:
            positions = [source * LANES + lane - 1 for lane in range(LANES)]
            if positions[0] >= 0:
                right_col = pack_lanes([pack_column(stream.right[p]) for p in positions], COL_W)
                check |= CHECK_RIGHT
            flags = []
            for p in positions:
                flags.append(0 if p < 0 or cleared(p // LANES) else stream.right_flags[p])
            right_flags = pack_lanes(flags, FLAG_W)

        best = 0
        fold = done - 1
        if fold >= 1:
            met = met_scores(plan, scores, fold - 1)
            if None not in met:
                records = [update_record(case.records[fold - 1][lane], met[lane]) for lane in range(LANES)]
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
        lines.append(word)
    return lines


def west_lines(case):
    stream = case.stream
    lines = []
    for n, records in enumerate(case.records):
        positions = [n * LANES + lane for lane in range(LANES)]
        word = pack_lanes([pack_column(stream.left[p]) for p in positions], COL_W)
        offset = LANES * COL_W
        word |= pack_lanes([stream.left_flags[p] for p in positions], FLAG_W) << offset
        offset += LANES * FLAG_W
        word |= pack_lanes([pack_column(stream.right[p]) for p in positions], COL_W) << offset
        offset += LANES * COL_W
        word |= pack_lanes([stream.right_flags[p] for p in positions], FLAG_W) << offset
        offset += LANES * FLAG_W
        word |= pack_lanes([pack_record(r) for r in records], REC_W) << offset
        lines.append(word)
    return lines


# west records

def random_record(rng, score, empty_bias=0.0):
    """A west record whose best score sits near the score it will meet at times."""
    choice = rng.random()
    if score is None:
        score = rng.randint(-SCORE_LIMIT, SCORE_LIMIT)
    if choice < 0.2 or rng.random() < empty_bias:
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


def aimed_records(rng, plan, scores):
    """Random west records for every step, aimed at the scores they will meet."""
    records = []
    for step, edge in enumerate(plan.step_edges):
        met = met_scores(plan, scores, step)
        # Right after a reset, mostly empty records, so that a score that survived the reset wins the fold.
        recent = plan.reset_within(plan.step_edges[max(0, step - BEST_LAG - 4)], edge)
        records.append([random_record(rng, met[lane], 0.8 if recent else 0.0) for lane in range(LANES)])
    return records


# runs

def finish(case, plan, rng, tally):
    """Scores, west records where the run has none, and the expected lines."""
    scores = position_scores(case.stream, tally)
    for position, score in case.model_scores:
        assert scores[position] == score, f"{case.name}: position {position} scores {scores[position]}, model {score}"
    if not case.records:
        case.records = aimed_records(rng, plan, scores)
    case.lines = expected_lines(case, plan, scores)


def mixed_run(rng, steps):
    """Random and structured columns with random stalls, after one reset."""
    pipe_en = build_enables(rng, steps)
    control = reset_control(rng, 1) + reset_control(rng, RESET_CYCLES - 1, "random") + [(1, 0)]
    control += [(1, e) for e in pipe_en] + [(1, 0)] * 4
    plan = schedule(control)
    assert len(plan.step_edges) == steps
    lead = 3
    tail = BEST_LAG + 4
    kinds = ["random", "same", "inverse", "affine", "negative", "flat", "faint", "sparse", "extreme", "flags"]
    body = build_stream(rng, (steps - lead - tail) * LANES, kinds, first="flags")
    stream = with_bubbles(rng, body, lead, tail)
    summary = ("Random and structured columns with every pair of flag values, flat, faint, sparse and full-scale "
               "windows, and random stalls, after one reset.")
    case = Case("mixed", summary, control, stream, [])
    return case, plan


def reset_run(rng, blocks):
    """Resets in the middle of the stream, with pipe_en low, high or random while rst_n is low."""
    control = reset_control(rng, 1) + reset_control(rng, RESET_CYCLES - 1, "random")
    modes = ["low", "high", "random"]
    for block in range(blocks):
        steps = rng.randint(3 * BEST_LAG, 12 * BEST_LAG)
        if rng.random() < 0.5:
            pattern = [1] * steps
        else:
            pattern = build_enables(rng, steps)
        control += [(1, e) for e in pattern]
        # pipe_en in the first cycle of reset steps the tile once more as it enters reset
        if block < blocks - 1:
            mode = modes[block % len(modes)]
            control += reset_control(rng, RESET_CYCLES + rng.randint(0, 8), mode)
    control += [(1, 1)] * (BEST_LAG + 6) + [(1, 0)] * 4
    plan = schedule(control)
    steps = len(plan.step_edges)

    # valid textured columns throughout, so that every reset finds scores in flight
    lead = 3
    tail = BEST_LAG + 4
    kinds = ["same", "affine", "negative", "inverse", "sparse"]
    body = build_stream(rng, (steps - lead - tail) * LANES, kinds, rounds=8)
    stream = with_bubbles(rng, body, lead, tail)
    summary = (f"{len(plan.reset_edges) - 1} resets in the middle of a stream of valid windows, with pipe_en low, "
               "high or random while rst_n is low, so that some resets take one more step as they start. The "
               "records that meet the first scores after each reset are mostly empty.")
    case = Case("reset", summary, control, stream, [])
    return case, plan


def workload_run(tile):
    """Tile `tile` of the chain through the top's workload frame, at full rate."""
    lanes = LANES
    run = gen_cases.workload(lanes)
    beats = run.segments[0].inputs
    config = None
    words = []
    for tuser, _, tdata in beats:
        if tuser:
            config = dpd.decode_config(tdata, lanes)
        else:
            words.append(tdata)
    width, height, base = config.width, config.height, config.base
    left, right = dpd.unpack_frame(words, width, height, lanes)
    model_scores = dpd.tile_scores(left, right, base, lanes)
    span = dpd.row_beats(width, lanes) * lanes

    # frame columns at positions q = c * span + x, with rows outside the frame at 0
    def column(image, q):
        c, x = divmod(q, span)
        if x >= width:
            return [0] * ROWS
        return [int(image[r, x]) if 0 <= r < height else 0 for r in range(c - HALF, c + HALF + 1)]

    def flags(q):
        c, x = divmod(q, span)
        value = (x < width) << F_REAL
        value |= (2 <= x <= width - 3) << F_INTERIOR
        value |= (2 <= c <= height - 3) << F_VVALID
        value |= (c & 1) << F_PARITY
        value |= (x == 0) << F_ROW_START
        return value

    # the feeder's delays and one more right position per tile (specification, Shift search)
    if base >= 0:
        left_delay, right_delay = 0, base
    else:
        beats_delay = -(-(-base) // lanes)
        left_delay, right_delay = lanes * beats_delay, lanes * beats_delay + base
    right_delay += tile
    columns = height * span
    steps = -(-(columns + max(left_delay, right_delay)) // lanes) + FLUSH_STEPS
    stream = Stream()
    for p in range(steps * lanes):
        for delay, image, target, target_flags in ((left_delay, left, stream.left, stream.left_flags),
                                                   (right_delay, right, stream.right, stream.right_flags)):
            q = p - delay
            if 0 <= q < columns:
                target.append(column(image, q))
                target_flags.append(flags(q))
            else:
                target.append([0] * ROWS)
                target_flags.append(0)

    # records from the tiles to the west, BEST_LAG steps behind their left columns
    def record_for(position):
        q = position - left_delay
        record = empty_record()
        for west in range(tile):
            score = SCORE_MIN
            if 0 <= q < columns:
                c, x = divmod(q, span)
                if x < width:
                    score = int(model_scores[west, c, x])
            record = update_record(record, score)
        return record

    records = [[record_for((n - BEST_LAG) * lanes + lane) for lane in range(lanes)] for n in range(steps)]

    # The run spans one frame period of the top, H B + G cycles from the first step. After the bubble steps the
    # pipe control has no column to send, so pipe_en stays low for the rest of it.
    row_beats = dpd.row_beats(width, lanes)
    delay = left_delay_beats(base, lanes)
    gap = frame_gap(row_beats, base, config.iterations, lanes)
    period = height * row_beats + gap
    idle = period - steps
    control = reset_control(None, RESET_CYCLES) + [(1, 0)] * 4 + [(1, 1)] * steps
    plan = schedule(control + [(1, 0)] * idle)
    assert len(plan.step_edges) == steps
    gap_note = (f"frame period {period:,} cycles = {height} x {row_beats} beats + frame gap {gap:,} "
                f"(2 x {row_beats} + {delay} + {SOLVER_PASS_CYCLES:,} x ({config.iterations} + 1) + "
                f"{GRID_PACKET_CYCLES:,} + {GAP_LATENCY_CYCLES}, specification, Frame sequence), "
                f"of which {steps:,} steps and the last {idle:,} idle")
    summary = (f"Tile {tile} (shift {base + tile}) through the top's workload frame (width {width} after clamping, "
               f"height {height}, base {base}): {columns:,} columns and {FLUSH_STEPS} bubble steps at one step per "
               "cycle, with the records of the tiles to its west, then the tile idle for the rest of the top's "
               "frame period. In the top a frame takes H B + G cycles, and the specification (Frame sequence) "
               f"gives the frame gap as G = 2B + D + {SOLVER_PASS_CYCLES:,} (N + 1) + "
               f"{GRID_PACKET_CYCLES + GAP_LATENCY_CYCLES:,} cycles, {gap:,} with B = {row_beats}, D = {delay} "
               f"and N = {config.iterations} from the configuration beat. The run spans {period:,} cycles from its "
               f"first step, {steps:,} of them steps. The bench plays the other {idle:,} with rst_n high and "
               "pipe_en low, since the pipe control has no column to send, and every east output must hold "
               "through them. The west inputs hold between steps.")

    # the tile's own scores must agree with the model's for every real column
    checked = []
    for p in range(steps * lanes):
        q = p - left_delay
        if 0 <= q < columns:
            c, x = divmod(q, span)
            if x < width:
                checked.append((p, int(model_scores[tile, c, x])))
    case = Case("workload", summary, control, stream, records, hold_west=True, model_scores=checked, idle=idle,
                gap_note=gap_note)
    return case, plan


# output

def hex_digits(bits):
    return (bits + 3) // 4


README_HEAD = """\
.. Generated by {generator}; do not edit.

Tile testbench cases
====================

Each folder is one run of ``tb/dpd_tile_tb.sv`` (``+test=NAME``). The expected
outputs come from the scoring and running-best rules of the specification and
the tile's port timing in the interface description. The cases are written
for ``LANES`` = {lanes} and ``BEST_LAG`` = {best_lag}.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - ``length.hex``
     - item
     - control lines, steps, events, options (bit 0: the west inputs hold
       between steps, else they carry random values) and idle cycles
   * - ``control.hex``
     - cycle
     - ``rst_n`` (bit 1) and ``pipe_en`` (bit 0) for that cycle
   * - ``west.hex``
     - step
     - the west inputs for that step, ``west_left_col`` in the lowest bits,
       then ``west_left_flags``, ``west_right_col``, ``west_right_flags`` and
       ``west_best``
   * - ``east.hex``
     - event
     - the east outputs after that event in the same order, then a mask
       (left columns, right columns, records) of what is compared

Every file ends with a sentinel line with the bit above the data set. After
the control lines the bench plays the idle cycles with ``rst_n`` high and
``pipe_en`` low, and the outputs must hold at those of the last event, all of
which are compared. An event is an edge at which the tile steps or at which a
reset first acts. The flags are compared after every event. The columns are not
compared before the first two steps, and the records are not compared before
the second step or at the first step after a reset, whose score may predate it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - cycles
     - idle
     - steps
     - resets
     - valid windows
     - compared records
"""


def write_case(case, plan, folder, tally):
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()
    header = f"// generated by {GENERATOR}, do not edit\n"
    in_bits = LANES * (REC_W + 2 * (COL_W + FLAG_W))
    out_bits = in_bits + 3
    west = west_lines(case)
    assert len(west) == len(plan.step_edges)
    options = HOLD_WEST if case.hold_west else 0

    # the idle cycles are checked against the last event, so it must compare every output
    if case.idle:
        assert case.control[-1][0] == 1
        assert case.lines[-1] >> (out_bits - 3) == CHECK_LEFT | CHECK_RIGHT | CHECK_BEST

    def write(name, lines, bits, note=""):
        digits = hex_digits(bits + 1)
        text = header + note + "".join(f"{line:0{digits}x}\n" for line in lines) + f"{1 << bits:0{digits}x}\n"
        (folder / name).write_text(text)

    write("control.hex", [rst_n << 1 | pipe_en for rst_n, pipe_en in case.control], 2)
    write("west.hex", west, in_bits)
    write("east.hex", case.lines, out_bits)
    note = "// control lines, steps, events, options, idle cycles after the control lines\n"
    if case.gap_note:
        note += f"// idle cycles: {case.gap_note}\n"
    write("length.hex", [len(case.control), len(west), len(case.lines), options, case.idle], 32, note)
    records = sum(1 for line in case.lines if line >> (out_bits - 3) & CHECK_BEST)
    return (case.name, len(case.control) + case.idle, case.idle, len(west), len(plan.reset_edges), tally.valid,
            records)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--steps", type=int, default=3000, help="steps of the mixed run")
    parser.add_argument("--tile", type=int, default=3, help="the tile of the chain that the workload follows")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--package", type=Path, default=PACKAGE,
                        help="package to take LANES and BEST_LAG from")
    args = parser.parse_args()
    load_package(args.package)
    rng = random.Random(args.seed)

    builders = [
        lambda: workload_run(args.tile),
        lambda: mixed_run(rng, args.steps),
        lambda: reset_run(rng, 10),
    ]
    rows = []
    notes = []
    overall = Tally()
    for build in builders:
        case, plan = build()
        tally = Tally()
        finish(case, plan, rng, tally)
        rows.append(write_case(case, plan, args.output / case.name, tally))
        notes.append(f"``{case.name}``\n" + textwrap.fill(case.summary, 79, initial_indent="   ",
                                                          subsequent_indent="   ") + "\n")
        overall.merge(tally)
        leading, mantissas = tally.everywhere()
        print(f"{case.name:9s} {len(case.control) + case.idle:6d} cycles ({case.idle} idle) "
              f"{len(plan.step_edges):6d} steps "
              f"{len(plan.reset_edges):3d} resets {tally.valid:6d} valid windows ({tally.flat} flat, "
              f"{tally.clamped_high} clamped high, {tally.clamped_low} low), {len(leading)} leading bits and "
              f"{len(mantissas)} mantissas in every lane and side")

    # Nonzero variances lie in [24, 2^28): 24 for one pixel off by one, and below 2^28 at full scale.
    leading, mantissas = overall.everywhere()
    reachable = list(range(4, 28))
    missing = sorted(set(reachable) - set(leading))
    print(f"all runs: leading bits {leading[0]} to {leading[-1]}, missing {missing}, {len(mantissas)} mantissas "
          "in every lane and side")
    if missing or len(mantissas) < 192:
        sys.exit("the runs miss a reachable leading bit or mantissa of a variance")

    text = README_HEAD.format(generator=GENERATOR, lanes=LANES, best_lag=BEST_LAG)
    for name, cycles, idle, steps, resets, valid, records in rows:
        text += (f"   * - {name}\n     - {cycles:,}\n     - {idle:,}\n     - {steps:,}\n     - {resets}\n"
                 f"     - {valid:,}\n     - {records:,}\n")
    text += "\n" + textwrap.fill(
        "The first reset of every run is the one at its start. Over all runs the valid windows give every leading "
        f"bit of a variance from {reachable[0]} to {reachable[-1]} and all {len(mantissas)} mantissas, in every "
        "lane and on both sides. No other leading bit can occur: a window with two different pixels has a "
        "variance of at least 24, and one at full scale stays below 2^28.", 79) + "\n"
    text += "\nContents\n--------\n\n" + "\n".join(notes)
    (args.output / "README.rst").write_text(text)


if __name__ == "__main__":
    main()
