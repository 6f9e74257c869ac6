"""Bit-exact reference model of dpd_top."""

import math
import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parents[1] / "rtl" / "dpd_pkg.sv"

TILES = 8
PIX_MASK = 0x3FF
SCORE_MIN = -32768
SCORE_LIMIT = 16384
MAX_WIDTH = 2048
MIN_HEIGHT = 24
MAX_HEIGHT = 1536
MIN_BASE = -8
MAX_BASE = 8

GRID_X = 32
GRID_Y = 24
GRID_BINS = 8
GRID_ENTRIES = GRID_X * GRID_Y * GRID_BINS
GRID_BEATS = GRID_ENTRIES // 4

CONFIG_FIELDS = 0xFFF | 0x7FF << 12 | 0xFF << 24 | 0xF << 32 | 0x1F << 40
CONFIG_IGNORED = ((1 << 64) - 1) & ~CONFIG_FIELDS

RECIPROCAL = np.array(
    [(math.isqrt((1 << 32) // m) + 1) >> 1 if m >= 64 else 0 for m in range(256)],
    dtype=np.int64,
)


def package_lanes(path=PACKAGE):
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", Path(path).read_text())
    if match is None:
        raise ValueError(f"no LANES constant in {path}")
    return int(match.group(1))


def min_width(lanes):
    return max(640, 256 * lanes)


def row_beats(width, lanes):
    return -(-width // lanes)


def clamp(value, low, high):
    return min(high, max(low, value))


# Configuration

@dataclass(frozen=True)
class Config:
    width: int
    height: int
    smoothness: int
    iterations: int
    base: int


def reset_config(lanes):
    # The reset width of 640 is below the minimum at LANES = 3, so it is
    # clamped like a configured width.
    return Config(min_width(lanes), 32, 16, 2, -4)


def decode_config(word, lanes):
    width = word & 0xFFF
    height = (word >> 12) & 0x7FF
    smoothness = (word >> 24) & 0xFF
    iterations = (word >> 32) & 0xF
    base = (word >> 40) & 0x1F
    if base >= 16:
        base -= 32
    return Config(
        clamp(width, min_width(lanes), MAX_WIDTH),
        clamp(height, MIN_HEIGHT, MAX_HEIGHT),
        smoothness,
        iterations,
        clamp(base, MIN_BASE, MAX_BASE),
    )


def encode_config(width, height, smoothness, iterations, base, ignored=0):
    return (
        (width & 0xFFF)
        | (height & 0x7FF) << 12
        | (smoothness & 0xFF) << 24
        | (iterations & 0xF) << 32
        | (base & 0x1F) << 40
        | (ignored & CONFIG_IGNORED)
    )


# Pixel beats

def pack_frame(left, right, lanes, padding=None, upper=None):
    """Pixel beats (tuser, tlast, tdata) of one frame, tlast on the last one.

    padding fills the padding lanes (both halves) and upper the bits above
    20 * lanes; both are ignored by the design.
    """
    height, width = left.shape
    beats = row_beats(width, lanes)
    span = beats * lanes
    left_lanes = np.zeros((height, span), dtype=np.uint64)
    right_lanes = np.zeros((height, span), dtype=np.uint64)
    if padding is not None:
        left_lanes[:, width:] = padding[:, : span - width] & PIX_MASK
        right_lanes[:, width:] = (padding[:, : span - width] >> 10) & PIX_MASK
    left_lanes[:, :width] = left
    right_lanes[:, :width] = right

    words = (left_lanes | right_lanes << np.uint64(10)).reshape(height * beats, lanes)
    data = np.zeros(height * beats, dtype=np.uint64)
    for lane in range(lanes):
        data |= words[:, lane] << np.uint64(20 * lane)
    if upper is not None:
        data |= np.asarray(upper, dtype=np.uint64) << np.uint64(20 * lanes)

    last = height * beats - 1
    return [(0, int(n == last), int(word)) for n, word in enumerate(data)]


def unpack_frame(words, width, height, lanes):
    beats = row_beats(width, lanes)
    data = np.array(words, dtype=np.uint64).reshape(height, beats)
    left = np.zeros((height, beats * lanes), dtype=np.int64)
    right = np.zeros((height, beats * lanes), dtype=np.int64)
    for lane in range(lanes):
        left[:, lane::lanes] = (data >> np.uint64(20 * lane)) & np.uint64(PIX_MASK)
        right[:, lane::lanes] = (data >> np.uint64(20 * lane + 10)) & np.uint64(PIX_MASK)
    return left[:, :width], right[:, :width]


# Scoring

def _delay(stream, amount):
    """stream[q - amount] at position q, 0 outside the stream."""
    out = np.zeros_like(stream)
    count = stream.shape[0]
    if amount >= 0:
        out[amount:] = stream[: max(count - amount, 0)]
    else:
        out[: count + amount] = stream[-amount:]
    return out


def _box(stream):
    return sum(_delay(stream, offset) for offset in range(-2, 3))


def _normalize(var):
    exponent = np.frexp(var.astype(np.float64))[1] - 1
    half = exponent >> 1
    shift = 2 * half - 6
    mantissa = np.where(shift >= 0, var >> np.maximum(shift, 0), var << np.maximum(-shift, 0))
    return half, RECIPROCAL[np.clip(mantissa, 0, 255)]


def correlate(sl, sll, sr, srr, slr):
    """Scores from the window sums, elementwise on int64 arrays."""
    var_l = 25 * sll - sl * sl
    var_r = 25 * srr - sr * sr
    cov = 25 * slr - sl * sr
    half_l, recip_l = _normalize(var_l)
    half_r, recip_r = _normalize(var_r)

    total = half_l + half_r
    c1 = np.where(total <= 15, cov << np.clip(15 - total, 0, 31), cov >> np.clip(total - 15, 0, 63))
    p1 = (c1 * recip_l) >> 12
    score = np.clip((p1 * recip_r) >> 13, -SCORE_LIMIT, SCORE_LIMIT)
    return np.where((var_l == 0) | (var_r == 0), 0, score)


def tile_scores(left, right, base, lanes):
    """Score of every tile for every real left column, shape (TILES, H, W).

    The columns run as one continuous stream with the padding lanes in it, and
    tile k pairs the left column at position q with the right one at q - s.
    """
    height, width = left.shape
    span = row_beats(width, lanes) * lanes
    stream_l = np.zeros((height, span), dtype=np.int64)
    stream_r = np.zeros((height, span), dtype=np.int64)
    stream_l[:, :width] = left
    stream_r[:, :width] = right
    stream_l = stream_l.ravel()
    stream_r = stream_r.ravel()

    # column flags
    position = np.arange(height * span)
    x = position % span
    c = position // span
    usable = (x >= 2) & (x <= width - 3) & (c >= 2) & (c <= height - 3)
    parity = c & 1

    # five-row columns, row c - 2 first
    rows_l = [_delay(stream_l, (2 - row) * span) for row in range(5)]
    rows_r = [_delay(stream_r, (2 - row) * span) for row in range(5)]
    col_l = sum(rows_l)
    col_ll = sum(row * row for row in rows_l)
    col_r = sum(rows_r)
    col_rr = sum(row * row for row in rows_r)
    sl = _box(col_l)
    sll = _box(col_ll)
    sr = _box(col_r)
    srr = _box(col_rr)

    scores = np.empty((TILES, height * span), dtype=np.int64)
    for tile in range(TILES):
        shift = base + tile
        col_lr = sum(row_l * _delay(row_r, shift) for row_l, row_r in zip(rows_l, rows_r))
        valid = usable & _delay(usable, shift) & (parity == _delay(parity, shift))
        score = correlate(sl, sll, _delay(sr, shift), _delay(srr, shift), _box(col_lr))
        scores[tile] = np.where(valid, score, SCORE_MIN)
    return scores.reshape(TILES, height, span)[:, :, :width]


def _normalize_scalar(var):
    half = (var.bit_length() - 1) >> 1
    shift = 2 * half - 6
    mantissa = var >> shift if shift >= 0 else var << -shift
    return half, (math.isqrt((1 << 32) // mantissa) + 1) >> 1


def window_score(left, right):
    """Score of two 5 x 5 windows (nested sequences of ints)."""
    pixels_l = [int(value) for row in left for value in row]
    pixels_r = [int(value) for row in right for value in row]
    sl = sum(pixels_l)
    sr = sum(pixels_r)
    var_l = 25 * sum(a * a for a in pixels_l) - sl * sl
    var_r = 25 * sum(b * b for b in pixels_r) - sr * sr
    cov = 25 * sum(a * b for a, b in zip(pixels_l, pixels_r)) - sl * sr
    if var_l == 0 or var_r == 0:
        return 0

    half_l, recip_l = _normalize_scalar(var_l)
    half_r, recip_r = _normalize_scalar(var_r)
    total = half_l + half_r
    c1 = cov << (15 - total) if total <= 15 else cov >> (total - 15)
    p1 = (c1 * recip_l) >> 12
    return clamp((p1 * recip_r) >> 13, -SCORE_LIMIT, SCORE_LIMIT)


def tile_scores_scalar(left, right, base):
    """Slow image-plane version of tile_scores."""
    height, width = left.shape
    left = left.tolist()
    right = right.tolist()
    scores = np.full((TILES, height, width), SCORE_MIN, dtype=np.int64)
    for tile in range(TILES):
        shift = base + tile
        for c in range(2, height - 2):
            rows_l = left[c - 2 : c + 3]
            rows_r = right[c - 2 : c + 3]
            for x in range(2, width - 2):
                xr = x - shift
                if 2 <= xr <= width - 3:
                    window_l = [row[x - 2 : x + 3] for row in rows_l]
                    window_r = [row[xr - 2 : xr + 3] for row in rows_r]
                    scores[tile, c, x] = window_score(window_l, window_r)
    return scores


# Running best and fit

def best_records(scores):
    """Record fields leaving the last tile: dist, m1, c0, p1, pending."""
    shape = scores.shape[1:]
    dist = np.zeros(shape, dtype=np.int64)
    m1 = np.full(shape, SCORE_MIN, dtype=np.int64)
    c0 = np.full(shape, SCORE_MIN, dtype=np.int64)
    p1 = np.full(shape, SCORE_MIN, dtype=np.int64)
    own = np.full(shape, SCORE_MIN, dtype=np.int64)
    pending = np.zeros(shape, dtype=bool)
    for score in scores:
        better = score > c0
        dist = np.where(better, 0, (dist + 1) & 7)
        m1 = np.where(better, own, m1)
        p1 = np.where(better, SCORE_MIN, np.where(pending, score, p1))
        c0 = np.where(better, score, c0)
        pending = better
        own = score
    return dist, m1, c0, p1, pending


def best_record_scalar(scores):
    dist, m1, c0, p1, pending, own = 0, SCORE_MIN, SCORE_MIN, SCORE_MIN, False, SCORE_MIN
    for score in scores:
        if score > c0:
            dist, m1, c0, p1, pending = 0, own, score, SCORE_MIN, True
        elif pending:
            dist, p1, pending = (dist + 1) & 7, score, False
        else:
            dist = (dist + 1) & 7
        own = score
    return dist, m1, c0, p1, pending


def fit(dist, m1, c0, p1, base):
    """Disparity (1/64 px) and confidence arrays from record fields."""
    shift = base + TILES - 1 - dist
    edge = (m1 == SCORE_MIN) | (p1 == SCORE_MIN)
    num = m1 - p1
    den = m1 - 2 * c0 + p1
    step = np.minimum(32, (32 * np.abs(num)) // np.maximum(np.abs(den), 1))
    offset = np.where(edge, 0, np.where(num > 0, -step, step))

    empty = c0 == SCORE_MIN
    disparity = np.where(empty, 0, 64 * shift + offset)
    confidence = np.where(empty | (c0 <= 0), 0, np.minimum(255, c0 >> 6))
    return disparity, confidence


def fit_scalar(record, base):
    dist, m1, c0, p1, _ = record
    if c0 == SCORE_MIN:
        return 0, 0
    shift = base + TILES - 1 - dist
    if m1 == SCORE_MIN or p1 == SCORE_MIN:
        offset = 0
    else:
        num = m1 - p1
        den = m1 - 2 * c0 + p1
        step = min(32, (32 * abs(num)) // abs(den))
        offset = -step if num > 0 else step
    confidence = 0 if c0 <= 0 else min(255, c0 >> 6)
    return 64 * shift + offset, confidence


# Bilateral grid

def splat(left, disparity, confidence, base):
    """Sums w and wd per grid entry n = 8 i + bin."""
    height, width = left.shape
    c, x = np.indices((height, width))
    cell = GRID_X * ((GRID_Y * c) // height) + (GRID_X * x) // width
    entry = (GRID_BINS * cell + (left >> 7)).ravel()
    weight = (confidence >> 5).ravel()
    target = (disparity - 64 * base + 32).ravel()
    w = np.zeros(GRID_ENTRIES, dtype=np.int64)
    wd = np.zeros(GRID_ENTRIES, dtype=np.int64)
    np.add.at(w, entry, weight)
    np.add.at(wd, entry, weight * target)
    return w, wd


def _neighbour_sum(z):
    total = np.zeros_like(z)
    total[1:] += z[:-1]
    total[:-1] += z[1:]
    total[:, 1:] += z[:, :-1]
    total[:, :-1] += z[:, 1:]
    total[:, :, 1:] += z[:, :, :-1]
    total[:, :, :-1] += z[:, :, 1:]
    return total


def solve(w, wd, smoothness, iterations):
    """Iterates z_N of the initial pass and the Jacobi passes, n order."""
    shape = (GRID_Y, GRID_X, GRID_BINS)
    w = w.reshape(shape)
    wd = wd.reshape(shape)
    neighbours = _neighbour_sum(np.ones(shape, dtype=np.int64))
    den = w + smoothness * neighbours

    z = np.where(w == 0, 0, wd // np.maximum(w, 1))
    for _ in range(iterations):
        num = wd + smoothness * _neighbour_sum(z)
        z = np.where(den == 0, z, num // np.maximum(den, 1))
    return z.ravel()


# Frames

@dataclass
class Frame:
    config: Config
    left: np.ndarray
    right: np.ndarray
    scores: np.ndarray
    disparity: np.ndarray
    confidence: np.ndarray
    w: np.ndarray
    wd: np.ndarray
    z: np.ndarray
    beats: list


def result_beats(disparity, confidence, lanes):
    height, width = disparity.shape
    beats = row_beats(width, lanes)
    lane_words = np.zeros((height, beats * lanes), dtype=np.int64)
    lane_words[:, :width] = confidence << 12 | (disparity & 0xFFF)
    lane_words = lane_words.reshape(height * beats, lanes)
    data = np.zeros(height * beats, dtype=np.int64)
    for lane in range(lanes):
        data |= lane_words[:, lane] << (20 * lane)
    last = height * beats - 1
    return [(0, int(n == last), int(word)) for n, word in enumerate(data)]


def grid_beats(z, base):
    values = ((z - 32 + 64 * base) & 0xFFFF).reshape(GRID_BEATS, 4)
    data = values[:, 0] | values[:, 1] << 16 | values[:, 2] << 32 | values[:, 3] << 48
    last = GRID_BEATS - 1
    return [(1, int(n == last), int(word)) for n, word in enumerate(data.astype(np.uint64))]


def process_frame(left, right, config, lanes):
    scores = tile_scores(left, right, config.base, lanes)
    dist, m1, c0, p1, _ = best_records(scores)
    disparity, confidence = fit(dist, m1, c0, p1, config.base)
    w, wd = splat(left, disparity, confidence, config.base)
    z = solve(w, wd, config.smoothness, config.iterations)
    beats = result_beats(disparity, confidence, lanes) + grid_beats(z, config.base)
    return Frame(config, left, right, scores, disparity, confidence, w, wd, z, beats)


class DpdModel:
    """Beat-level model: push input beats, collect the output beats of each frame."""

    def __init__(self, lanes=None):
        self.lanes = package_lanes() if lanes is None else lanes
        if not 1 <= self.lanes <= 3:
            raise ValueError(f"LANES {self.lanes} outside 1 to 3")
        self.last_frame = None
        self.reset()

    def reset(self):
        self.pending = reset_config(self.lanes)
        self.config = None
        self.words = []
        self.dropping = False

    def push(self, tuser, tlast, tdata):
        """Take one accepted input beat; return the output beats it completes."""
        if tuser:
            self.pending = decode_config(tdata, self.lanes)
            return []
        if self.dropping:
            self.dropping = not tlast
            return []
        if self.config is None:
            self.config = self.pending
            self.words = []

        self.words.append(tdata)
        total = self.config.height * row_beats(self.config.width, self.lanes)
        if len(self.words) < total and not tlast:
            return []

        # early tlast pads with zero pixels, a missing one drops up to the next
        self.dropping = len(self.words) == total and not tlast
        words = self.words + [0] * (total - len(self.words))
        left, right = unpack_frame(words, self.config.width, self.config.height, self.lanes)
        frame = process_frame(left, right, self.config, self.lanes)
        self.last_frame = frame
        self.config = None
        self.words = []
        return frame.beats

    def run(self, beats):
        out = []
        for tuser, tlast, tdata in beats:
            out.extend(self.push(tuser, tlast, tdata))
        return out
