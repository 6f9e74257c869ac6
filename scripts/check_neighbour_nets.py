#!/usr/bin/env python3
"""Wire outside the tile outlines on every net at a tile pin of the top (DEF)."""

import argparse
import re
import sys

from layout_reader import LayoutError, box_of, pin_point, port_point, read_def, read_lef

TILE_NAME = re.compile(r"^u_tile_(\d+)$")
EAST = re.compile(r"^(east_\w+|scan_out)(\[\d+\])?$")
WEST = re.compile(r"^(west_\w+|scan_in)(\[\d+\])?$")


def outside_length(segments, boxes, units):
    """Length (um) of the segments that lies outside every box; boxes do not overlap."""
    total = 0.0
    for _, x0, y0, x1, y1 in segments:
        x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
        length = abs(x1 - x0) + abs(y1 - y0)
        for bx0, by0, bx1, by1 in boxes:
            if y0 == y1 and by0 <= y0 <= by1:
                length -= max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
            elif x0 == x1 and bx0 <= x0 <= bx1:
                length -= max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
        total += length
    return total


def spread(points):
    """Half perimeter of the points' bounding box (um); the Manhattan distance for two."""
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def kind_of_net(connections, tiles):
    on_tiles = [(tiles[instance], pin) for instance, pin in connections if instance in tiles]
    if len(connections) == 2 and len(on_tiles) == 2:
        (first, first_pin), (second, second_pin) = sorted(on_tiles)
        if second == first + 1 and EAST.match(first_pin) and WEST.match(second_pin):
            return "neighbour"
        return "tile to tile"
    return "top to tile"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and tile LEFs")
    parser.add_argument("--tile", default="dpd_tile", help="master name of the tile")
    parser.add_argument("--limit", type=float, default=15.0, help="most wire outside the tiles on one net, um")
    parser.add_argument("--worst", type=int, default=10, help="nets listed")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file, nets=True,
                          net_filter=lambda connections: any(TILE_NAME.match(inst) for inst, _ in connections))
    except (OSError, LayoutError) as error:
        print(f"FAIL neighbour nets: {error}")
        return 1

    units = design["units"]
    components = design["components"]
    tiles = {}
    boxes = []
    for name, component in components.items():
        if component["master"] != args.tile:
            continue
        match = TILE_NAME.match(name)
        if not match or component["at"] is None:
            print(f"FAIL neighbour nets: tile instance {name} is unplaced or misnamed")
            return 1
        tiles[name] = int(match.group(1))
        boxes.append(box_of(component, library, units))
    if not tiles:
        print(f"FAIL neighbour nets: no {args.tile} instance in {args.def_file}")
        return 1

    nets = {name: net for name, net in design["nets"].items()
            if any(instance in tiles for instance, _ in net["connections"])}
    if not nets:
        print(f"FAIL neighbour nets: no net reaches a tile pin in {args.def_file}")
        return 1
    routed = any(net["segments"] for net in nets.values())
    if routed:
        print(f"neighbour nets: routed wires of {args.def_file}, clipped against {len(boxes)} tile outlines")
    else:
        print(f"neighbour nets: {args.def_file} has no routed wires, so the Manhattan distance between the pins "
              "(half perimeter for more than two) stands in for the wire")

    # A tile pin alone on its net needs no wire. Clock nets are listed but judged by the clock tree checks.
    failures = []
    results = []
    clocks = []
    single = 0
    for name, net in nets.items():
        if len(net["connections"]) < 2:
            single += 1
            continue
        kind = kind_of_net(net["connections"], tiles)
        try:
            if routed:
                if not net["segments"]:
                    failures.append(f"net {name} ({kind}) has no wiring in a routed DEF")
                    continue
                length = outside_length(net["segments"], boxes, units)
            else:
                points = []
                for instance, pin in net["connections"]:
                    if instance == "PIN":
                        points.append(port_point(design["pins"][pin], units))
                    else:
                        points.append(pin_point(components[instance], pin, library, units))
                length = spread(points)
        except (KeyError, LayoutError) as error:
            failures.append(f"net {name}: {error}")
            continue
        if net["use"] == "CLOCK" or any(instance in tiles and pin == "clk" for instance, pin in net["connections"]):
            clocks.append((length, name))
        else:
            results.append((length, name, kind, net))

    # By kind and by the tile port the net reaches
    groups = {}
    for length, name, kind, net in results:
        ports = sorted({re.sub(r"\[\d+\]$", "", pin) for instance, pin in net["connections"]
                        if instance in tiles and (kind != "neighbour" or EAST.match(pin))})
        for key in [kind] + [f"  {kind}, {port}" for port in ports]:
            groups.setdefault(key, []).append(length)
    print(f"{'nets':>6} {'over':>5} {'longest um':>10}  kind, tile port")
    for key in sorted(groups, key=lambda key: (key.strip().split(",")[0], key.startswith(" "), key)):
        lengths = groups[key]
        over = sum(length > args.limit for length in lengths)
        print(f"{len(lengths):6} {over:5} {max(lengths):10.2f}  {key.strip()}")
    print(f"tile pins alone on their net: {single}")
    if clocks:
        longest, name = max(clocks)
        print(f"clock nets, not judged here: {len(clocks)}, longest {name} with {longest:.2f} um")
    print(f"worst nets (limit {args.limit:g} um):")
    for length, name, kind, net in sorted(results, key=lambda entry: -entry[0])[:args.worst]:
        pins = " ".join(f"{instance}/{pin}" for instance, pin in net["connections"][:4])
        more = f" and {len(net['connections']) - 4} more" if len(net["connections"]) > 4 else ""
        print(f"  {length:8.2f} um  {kind:12}  {name}: {pins}{more}")

    # The limit holds for nets between neighbouring tiles. Nets between the top and a tile are listed above for
    # the record: the top's own flops and ports sit where its floorplan puts them, often far from a tile edge.
    judged = [entry for entry in results if entry[2] == "neighbour"]
    over = sum(length > args.limit for length, *_ in judged)
    if "neighbour" not in groups:
        failures.append("no neighbour net between tiles was found")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")

    basis = "routed wires" if routed else "pin distances"
    if over or failures:
        print(f"FAIL neighbour nets: {over} of {len(judged)} nets between neighbouring tiles over {args.limit:g} um "
              f"outside the tiles, {len(failures)} unreadable or unrouted ({basis})")
        return 1
    print(f"PASS neighbour nets: {len(judged)} nets between neighbouring tiles, each at most {args.limit:g} um "
          f"outside the tiles; {len(results) - len(judged)} nets between the top and a tile not judged ({basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
