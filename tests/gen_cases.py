#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import dpd_model as dpd  # noqa: E402

CASES = ROOT / "tests" / "cases"
SENTINEL = 1 << 67
MARGIN = 24

# cycles of sink stall before the reset in a grid packet
GRID_HOLD = 64


@dataclass
class Segment:
    inputs: list = field(default_factory=list)
    action: str = "all output beats are compared"


@dataclass
class Run:
    name: str
    summary: str
    segments: list


# Images

def blur(image):
    kernel = np.array([1.0, 2.0, 1.0]) / 4.0
    for axis in (0, 1):
        image = np.apply_along_axis(lambda line: np.convolve(line, kernel, mode="same"), axis, image)
    return image


def texture(rng, height, width, flat_columns=0):
    """Source texture, MARGIN columns wider than the frame on either side."""
    columns = width + 2 * MARGIN
    noise = blur(rng.normal(size=(height, columns)))
    noise /= noise.std()
    y, x = np.indices((height, columns))
    phase = rng.uniform(0, 2 * np.pi, 2)
    shading = 260 * np.sin(2 * np.pi * x / (0.9 * columns) + phase[0]) + 120 * np.cos(np.pi * y / height + phase[1])
    image = np.clip(np.round(512 + shading + 150 * noise), 0, 1023)
    if flat_columns:
        image[:, : MARGIN + flat_columns] = 512
    return image


def smooth_noise(rng, height, width, centre, deviation, passes):
    """Blurred noise of the given mean and standard deviation, MARGIN columns wider on either side."""
    noise = rng.normal(size=(height, width + 2 * MARGIN))
    for _ in range(passes):
        noise = blur(noise)
    noise /= noise.std()
    return np.clip(np.round(centre + deviation * noise), 0, 1023)


def stereo(source, disparity):
    """Left image and right image with right(x) = left(x + d), d per pixel."""
    height, columns = source.shape
    width = columns - 2 * MARGIN
    left = source[:, MARGIN : MARGIN + width].astype(np.int64)
    x = np.arange(width)
    right = np.empty_like(left)
    for row in range(height):
        where = MARGIN + x + disparity[row]
        right[row] = np.clip(np.round(np.interp(where, np.arange(columns), source[row])), 0, 1023)
    return left, right


def wave(height, width, centre, amplitude, rng):
    y, x = np.indices((height, width))
    phase = rng.uniform(0, 2 * np.pi)
    return centre + amplitude * np.sin(2 * np.pi * x / width + np.pi * y / height + phase)


# Beats

def config_beat(lanes, width, height, smoothness, iterations, base, ignored=0, tlast=0):
    word = dpd.encode_config(width, height, smoothness, iterations, base, ignored)
    return (1, tlast, word), dpd.decode_config(word, lanes)


def padding_junk(rng, config, lanes):
    span = dpd.row_beats(config.width, lanes) * lanes
    return rng.integers(0, 1 << 20, (config.height, span))


def textured_frame(rng, lanes, config, centre, amplitude, **packing):
    disparity = wave(config.height, config.width, centre, amplitude, rng)
    left, right = stereo(texture(rng, config.height, config.width), disparity)
    return dpd.pack_frame(left, right, lanes, **packing)


def configured_frame(rng, lanes, settings, centre, amplitude, **packing):
    beat, config = config_beat(lanes, *settings)
    return [beat] + textured_frame(rng, lanes, config, centre, amplitude, **packing)


# Runs

def workload(lanes):
    rng = np.random.default_rng(101)
    beats = configured_frame(rng, lanes, (640, 48, 16, 2, -4), -0.5, 3.0)
    return Run("workload", "One textured 640 x 48 frame, disparity -3.5 to +2.5 px.", [Segment(beats)])


def widths(lanes):
    rng = np.random.default_rng(102)
    beats = configured_frame(rng, lanes, (1000, 24, 8, 1, -2), 1.5, 2.5)
    beat, config = config_beat(lanes, 1921, 24, 255, 0, 0)
    beats += [beat] + textured_frame(rng, lanes, config, 3.5, 3.0, padding=padding_junk(rng, config, lanes))
    beats += configured_frame(rng, lanes, (2048, 24, 0, 1, -4), -0.5, 3.0)
    beats += configured_frame(rng, lanes, (769, 24, 16, 1, -4), -0.5, 3.0)
    return Run(
        "widths",
        "Four frames of width 1,000, 1,921, 2,048 and 769, each with its own configuration. "
        "The padding lanes of the 1,921-pixel frame carry random values. A row of 769 pixels ends on a "
        "line-memory word of one beat, so the next row's first word is accessed in the cycle after it, "
        "and with base -4 its last column reaches a scored output.",
        [Segment(beats)],
    )


def backpressure(lanes):
    rng = np.random.default_rng(103)
    beats = configured_frame(rng, lanes, (640, 24, 16, 1, -4), -0.5, 3.0)
    segment = Segment(beats, "the testbench adds source gaps and sink stalls, the expected beats are unchanged")
    return Run("backpressure", "One textured 640 x 24 frame.", [segment])


