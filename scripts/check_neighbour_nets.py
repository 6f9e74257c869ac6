#!/usr/bin/env python3
"""Wire outside the tile outlines on every net at a tile pin of the top (DEF)."""

import argparse
import re
import sys

from layout_reader import LayoutError, box_of, pin_point, port_point, read_def, read_lef

TILE_NAME = re.compile(r"^u_tile_(\d+)$")
EAST = re.compile(r"^(east_\w+|scan_out)(\[\d+\])?$")
WEST = re.compile(r"^(west_\w+|scan_in)(\[\d+\])?$")
# Cells of the top that a connection may pass: buffers, inverters and hold buffers
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKBUF|CKINV)")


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


def partner(east_pin):
    """The west input that an east output feeds on the next tile."""
    if east_pin.startswith("scan_out"):
        return "scan_in" + east_pin[len("scan_out"):]
    return "west_" + east_pin[len("east_"):]


def repeaters(components, library):
    """Top cells that pass one input to one output: {instance: (input pin, output pin)}."""
    found = {}
    for name, component in components.items():
        master = component["master"]
        if not REPEATER.match(master) or master not in library:
            continue
        pins = library[master]["pins"]
        inputs = [pin for pin, shape in pins.items() if shape["direction"] == "INPUT"]
        outputs = [pin for pin, shape in pins.items() if shape["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            found[name] = (inputs[0], outputs[0])
    return found


def follow(first_net, nets, net_of, cells, tiles):
    """The nets of a connection from a tile's output through the top's buffers and inverters, the tile inputs it
    reaches and its other loads."""
    passed = []
    tile_inputs = []
    other_loads = []
    queue = [first_net]
    while queue:
        name = queue.pop()
        if name in passed:
            continue
        passed.append(name)
        for instance, pin in nets[name]["connections"]:
            if instance in tiles:
                if WEST.match(pin):
                    tile_inputs.append((instance, pin))
            elif instance in cells and pin == cells[instance][0]:
                output = net_of.get((instance, cells[instance][1]))
                if output is None:
                    other_loads.append((instance, pin))
                else:
                    queue.append(output)
            elif not (instance in cells and pin == cells[instance][1]):
                other_loads.append((instance, pin))
    return passed, tile_inputs, other_loads


def net_length(name, net, routed, design, library, boxes):
    """Wire outside the tiles on a routed net, or the spread of its pins on a placed one (um)."""
    units = design["units"]
    if routed:
        if not net["segments"]:
            raise LayoutError(f"net {name} has no wiring in a routed DEF")
        return outside_length(net["segments"], boxes, units)
    points = []
    for instance, pin in net["connections"]:
        if instance == "PIN":
            points.append(port_point(design["pins"][pin], units))
        else:
            points.append(pin_point(design["components"][instance], pin, library, units))
    return spread(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, macro and tile LEFs")
    parser.add_argument("--tile", default="dpd_tile", help="master name of the tile")
    parser.add_argument("--limit", type=float, default=15.0, help="most wire outside the tiles on one connection, um")
    parser.add_argument("--worst", type=int, default=10, help="connections and nets listed")
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        placed = read_def(args.def_file)
    except (OSError, LayoutError) as error:
        print(f"FAIL neighbour nets: {error}")
        return 1

    units = placed["units"]
    components = placed["components"]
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
    order = sorted(tiles, key=tiles.get)
    if sorted(tiles.values()) != list(range(len(tiles))) or len(tiles) < 2:
        print(f"FAIL neighbour nets: tiles {', '.join(order)} are not a row numbered from 0")
        return 1
    if args.tile not in library:
        print(f"FAIL neighbour nets: no LEF macro {args.tile}")
        return 1
    east_outputs = sorted(pin for pin, shape in library[args.tile]["pins"].items()
                          if EAST.match(pin) and shape["direction"] == "OUTPUT")
    if not east_outputs:
        print(f"FAIL neighbour nets: macro {args.tile} has no east output")
        return 1

    # Nets at a tile pin or at a buffer or inverter of the top, which a connection may pass
    cells = repeaters(components, library)
    try:
        design = read_def(args.def_file, nets=True, net_filter=lambda connections: any(
            instance in tiles or instance in cells for instance, _ in connections))
    except (OSError, LayoutError) as error:
        print(f"FAIL neighbour nets: {error}")
        return 1
    nets = design["nets"]
    net_of = {connection: name for name, net in nets.items() for connection in net["connections"]}
    routed = any(net["segments"] for name, net in nets.items()
                 if any(instance in tiles for instance, _ in net["connections"]))
    if routed:
        print(f"neighbour nets: routed wires of {args.def_file}, clipped against {len(boxes)} tile outlines")
    else:
        print(f"neighbour nets: {args.def_file} has no routed wires, so the Manhattan distance between the pins "
              "(half perimeter for more than two) stands in for the wire")

    # Every east output of tile k must reach the west input of the same name on tile k + 1, directly or through
    # buffers and inverters of the top; the connection's wire outside the tiles is summed over all its nets.
    failures = []
    missing = []
    connections = []
    lengths = {}
    in_connections = set()
    for west_tile, east_tile in zip(order, order[1:]):
        for pin in east_outputs:
            first = net_of.get((west_tile, pin))
            target = (east_tile, partner(pin))
            label = f"{west_tile}/{pin} -> {east_tile}/{target[1]}"
            if first is None:
                missing.append(f"{label}: the output is on no net")
                continue
            passed, tile_inputs, other_loads = follow(first, nets, net_of, cells, tiles)
            in_connections.update(passed)
            if target not in tile_inputs:
                reached = ", ".join(f"{instance}/{name}" for instance, name in tile_inputs) or "no tile input"
                missing.append(f"{label}: reaches {reached}")
                continue
            try:
                for name in passed:
                    if name not in lengths:
                        lengths[name] = net_length(name, nets[name], routed, design, library, boxes)
            except (KeyError, LayoutError) as error:
                failures.append(f"{label}: {error}")
                continue
            length = sum(lengths[name] for name in passed)
            connections.append((length, label, passed, other_loads))

    # Every net at a tile pin, by kind and port, for the record. Clock nets are judged by the clock tree checks.
    results = []
    clocks = []
    single = 0
    for name, net in nets.items():
        if not any(instance in tiles for instance, _ in net["connections"]):
            continue
        if len(net["connections"]) < 2:
            single += 1
            continue
        try:
            length = lengths[name] if name in lengths else net_length(name, net, routed, design, library, boxes)
        except (KeyError, LayoutError) as error:
            failures.append(f"net {name}: {error}")
            continue
        if net["use"] == "CLOCK" or any(instance in tiles and pin == "clk" for instance, pin in net["connections"]):
            clocks.append((length, name))
        else:
            results.append((length, name, kind_of_net(net["connections"], tiles), net))

    groups = {}
    for length, name, kind, net in results:
        ports = sorted({re.sub(r"\[\d+\]$", "", pin) for instance, pin in net["connections"]
                        if instance in tiles and (kind != "neighbour" or EAST.match(pin))})
        for key in [kind] + [f"  {kind}, {port}" for port in ports]:
            groups.setdefault(key, []).append(length)
    print(f"{'nets':>6} {'over':>5} {'longest um':>10}  kind, tile port")
    for key in sorted(groups, key=lambda key: (key.strip().split(",")[0], key.startswith(" "), key)):
        values = groups[key]
        over = sum(length > args.limit for length in values)
        print(f"{len(values):6} {over:5} {max(values):10.2f}  {key.strip()}")
    print(f"tile pins alone on their net: {single}")
    if clocks:
        longest, name = max(clocks)
        print(f"clock nets, not judged here: {len(clocks)}, longest {name} with {longest:.2f} um")

    expected = (len(order) - 1) * len(east_outputs)
    through = [entry for entry in connections if len(entry[2]) > 1]
    print(f"connections between neighbouring tiles: {len(connections)} of {expected} expected "
          f"({len(order) - 1} gaps x {len(east_outputs)} east outputs), {len(through)} through cells of the top")
    for length, label, passed, other_loads in sorted(through, key=lambda entry: -entry[0]):
        loads = f", other loads {len(other_loads)}" if other_loads else ""
        print(f"  {length:8.2f} um  {label} through {len(passed) - 1} cells, nets {' '.join(passed)}{loads}")
    print(f"worst connections (limit {args.limit:g} um):")
    for length, label, passed, _ in sorted(connections, key=lambda entry: -entry[0])[:args.worst]:
        print(f"  {length:8.2f} um  {label}, nets {' '.join(passed)}")

    over = sum(length > args.limit for length, *_ in connections)
    for failure in (missing + failures)[:20]:
        print(f"  {failure}")
    if len(missing) + len(failures) > 20:
        print(f"  and {len(missing) + len(failures) - 20} more")

    basis = "routed wires" if routed else "pin distances"
    not_judged = sum(1 for length, name, kind, net in results if kind == "top to tile" and name not in in_connections)
    if over or missing or failures:
        print(f"FAIL neighbour nets: {over} of {len(connections)} connections between neighbouring tiles over "
              f"{args.limit:g} um outside the tiles, {len(missing)} of {expected} missing, {len(failures)} unreadable "
              f"or unrouted ({basis})")
        return 1
    print(f"PASS neighbour nets: {len(connections)} connections between neighbouring tiles, {len(through)} through "
          f"cells of the top, each at most {args.limit:g} um outside the tiles; {not_judged} nets between the top and "
          f"a tile not judged ({basis})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
