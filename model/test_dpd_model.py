"""Unit tests of the dpd_top reference model."""

import numpy as np
import pytest

import dpd_model as dpd
from dpd_model import SCORE_MIN, TILES


def smooth_texture(rng, height, width):
    noise = rng.normal(size=(height + 4, width + 4))
    kernel = np.array([1.0, 4.0, 6.0, 4.0, 1.0]) / 16.0
    for axis in (0, 1):
        noise = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, noise)
    image = 512 + 900 * noise[2:-2, 2:-2]
    return np.clip(np.round(image), 0, 1023).astype(np.int64)


def shifted(image, disparity):
    """Right image with right(x) = left(x + d), linear interpolation."""
    columns = np.arange(image.shape[1])
    rows = [np.interp(columns + disparity, columns, line) for line in image]
    return np.clip(np.round(np.array(rows)), 0, 1023).astype(np.int64)


def float_zncc(left, right):
    left = left - left.mean()
    right = right - right.mean()
    return (left * right).sum() / np.sqrt((left * left).sum() * (right * right).sum())


# Scoring

def test_score_tracks_float_zncc():
    rng = np.random.default_rng(11)
    checked = 0
    for _ in range(5000):
        scale = rng.choice([3, 20, 200, 1023])
        left = rng.integers(0, scale + 1, (5, 5))
        gain = rng.uniform(-1.5, 1.5)
        noise = rng.uniform(0.01, 1.0) * scale
        right = np.clip(np.round(512 + gain * (left - left.mean()) + rng.normal(0, noise, (5, 5))), 0, 1023)
        right = right.astype(np.int64)
        if left.std() == 0 or right.std() == 0:
            continue
        expected = 16384 * float_zncc(left, right)
        assert abs(dpd.window_score(left, right) - expected) <= 0.03 * abs(expected) + 2
        checked += 1
    assert checked > 4000


def test_flat_window_scores_zero():
    flat = np.full((5, 5), 300)
    textured = np.arange(25).reshape(5, 5)
    assert dpd.window_score(flat, textured) == 0
    assert dpd.window_score(textured, flat) == 0


def test_score_clamps_to_full_scale():
    rng = np.random.default_rng(12)
    same = []
    opposite = []
    for _ in range(200):
        window = rng.integers(0, 1024, (5, 5))
        same.append(dpd.window_score(window, window))
        opposite.append(dpd.window_score(window, 1023 - window))
    assert 16384 * 0.98 <= min(same) and max(same) == 16384
    assert -16384 == min(opposite) and max(opposite) <= -16384 * 0.98
    assert same.count(16384) > 150
    assert opposite.count(-16384) > 150


def test_vector_scores_clamp():
    rng = np.random.default_rng(28)
    left = rng.integers(0, 1024, (24, 640))
    same = dpd.tile_scores(left, left, -4, 2)[4, 2:-2, 2:-2]
    opposite = dpd.tile_scores(left, 1023 - left, -4, 2)[4, 2:-2, 2:-2]
    assert same.max() == 16384 and np.mean(same == 16384) > 0.75
    assert opposite.min() == -16384 and np.mean(opposite == -16384) > 0.75


def test_reciprocal_table_ends():
    assert dpd.RECIPROCAL[64] == 4096
    assert dpd.RECIPROCAL[255] == 2052
    assert np.all(np.diff(dpd.RECIPROCAL[64:]) <= 0)


@pytest.mark.parametrize("lanes", [1, 2, 3])
@pytest.mark.parametrize("base", [-8, -3, 0, 8])
def test_vector_scores_match_scalar(lanes, base):
    rng = np.random.default_rng(100 + 10 * lanes + base)
    left = rng.integers(0, 1024, (9, 47))
    right = np.where(rng.random((9, 47)) < 0.5, np.roll(left, 3, axis=1), rng.integers(0, 1024, (9, 47)))
    vector = dpd.tile_scores(left, right, base, lanes)
    scalar = dpd.tile_scores_scalar(left, right, base)
    assert np.array_equal(vector, scalar)
    assert np.count_nonzero(vector != SCORE_MIN) > 0


