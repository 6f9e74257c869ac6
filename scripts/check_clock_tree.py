#!/usr/bin/env python3
"""Clock skew and insertion delay across the hierarchy, from the arrival tables of the routed tile and top.

A tile register's arrival is the top's arrival at that tile's clock pin plus the register's arrival inside the
tile, counted from the tile's own clock pin. The top's own tree (its registers and memories, without the tiles) is
reported beside it. Fails when the skew or the insertion delay across the hierarchy at any corner is over its limit,
or when a table lacks a corner, a tile or a memory.
"""
import argparse
import csv
import statistics
import sys


def read_table(path):
    """{corner: [(pin, kind, arrival)]}"""
    table = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            table.setdefault(row["corner"], []).append((row["pin"], row["kind"], float(row["arrival_ps"])))
    return table


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def corner_figures(tile_rows, top_rows):
    tile = [arrival for _, kind, arrival in tile_rows if kind == "register"]
    top = [arrival for _, kind, arrival in top_rows if kind == "register"]
    blocks = {pin: arrival for pin, kind, arrival in top_rows if kind == "block"}
    memories = [arrival for _, kind, arrival in top_rows if kind == "memory"]
    if not tile or not top or not blocks:
        raise ValueError("a table has no registers or the top no tile clock pins")
    low, _, high = spread(tile)
    everywhere = top + [pin + inside for pin in blocks.values() for inside in tile]
    return {
        "tile": spread(tile),
        "top": spread(top),
        "blocks": spread(list(blocks.values())),
        "memories": spread(memories) if memories else None,
        "all": spread(everywhere),
        "own": spread(top + memories),
        "tiles": len(blocks),
        "memory_pins": len(memories),
        "tile_skew": high - low,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="arrival table of the routed tile")
    parser.add_argument("--top", required=True, help="arrival table of the routed top")
    parser.add_argument("--tiles", type=int, default=8, help="tile instances that the top must clock")
    parser.add_argument("--memories", type=int, default=14, help="memory clock pins that the top must have")
    parser.add_argument("--corners", default="ss,ff,tt", help="corners that both tables must hold, in order")
    parser.add_argument("--skew", type=float, default=120.0, help="largest skew across the hierarchy, ps")
    parser.add_argument("--insertion", type=float, default=650.0, help="largest insertion delay, ps")
    args = parser.parse_args()

    try:
        tile, top = read_table(args.tile), read_table(args.top)
        corners = [corner for corner in args.corners.split(",") if corner]
        missing = [corner for corner in corners if corner not in tile or corner not in top]
        if missing or not corners:
            raise ValueError(f"corner {', '.join(missing)} missing: tile has {sorted(tile)}, top {sorted(top)}")
        figures = {corner: corner_figures(tile[corner], top[corner]) for corner in corners}
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL clock tree: {error}")
        return 1

    failures = []
    print(f"{'corner':6} {'group':10} {'min':>8} {'mean':>8} {'max':>8}   (ps from the top's clock port; "
          f"tile registers from the tile's pin)")
    for corner, found in figures.items():
        for group in ("top", "blocks", "memories", "tile", "all"):
            if found[group]:
                low, mean, high = found[group]
                print(f"{corner:6} {group:10} {low:8.1f} {mean:8.1f} {high:8.1f}")
        low, _, high = found["all"]
        skew = high - low
        print(f"{corner:6} skew across the hierarchy {skew:.1f} ps (limit {args.skew:g}), insertion {high:.1f} ps "
              f"(limit {args.insertion:g}), inside the tile {found['tile_skew']:.1f} ps")
        own_low, _, own_high = found["own"]
        print(f"{corner:6} top's own tree (registers and memories) skew {own_high - own_low:.1f} ps, insertion "
              f"{own_high:.1f} ps")
        if found["tiles"] != args.tiles:
            failures.append(f"{corner}: {found['tiles']} tile clock pins, not {args.tiles}")
        if found["memory_pins"] != args.memories:
            failures.append(f"{corner}: {found['memory_pins']} memory clock pins, not {args.memories}")
        if skew > args.skew:
            failures.append(f"{corner}: skew {skew:.1f} ps over {args.skew:g}")
        if high > args.insertion:
            failures.append(f"{corner}: insertion {high:.1f} ps over {args.insertion:g}")

    print(f"\n{'corner':6} {'hierarchy skew':>15} {'insertion':>10} {'own tree skew':>14} {'insertion':>10}")
    for corner, found in figures.items():
        low, _, high = found["all"]
        own_low, _, own_high = found["own"]
        print(f"{corner:6} {high - low:15.1f} {high:10.1f} {own_high - own_low:14.1f} {own_high:10.1f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("PASS clock tree")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
