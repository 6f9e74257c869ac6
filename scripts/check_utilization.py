#!/usr/bin/env python3
"""Utilization of one level's layout (DEF) and the width of plain channels between its hard blocks."""

import argparse
import sys

from layout_reader import LayoutError, box_of, core_box, kind_of, read_def, read_lef


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def intersects(box, other):
    return overlap(box[0], box[2], other[0], other[2]) > 0 and overlap(box[1], box[3], other[1], other[3]) > 0


def channels(blocks):
    """Gaps between facing hard blocks with no other block between them: (width, box, name, name)."""
    found = []
    for first, first_box in blocks.items():
        for second, second_box in blocks.items():
            if first == second:
                continue
            # second east of first, then second north of first
            for axis in (0, 1):
                along = 1 - axis
                gap = second_box[axis] - first_box[axis + 2]
                span = overlap(first_box[along], first_box[along + 2], second_box[along], second_box[along + 2])
                if gap <= 0 or span <= 0:
                    continue
                low = max(first_box[along], second_box[along])
                high = min(first_box[along + 2], second_box[along + 2])
                if axis == 0:
                    box = (first_box[2], low, second_box[0], high)
                else:
                    box = (low, first_box[3], high, second_box[1])
                if any(intersects(box, other) for name, other in blocks.items() if name not in (first, second)):
                    continue
                found.append((gap, box, first, second))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", type=float, default=62.0, help="utilization the floorplan started from, percent")
    parser.add_argument("--channel", type=float, default=10.0, help="widest plain channel between hard blocks, um")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        core = core_box(design, library)
        kinds = {name: kind_of(component["master"], library) for name, component in design["components"].items()}
    except (OSError, LayoutError) as error:
        print(f"FAIL utilization: {error}")
        return 1

    units = design["units"]
    areas = {"cell": 0.0, "tap": 0.0, "block": 0.0, "fill": 0.0}
    blocks = {}
    cells = []
    for name, component in design["components"].items():
        if component["at"] is None:
            print(f"FAIL utilization: {name} is not placed")
            return 1
        kind = kinds[name]
        box = box_of(component, library, units)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if kind == "block":
            area = max(0.0, overlap(box[0], box[2], core[0], core[2])) * \
                max(0.0, overlap(box[1], box[3], core[1], core[3]))
            blocks[name] = box
        elif kind == "cell":
            cells.append(box)
        areas[kind] += area

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = areas["cell"] + areas["tap"] + areas["block"]
    utilization = 100 * used / core_area
    print(f"utilization: {args.def_file}: core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um "
          f"({core_area:.1f} um2, the rows' extent)")
    print(f"  cells {areas['cell']:.1f} um2, taps {areas['tap']:.1f} um2, hard blocks {areas['block']:.1f} um2 "
          f"({len(blocks)})")
    print(f"  utilization {utilization:.1f}% against {args.start:g}% at the start of the floorplan "
          f"({utilization - args.start:+.1f} points), cells alone {100 * areas['cell'] / core_area:.1f}%")

    # Plain channels: gaps between facing hard blocks that hold no cell other than fill, decap or tap
    wide = []
    found = channels(blocks)
    if found:
        print(f"channels between facing hard blocks (limit {args.channel:g} um where they hold no cells):")
    for gap, box, first, second in sorted(found, key=lambda entry: (entry[0], entry[2], entry[3])):
        held = sum(intersects(box, cell) for cell in cells)
        plain = held == 0
        state = "plain" if plain else f"{held} cells"
        print(f"  {gap:7.3f} um  {state:10}  {first} | {second}")
        if plain and gap > args.channel:
            wide.append(f"{first} | {second} ({gap:.3f} um)")

    if wide:
        print(f"FAIL utilization: {utilization:.1f}% for the record; plain channels over {args.channel:g} um: "
              + ", ".join(wide))
        return 1
    print(f"PASS utilization: {utilization:.1f}% for the record; {len(found)} channels between hard blocks, "
          f"every plain one at most {args.channel:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