def test_parity_rejects_previous_row():
    rng = np.random.default_rng(13)
    width, height, lanes = 640, 24, 2
    left = rng.integers(0, 1024, (height, width))
    right = rng.integers(0, 1024, (height, width))
    scores = dpd.tile_scores(left, right, 0, lanes)

    # x = 2 at shift 5 meets x = 637 of row c - 1, which is interior
    span = dpd.row_beats(width, lanes) * lanes
    assert 2 <= span + 2 - 5 <= width - 3
    assert np.all(scores[5, 3:-2, 2] == SCORE_MIN)
    assert np.all(scores[5:, 3:-2, 2:7] == SCORE_MIN)
    assert np.all(scores[5, 2:-2, 7] != SCORE_MIN)


def test_parity_with_padding_lane():
    rng = np.random.default_rng(14)
    width, height, lanes = 641, 24, 2
    left = rng.integers(0, 1024, (height, width))
    right = rng.integers(0, 1024, (height, width))
    scores = dpd.tile_scores(left, right, 0, lanes)

    # the padding lane makes x = 2 at shift 6 meet x = 638 = W - 3
    span = dpd.row_beats(width, lanes) * lanes
    assert span + 2 - 6 == width - 3
    assert np.all(scores[6, 3:-2, 2] == SCORE_MIN)
    assert np.all(scores[:, :, :2] == SCORE_MIN)
    assert np.all(scores[:, :, -2:] == SCORE_MIN)


@pytest.mark.parametrize("disparity,base", [(-4, -4), (0, -4), (3, -4), (-7, -8), (13, 8), (6, 0)])
def test_uniform_disparity_finds_shift(disparity, base):
    rng = np.random.default_rng(20 + disparity)
    width, height = 640, 24
    left = rng.integers(0, 1024, (height, width))
    right = np.zeros_like(left)
    columns = np.arange(width)
    source = np.clip(columns + disparity, 0, width - 1)
    right[:, :] = left[:, source]
    scores = dpd.tile_scores(left, right, base, 2)
    dist, _, c0, _, _ = dpd.best_records(scores)
    shift = base + TILES - 1 - dist

    low = max(2, 2 + disparity)
    high = min(width - 3, width - 3 + disparity)
    inner = (slice(2, height - 2), slice(low, high + 1))
    assert np.all(shift[inner] == disparity)
    assert np.all(c0[inner] >= 16384 * 0.98)
    assert c0.max() == 16384


# Running best and fit

def test_best_record_vector_matches_scalar():
    rng = np.random.default_rng(15)
    choices = np.array([SCORE_MIN, -16384, -5, 0, 0, 7, 100, 3000, 3000, 16384])
    scores = rng.choice(choices, size=(TILES, 4000))
    scores = np.where(rng.random(scores.shape) < 0.5, rng.integers(-16384, 16385, scores.shape), scores)
    fields = dpd.best_records(scores)
    for base in (-8, 0, 5):
        disparity, confidence = dpd.fit(*fields[:4], base)
        for lane in range(scores.shape[1]):
            record = dpd.best_record_scalar(scores[:, lane].tolist())
            assert record == tuple(field[lane] for field in fields)
            assert dpd.fit_scalar(record, base) == (disparity[lane], confidence[lane])


def test_tie_keeps_lower_shift():
    record = dpd.best_record_scalar([100, 500, 500, 200, SCORE_MIN, 0, 0, 0])
    assert record == (6, 100, 500, 500, False)
    assert dpd.fit_scalar(record, -4) == (64 * -3 + 32, 7)


def test_offset_sign():
    # peak between shift s and s + 1 lies above s
    record = dpd.best_record_scalar([0, 1000, 5000, 4000, 0, 0, 0, 0])
    disparity, _ = dpd.fit_scalar(record, 0)
    assert 64 * 2 < disparity <= 64 * 2 + 32

    record = dpd.best_record_scalar([0, 4000, 5000, 1000, 0, 0, 0, 0])
    disparity, _ = dpd.fit_scalar(record, 0)
    assert 64 * 2 - 32 <= disparity < 64 * 2


