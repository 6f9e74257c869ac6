#!/usr/bin/env python3
"""Area of the hold buffers against the cell area of one level's layout (DEF)."""

import argparse
import re
import sys
from collections import Counter

from layout_reader import LayoutError, kind_of, read_def, read_lef

# The hold repair names each buffer it inserts hold<N>; its other repairs use rebuffer<N>, load_slew<N>, remap<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a layout after hold repair")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=7.0, help="largest share of cell area, percent")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        kinds = {name: kind_of(component["master"], library) for name, component in design["components"].items()}
    except (OSError, LayoutError) as error:
        print(f"FAIL hold buffers: {error}")
        return 1

    cell_area = 0.0
    hold_area = 0.0
    masters = Counter()
    strange = []
    for name, component in design["components"].items():
        if kinds[name] != "cell":
            continue
        width, height = library[component["master"]]["size"]
        cell_area += width * height
        if HOLD_NAME.match(name):
            hold_area += width * height
            masters[component["master"]] += 1
            if not BUFFER_MASTER.match(component["master"]):
                strange.append(f"{name} ({component['master']})")

    print(f"hold buffers: {args.def_file}: instances named hold<N>, as the hold repair names them, against the "
          "area of every cell other than fill, decap, tap and hard blocks")
    for master, count in masters.most_common():
        width, height = library[master]["size"]
        print(f"  {count:6} {master:24} {count * width * height:9.1f} um2")
    if cell_area == 0:
        print(f"FAIL hold buffers: no cells in {args.def_file}")
        return 1
    if strange:
        print(f"FAIL hold buffers: instances named as hold buffers that are no buffer: {', '.join(strange[:10])}")
        return 1

    share = 100 * hold_area / cell_area
    summary = (f"{sum(masters.values())} hold buffers, {hold_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 "
               "of cells")
    if share >= args.limit:
        print(f"FAIL hold buffers: {summary}, not under {args.limit:g}%")
        return 1
    print(f"PASS hold buffers: {summary}, under {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
