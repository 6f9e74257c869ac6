#!/usr/bin/env python3
"""Area, utilization, SLVT share and hold-buffer share of a routed layout, from its DEF and the LEFs.

Cell area counts the standard cells that hold logic: fillers, decaps and taps are left out. Hold buffers are the
cells that hold repair names hold<N>. Fails when the SLVT share of the cells or the hold buffers' share of the cell
area is over its limit.
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_sizes(paths):
    """{macro: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        with open(path) as lef:
            macro = None
            kind = ""
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro, kind = (words[1] if words[0] == "MACRO" else "SITE " + words[1]), ""
                elif macro and words[0] == "CLASS" and not kind:
                    kind = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]), kind)
                elif macro and words[0] == "END" and words[1:] == [macro.split()[-1]]:
                    if macro in sizes:
                        sizes[macro] = sizes[macro][:2] + (kind,)
                    macro = None
    return sizes


def read_components(path):
    """Die area (um2), rows, [(name, master)] and units from a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = re.findall(r"^\s*- (\S+) (\S+)", section, re.M)
    rows = re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP", text, re.M)
    return die_area, rows, components, units


def figures(def_path, lef_paths):
    sizes = read_sizes(lef_paths)
    die_area, rows, components, units = read_components(def_path)
    # Core: the box around the rows
    boxes = []
    for site, x, y, count_x, count_y in rows:
        width, height, _ = sizes["SITE " + site]
        x, y = float(x) / units, float(y) / units
        boxes.append((x, y, x + int(count_x) * width, y + int(count_y) * height))
    core = 0.0
    if boxes:
        core = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) * \
               (max(box[3] for box in boxes) - min(box[1] for box in boxes))
    cells = slvt = 0
    cell_area = hold_area = macro_area = tap_area = 0.0
    for name, master in components:
        width, height, kind = sizes[master]
        area = width * height
        if kind == "BLOCK":
            macro_area += area
        elif master.startswith("TAPCELL"):
            tap_area += area
        elif not PHYSICAL.match(master):
            cells += 1
            cell_area += area
            slvt += master.endswith("_SL")
            if re.fullmatch(r"hold\d+", name.replace("\\", "")):
                hold_area += area
    return {
        "die_um2": die_area,
        "core_um2": core,
        "cells": cells,
        "cell_area_um2": cell_area,
        "macro_area_um2": macro_area,
        "utilization_pct": 100.0 * (cell_area + tap_area + macro_area) / core if core else 0.0,
        "slvt_pct": 100.0 * slvt / cells if cells else 0.0,
        "hold_area_um2": hold_area,
        "hold_pct": 100.0 * hold_area / cell_area if cell_area else 0.0,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt", type=float, default=35.0, help="largest share of SLVT cells, percent")
    parser.add_argument("--hold", type=float, default=7.0, help="largest share of hold buffers in cell area, percent")
    args = parser.parse_args()
    try:
        found = figures(args.def_file, args.lef)
    except (OSError, AttributeError, KeyError) as error:
        print(f"FAIL layout figures: {error!r}")
        return 1
    for key, value in found.items():
        print(f"{key} {value:.1f}" if isinstance(value, float) else f"{key} {value}")
    failures = []
    if found["slvt_pct"] > args.slvt:
        failures.append(f"SLVT cells {found['slvt_pct']:.1f}% over {args.slvt:g}%")
    if found["hold_pct"] > args.hold:
        failures.append(f"hold buffers {found['hold_pct']:.1f}% of the cell area, over {args.hold:g}%")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS layout figures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