def reset(lanes):
    rng = np.random.default_rng(104)
    first = configured_frame(rng, lanes, (640, 24, 24, 1, -3), 0.0, 2.5)
    second = configured_frame(rng, lanes, (640, 24, 16, 2, -1), 1.0, 2.5)
    cut = -(-9 * len(second) // 10) - 1
    third = textured_frame(rng, lanes, dpd.reset_config(lanes), -0.5, 3.0)
    fourth = configured_frame(rng, lanes, (640, 24, 16, 1, -4), -0.5, 3.0)
    fifth = configured_frame(rng, lanes, (640, 24, 40, 0, -2), 1.5, 2.5)
    segments = [
        Segment(first),
        Segment(
            second,
            f"reset is applied after {cut + 1:,} accepted input beats (the configuration beat and "
            f"{cut:,} pixel beats, 90% of the frame); the output beats received before it must be a "
            "non-empty prefix of out1.hex",
        ),
        Segment(third, "no configuration beat, so the reset values apply; offered from the first cycle after reset"),
        Segment(
            fourth,
            f"reset is applied after {dpd.GRID_BEATS // 2:,} of the {dpd.GRID_BEATS:,} grid beats, "
            f"with m_axis_tready held low for the {GRID_HOLD} cycles before it; the output beats "
            "received before it must be a prefix of out3.hex",
        ),
        Segment(fifth),
    ]
    summary = (
        "Reset between frames, after 90% of a frame's input, whose sums then lie in every grid row, "
        "and in the middle of a grid packet while the sink stalls."
    )
    return Run("reset", summary, segments)


def malformed(lanes):
    rng = np.random.default_rng(105)
    settings = (640, 24, 16, 1, -4)
    beat, config = config_beat(lanes, *settings)
    frame_a = textured_frame(rng, lanes, config, -0.5, 3.0)
    early = 2 * len(frame_a) // 3
    frame_a = frame_a[: early - 1] + [(0, 1, frame_a[early - 1][2])]

    frame_b = textured_frame(rng, lanes, config, -0.5, 3.0)
    ignored = int(rng.integers(1, 1 << 63)) & dpd.CONFIG_IGNORED
    mid_config, config_c = config_beat(lanes, 100, 3, 40, 3, -12, ignored=ignored, tlast=1)
    middle = len(frame_b) // 2
    frame_b = frame_b[:middle] + [mid_config] + frame_b[middle:-1] + [(0, 0, frame_b[-1][2])]
    extra = [(0, int(n == 4), int(rng.integers(0, 1 << 63))) for n in range(5)]

    upper = rng.integers(0, 1 << (64 - 20 * lanes), config_c.height * dpd.row_beats(config_c.width, lanes))
    frame_c = textured_frame(rng, lanes, config_c, -5.0, 2.5, upper=upper)

    beats = [beat] + frame_a + frame_b + extra + frame_c
    total = config.height * dpd.row_beats(config.width, lanes)
    summary = (
        f"Frame A ends with an early tlast after {early:,} of {total:,} beats. "
        f"Frame B holds a configuration beat after {middle:,} pixel beats (with tlast = 1, which is ignored) "
        "and has no tlast, so the 5 pixel beats behind it are dropped up to the one with tlast. "
        "Frame C uses the clamped mid-frame configuration (width 100, height 3, base -12, nonzero ignored bits) "
        "and carries random values above the lanes."
    )
    return Run("malformed", summary, [Segment(beats)])


def shifts(lanes):
    rng = np.random.default_rng(106)
    beat, config = config_beat(lanes, 640, 24, 16, 2, -4)
    x = np.arange(config.width)
    disparity = np.broadcast_to(-4 + 0.5 * ((15 * x) // config.width), (config.height, config.width))
    left, right = stereo(texture(rng, config.height, config.width), disparity)
    beats = [beat] + dpd.pack_frame(left, right, lanes)

    # Against its negative the tiles near the match score at or just above
    # the low clamp, and the best moves to the far tiles.
    disparity = wave(config.height, config.width, -2.0, 1.0, rng)
    left, right = stereo(smooth_noise(rng, config.height, config.width, 512, 200, 16), disparity)
    beats += [beat] + dpd.pack_frame(left, 1023 - right, lanes)

    # Low contrast, so window variances stay below 2^16 and take small normalization shifts
    disparity = wave(config.height, config.width, -3.0, 2.0, rng)
    left, right = stereo(smooth_noise(rng, config.height, config.width, 400, 4, 1), disparity)
    beats += [beat] + dpd.pack_frame(left, right, lanes)
    summary = (
        "Uniform disparity in 15 vertical bands, -4 to +3 px in steps of 0.5 px. Then a smooth texture "
        "against its negative (right = 1023 - shifted left), whose scores near the match lie at or just "
        "above the low clamp, and a low-contrast texture whose pixels vary by a few codes (standard deviation 4)."
    )
    return Run("shifts", summary, [Segment(beats)])


def bases(lanes):
    rng = np.random.default_rng(107)
    beats = configured_frame(rng, lanes, (640, 24, 16, 2, -8), -5.0, 3.0)
    beats += configured_frame(rng, lanes, (640, 24, 16, 2, 8), 11.0, 3.0)
    beat, config = config_beat(lanes, 641, 24, 16, 2, 0)
    beats += [beat] + textured_frame(rng, lanes, config, 6.0, 0.6, padding=padding_junk(rng, config, lanes))
    summary = (
        "Base -8 with disparity -8 to -2 px, base +8 with +8 to +14 px, and base 0 with about +6 px "
        "at width 641 (random padding lanes)."
    )
    return Run("bases", summary, [Segment(beats)])


def grid(lanes):
    rng = np.random.default_rng(108)
    beat, config = config_beat(lanes, 640, 24, 16, 2, -4)
    flat = np.full((config.height, config.width), 512)
    beats = [beat] + dpd.pack_frame(flat, flat, lanes)

    disparity = wave(config.height, config.width, -0.5, 3.0, rng)
    left, right = stereo(texture(rng, config.height, config.width), disparity)
    for settings in ((640, 24, 0, 3, -4), (640, 24, 255, 2, -4)):
        beat, _ = config_beat(lanes, *settings)
        beats += [beat] + dpd.pack_frame(left, right, lanes)

    beat, config = config_beat(lanes, 640, 24, 16, 0, -4)
    disparity = wave(config.height, config.width, -0.5, 3.0, rng)
    source = texture(rng, config.height, config.width, flat_columns=config.width // 3)
    left, right = stereo(source, disparity)
    beats += [beat] + dpd.pack_frame(left, right, lanes)
    summary = (
        "Four 640 x 24 frames: flat (N = 2, lambda 16), textured with lambda 0 and N = 3, "
        "the same with lambda 255 and N = 2, and one with N = 0 whose left third is flat."
    )
    return Run("grid", summary, [Segment(beats)])


# Output

def hex_line(beat):
    tuser, tlast, tdata = beat
    return f"{tuser << 65 | tlast << 64 | tdata:017x}\n"


def write_beats(path, beats):
    with path.open("w") as out:
        out.writelines(hex_line(beat) for beat in beats)
        out.write(f"{SENTINEL:017x}\n")


def frame_count(beats):
    return sum(1 for tuser, tlast, _ in beats if tuser and tlast)


README_HEAD = """\
.. Generated by tests/gen_cases.py from the reference model model/dpd_model.py; do not edit.

Testbench cases
===============

Each folder is one testbench run (``+test=NAME``) and holds one pair of files
per segment K: ``inK.hex`` with the input beats the source offers and
``outK.hex`` with the output beats expected on ``m_axis``, both in order. The
testbench applies reset (``rst_n`` low for 20 cycles) before every segment.
The cases are written for ``LANES`` = {lanes}.

Every line holds 17 hex digits (68 bits). Bit 65 is ``tuser``, bit 64 is
``tlast`` and bits 63:0 are ``tdata``. The file ends with the sentinel line
``{sentinel:017x}`` (bit 67 set), which is not a beat.

Every input beat is offered in file order and is eventually accepted, including
the pixel beats that the design drops after a missing ``tlast``. Unless the
table says otherwise, the output must match ``outK.hex`` exactly, beat for beat.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - segment
     - input beats
     - output beats
     - frames
     - testbench handling
"""


def write_run(run, lanes):
    folder = CASES / run.name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    rows = []
    for number, segment in enumerate(run.segments):
        outputs = dpd.DpdModel(lanes).run(segment.inputs)
        write_beats(folder / f"in{number}.hex", segment.inputs)
        write_beats(folder / f"out{number}.hex", outputs)
        rows.append((number, len(segment.inputs), len(outputs), frame_count(outputs), segment.action))
    return rows


def main():
    lanes = dpd.package_lanes()
    runs = [workload, widths, backpressure, reset, malformed, shifts, bases, grid]
    table = []
    notes = []
    totals = [0, 0]
    for build in runs:
        run = build(lanes)
        for number, inputs, outputs, frames, action in write_run(run, lanes):
            table.append(
                f"   * - {run.name}\n     - {number}\n     - {inputs:,}\n     - {outputs:,}\n"
                f"     - {frames}\n     - {action}\n"
            )
            totals[0] += inputs
            totals[1] += outputs
            print(f"{run.name:13s} segment {number}: {inputs:7d} in, {outputs:7d} out, {frames} frames")
        notes.append(f"``{run.name}``\n   {run.summary}\n")

    text = README_HEAD.format(lanes=lanes, sentinel=SENTINEL)
    text += "".join(table)
    text += f"\nAll runs together hold {totals[0]:,} input beats and {totals[1]:,} output beats.\n"
    text += "\nContents\n--------\n\n" + "\n".join(notes)
    (CASES / "README.rst").write_text(text)


if __name__ == "__main__":
    main()