def test_fractional_shift_gives_positive_offset():
    rng = np.random.default_rng(16)
    left = smooth_texture(rng, 24, 640)
    right = shifted(left, 1.4)
    scores = dpd.tile_scores(left, right, -4, 2)
    disparity, _ = dpd.fit(*dpd.best_records(scores)[:4], -4)
    inner = disparity[2:-2, 8:-8]
    assert np.mean(inner // 64 == 1) > 0.95
    assert np.mean(inner % 64 > 0) > 0.95
    assert abs(np.median(inner) - 1.4 * 64) < 10


def test_edge_and_empty_fit():
    assert dpd.fit_scalar(dpd.best_record_scalar([SCORE_MIN] * TILES), 3) == (0, 0)
    record = dpd.best_record_scalar([200] + [SCORE_MIN] * 7)
    assert dpd.fit_scalar(record, 3) == (64 * 3, 3)
    record = dpd.best_record_scalar([0] * 7 + [9000])
    assert dpd.fit_scalar(record, -8) == (64 * -1, 140)


# Configuration

@pytest.mark.parametrize("lanes,minimum", [(1, 640), (2, 640), (3, 768)])
def test_config_clamping(lanes, minimum):
    decode = dpd.decode_config
    config = decode(dpd.encode_config(100, 3, 7, 5, -12), lanes)
    assert config == dpd.Config(minimum, 24, 7, 5, -8)
    config = decode(dpd.encode_config(4095, 2047, 255, 15, 15), lanes)
    assert config == dpd.Config(2048, 1536, 255, 15, 8)
    config = decode(dpd.encode_config(1921, 1000, 0, 0, 0, ignored=dpd.CONFIG_IGNORED), lanes)
    assert config == dpd.Config(1921, 1000, 0, 0, 0)
    assert dpd.reset_config(lanes) == dpd.Config(minimum, 32, 16, 2, -4)


def test_lanes_from_package():
    assert dpd.package_lanes() in (1, 2, 3)
    assert dpd.DpdModel().lanes == dpd.package_lanes()
    assert dpd.DpdModel(lanes=3).lanes == 3
    with pytest.raises(ValueError):
        dpd.DpdModel(lanes=4)


# Grid

def test_splat_sums_fit_their_fields():
    height, width, base = 1536, 2048, -2
    left = np.zeros((height, width), dtype=np.int64)
    disparity = np.full((height, width), 64 * (base + 7) + 32)
    confidence = np.full((height, width), 255)
    w, wd = dpd.splat(left, disparity, confidence, base)
    assert w.max() == 64 * 64 * 7
    assert w.max() < 2**15
    assert wd.max() == 64 * 64 * 7 * 512
    assert wd.max() < 2**24

    rng = np.random.default_rng(17)
    left = rng.integers(0, 1024, (height, width))
    disparity = rng.integers(64 * base - 32, 64 * (base + 7) + 33, (height, width))
    confidence = rng.integers(0, 256, (height, width))
    w, wd = dpd.splat(left, disparity, confidence, base)
    assert w.max() < 2**15
    assert wd.max() < 2**24
    assert w.sum() == (confidence >> 5).sum()


def test_splat_cell_and_bin():
    height, width = 24, 640
    left = np.zeros((height, width), dtype=np.int64)
    left[5, 100] = 1023
    confidence = np.zeros((height, width), dtype=np.int64)
    confidence[5, 100] = 64
    disparity = np.full((height, width), 64)
    w, wd = dpd.splat(left, disparity, confidence, 0)
    entry = 8 * (32 * 5 + 5) + 7
    assert w[entry] == 2
    assert wd[entry] == 2 * 96
    assert w.sum() == 2


def solve_scalar(w, wd, smoothness, iterations):
    shape = (dpd.GRID_Y, dpd.GRID_X, dpd.GRID_BINS)
    w = w.reshape(shape).tolist()
    wd = wd.reshape(shape).tolist()
    z = [[[wd[y][x][b] // w[y][x][b] if w[y][x][b] else 0 for b in range(8)] for x in range(32)] for y in range(24)]
    for _ in range(iterations):
        new = [[[0] * 8 for _ in range(32)] for _ in range(24)]
        for y in range(24):
            for x in range(32):
                for b in range(8):
                    near = [(y + dy, x + dx, b + db) for dy, dx, db in
                            [(-1, 0, 0), (1, 0, 0), (0, -1, 0), (0, 1, 0), (0, 0, -1), (0, 0, 1)]]
                    near = [(a, c, e) for a, c, e in near if 0 <= a < 24 and 0 <= c < 32 and 0 <= e < 8]
                    den = w[y][x][b] + smoothness * len(near)
                    num = wd[y][x][b] + smoothness * sum(z[a][c][e] for a, c, e in near)
                    new[y][x][b] = num // den if den else z[y][x][b]
        z = new
    return np.array(z).ravel()


def random_sums(rng):
    w = rng.integers(0, 2000, dpd.GRID_ENTRIES)
    w[rng.random(dpd.GRID_ENTRIES) < 0.4] = 0
    wd = w * rng.integers(0, 513, dpd.GRID_ENTRIES)
    return w, wd


@pytest.mark.parametrize("smoothness,iterations", [(16, 2), (255, 3), (1, 1)])
def test_solver_matches_scalar(smoothness, iterations):
    w, wd = random_sums(np.random.default_rng(smoothness))
    z = dpd.solve(w, wd, smoothness, iterations)
    assert np.array_equal(z, solve_scalar(w, wd, smoothness, iterations))
    assert z.min() >= 0 and z.max() <= 512


def test_solver_without_smoothness_keeps_initial_pass():
    w, wd = random_sums(np.random.default_rng(18))
    initial = dpd.solve(w, wd, 0, 0)
    assert np.array_equal(initial[w > 0], wd[w > 0] // w[w > 0])
    assert np.all(initial[w == 0] == 0)
    for iterations in (1, 3, 15):
        assert np.array_equal(dpd.solve(w, wd, 0, iterations), initial)


def test_grid_packet_order():
    z = np.arange(dpd.GRID_ENTRIES) % 513
    beats = dpd.grid_beats(z, -8)
    assert len(beats) == 1536
    assert all(tuser == 1 for tuser, _, _ in beats)
    assert [tlast for _, tlast, _ in beats] == [0] * 1535 + [1]
    for n in (0, 5, 777, 6143):
        word = beats[n // 4][2] >> (16 * (n % 4)) & 0xFFFF
        value = word - 0x10000 if word & 0x8000 else word
        assert value == z[n] - 32 - 512


# Beats and frames

def frame_beats(rng, lanes, width=640, height=24, disparity=-2):
    left = rng.integers(0, 1024, (height, width))
    right = shifted(left, disparity)
    return left, right, dpd.pack_frame(left, right, lanes)


@pytest.mark.parametrize("lanes,width", [(1, 640), (2, 641), (3, 769)])
def test_pack_unpack_ignores_padding_and_upper_bits(lanes, width):
    rng = np.random.default_rng(19)
    height = 24
    left = rng.integers(0, 1024, (height, width))
    right = rng.integers(0, 1024, (height, width))
    beats = dpd.row_beats(width, lanes)
    padding = rng.integers(0, 1 << 20, (height, beats * lanes))
    upper = rng.integers(0, 1 << (64 - 20 * lanes), height * beats)
    clean = dpd.pack_frame(left, right, lanes)
    noisy = dpd.pack_frame(left, right, lanes, padding=padding, upper=upper)
    assert clean != noisy
    for words in (clean, noisy):
        unpacked = dpd.unpack_frame([data for _, _, data in words], width, height, lanes)
        assert np.array_equal(unpacked[0], left)
        assert np.array_equal(unpacked[1], right)

    config = dpd.encode_config(width, height, 16, 2, -4)
    out_clean = dpd.DpdModel(lanes).run([(1, 0, config)] + clean)
    out_noisy = dpd.DpdModel(lanes).run([(1, 0, config)] + noisy)
    assert out_clean == out_noisy


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_result_packet_layout(lanes):
    rng = np.random.default_rng(21)
    width = dpd.min_width(lanes) + 1
    left, right, beats = frame_beats(rng, lanes, width=width)
    model = dpd.DpdModel(lanes)
    out = model.run([(1, 0, dpd.encode_config(width, 24, 16, 2, -4))] + beats)
    per_row = dpd.row_beats(width, lanes)
    results = out[: 24 * per_row]
    assert len(out) == 24 * per_row + 1536
    assert [tlast for _, tlast, _ in results] == [0] * (len(results) - 1) + [1]
    assert all(tuser == 0 and data >> (20 * lanes) == 0 for tuser, _, data in results)

    frame = model.last_frame
    pad = width % lanes
    for c in (0, 2, 11, 21, 23):
        last = results[(c + 1) * per_row - 1][2]
        if pad:
            assert last >> (20 * pad) == 0
        for x in (0, 5, width - 1):
            word = results[c * per_row + x // lanes][2] >> (20 * (x % lanes)) & 0xFFFFF
            assert word & 0xFFF == frame.disparity[c, x] & 0xFFF
            assert word >> 12 == frame.confidence[c, x]
    assert np.count_nonzero(frame.confidence) > 0


def test_early_tlast_pads_with_zero_pixels():
    rng = np.random.default_rng(22)
    left, right, beats = frame_beats(rng, 2)
    cut = 2 * len(beats) // 3
    sent = beats[:cut]
    sent[-1] = (0, 1, sent[-1][2])
    model = dpd.DpdModel(2)
    out = model.run([(1, 0, dpd.encode_config(640, 24, 16, 1, -4))] + sent)
    assert len(out) == len(beats) + 1536

    rows = cut // 320
    padded_left = left.copy()
    padded_right = right.copy()
    padded_left[rows:] = 0
    padded_right[rows:] = 0
    expected = dpd.process_frame(padded_left, padded_right, dpd.Config(640, 24, 16, 1, -4), 2)
    assert out == expected.beats
    assert np.all(model.last_frame.confidence[rows + 2 :] == 0)

    # the next pixel beat opens a new frame
    more = model.run(beats)
    assert len(more) == len(beats) + 1536


def test_missing_tlast_drops_up_to_next_tlast():
    rng = np.random.default_rng(23)
    left, right, beats = frame_beats(rng, 2)
    model = dpd.DpdModel(2)
    unterminated = beats[:-1] + [(0, 0, beats[-1][2])]
    extra = [(0, 0, 123), (1, 1, dpd.encode_config(640, 24, 0, 0, 2)), (0, 0, 5), (0, 1, 7)]
    out = model.run([(1, 0, dpd.encode_config(640, 24, 16, 2, -4))] + unterminated + extra)
    assert len(out) == len(beats) + 1536
    assert model.dropping is False

    second = model.run(beats)
    assert len(second) == len(beats) + 1536
    assert model.last_frame.config == dpd.Config(640, 24, 0, 0, 2)
    assert np.array_equal(model.last_frame.left, left)


def test_mid_frame_config_applies_to_next_frame():
    rng = np.random.default_rng(24)
    _, _, beats = frame_beats(rng, 2)
    first = dpd.encode_config(640, 24, 16, 2, -4)
    second = dpd.encode_config(700, 24, 5, 1, 3)
    model = dpd.DpdModel(2)
    model.run([(1, 0, first)] + beats[:100] + [(1, 1, second)])
    model.run(beats[100:])
    assert model.last_frame.config == dpd.Config(640, 24, 16, 2, -4)

    rng = np.random.default_rng(25)
    left = rng.integers(0, 1024, (24, 700))
    model.run(dpd.pack_frame(left, left, 2))
    assert model.last_frame.config == dpd.Config(700, 24, 5, 1, 3)


def test_reset_drops_frame_and_config():
    rng = np.random.default_rng(26)
    _, _, beats = frame_beats(rng, 2)
    model = dpd.DpdModel(2)
    assert model.run([(1, 0, dpd.encode_config(640, 24, 1, 1, 1))] + beats[:3000]) == []
    model.reset()
    left = rng.integers(0, 1024, (32, 640))
    out = model.run(dpd.pack_frame(left, left, 2))
    assert len(out) == 32 * 320 + 1536
    assert model.last_frame.config == dpd.Config(640, 32, 16, 2, -4)
    assert np.array_equal(model.last_frame.left, left)


def test_full_width_frame_is_fast():
    import time

    rng = np.random.default_rng(27)
    left = rng.integers(0, 1024, (24, 2048))
    beats = dpd.pack_frame(left, shifted(left, 1.5), 2)
    start = time.perf_counter()
    out = dpd.DpdModel(2).run([(1, 0, dpd.encode_config(2048, 24, 16, 2, -4))] + beats)
    assert time.perf_counter() - start < 5
    assert len(out) == 24 * 1024 + 1536
