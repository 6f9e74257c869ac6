#!/usr/bin/env python3
"""Share of SLVT cells in one level's layout (DEF)."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, kind_of, read_def, read_lef

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=35.0, help="largest share of SLVT cells, percent")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        kinds = {name: kind_of(component["master"], library) for name, component in design["components"].items()}
    except (OSError, LayoutError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    # Cells are the standard cells that carry logic: fill, decap and tap cells and the hard blocks are left out.
    counts = Counter()
    areas = Counter()
    unknown = []
    for name, component in design["components"].items():
        if kinds[name] != "cell":
            continue
        match = FLAVOUR.search(component["master"])
        if not match:
            unknown.append(f"{name} ({component['master']})")
            continue
        width, height = library[component["master"]]["size"]
        counts[match.group(1)] += 1
        areas[match.group(1)] += width * height

    total = sum(counts.values())
    print(f"SLVT share: {args.def_file}: cells other than fill, decap, tap and hard blocks, by master suffix")
    print(f"{'Vt':>5} {'cells':>8} {'share':>7} {'area um2':>10} {'share':>7}")
    for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        count = counts[flavour]
        area = areas[flavour]
        print(f"{label:>5} {count:8} {100 * count / max(total, 1):6.1f}% {area:10.1f} "
              f"{100 * area / max(sum(areas.values()), 1e-9):6.1f}%")
    if unknown:
        for entry in unknown[:20]:
            print(f"  no threshold flavour in the master of {entry}")
        print(f"FAIL SLVT share: {len(unknown)} cells of unknown flavour")
        return 1
    if total == 0:
        print(f"FAIL SLVT share: no cells in {args.def_file}")
        return 1

    share = 100 * counts["SL"] / total
    if share > args.limit:
        print(f"FAIL SLVT share: {share:.1f}% of {total} cells are SLVT, over {args.limit:g}%")
        return 1
    print(f"PASS SLVT share: {share:.1f}% of {total} cells are SLVT, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
