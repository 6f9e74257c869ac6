#!/usr/bin/env python3
"""Pass-through pins of the top (DEF): the pin-order rule for chip integration, and the table that hands it over."""

import argparse
import csv
import itertools
import os
import re
import sys

from cell_models import ModelError, expression, read_cells
from layout_reader import (CONNECTION, ROUTING_START, LayoutError, pin_point, read_def, read_lef, statements,
                           transform, unescape)

TILE_NAME = re.compile(r"^u_tile_(\d+)$")
SCAN_PORT = re.compile(r"^scan_(in|out)(\[\d+\])?$")

# Register stages on each stretch, as the RTL has them: one flop at each edge of the top, one in every tile, none
# between neighbouring tiles.
WEST_STAGES = 1
BETWEEN_STAGES = 0
EAST_STAGES = 1
TILE_STAGES = 1


def bit_names(width):
    """Bits from the south: valid first, then data[0] upwards, as the tile's floorplan stacks them."""
    return ["valid"] + [f"data[{index}]" for index in range(width)]


def port_name(side, bit):
    """pt_in_valid, west_pt_data[3] and so on."""
    field, _, index = bit.partition("[")
    name = f"{side}_{field}"
    return f"{name}[{index}" if index else name


def read_connections(path):
    """Every net's connections [(instance, pin)], with 'PIN' as the instance of a port."""
    with open(path) as file:
        lines = file.read().splitlines()
    nets = {}
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            for statement in statements(lines, index):
                body = statement[1:].rstrip(";").strip()
                name, _, rest = body.partition(" ")
                start = ROUTING_START.search(rest)
                head = rest[:start.start()] if start else rest
                nets[unescape(name)] = [(unescape(instance), unescape(pin))
                                        for instance, pin in CONNECTION.findall(head)]
            return nets
    raise LayoutError(f"{path}: no NETS section")


# Boolean functions from Liberty
def variables(text):
    return set(re.findall(r"[A-Za-z_]\w*", text))


def evaluate(text, values):
    """Value (0 or 1) of a Liberty function for the given variable values."""
    python = expression(text).replace("1'b0", "0").replace("1'b1", "1")
    return eval(python, {"__builtins__": {}}, dict(values)) & 1


def depends(text, name, fixed):
    """Whether the function changes with name for some values of its other free variables."""
    free = sorted(variables(text) - set(fixed) - {name})
    for values in itertools.product((0, 1), repeat=len(free)):
        setting = dict(zip(free, values), **fixed)
        if evaluate(text, dict(setting, **{name: 0})) != evaluate(text, dict(setting, **{name: 1})):
            return True
    return False


class Cells:
    """How a signal crosses a standard cell from one input pin, from the cell's Liberty."""

    def __init__(self, liberty, masters, scan_enable):
        self.scan_enable = scan_enable
        self.cells = read_cells(liberty, set(masters)) if liberty else {}
        self.cache = {}

    def direction(self, master, pin):
        if master not in self.cells:
            return None
        return self.cells[master]["pins"].get(pin, {}).get("direction")

    def crossing(self, master, pin):
        """('pass', {output: inverts}, stages), ('scan',) for a flop's scan input, ('load',) for a cell without
        outputs, or ('end', reason) where the signal stops or mixes with others."""
        key = (master, pin)
        if key not in self.cache:
            self.cache[key] = self._crossing(master, pin)
        return self.cache[key]

    def _crossing(self, master, pin):
        if master not in self.cells:
            return ("end", f"no Liberty for {master}")
        cell = self.cells[master]
        outputs = {name: data.get("function") for name, data in cell["pins"].items()
                   if data.get("direction") == "output"}
        if not outputs:
            return ("load",)
        if cell["latch"] is not None:
            return ("end", f"{master} is a latch")
        if cell["ff"] is None:
            result = {}
            for output, function in outputs.items():
                if function is None or pin not in variables(function) or not depends(function, pin, {}):
                    continue
                others = {other: 0 for other in variables(function) - {pin}}
                if any(depends(function, other, {}) for other in others):
                    return ("end", f"{master}/{output} mixes {pin} with other inputs")
                low, high = evaluate(function, dict(others, **{pin: 0})), evaluate(function, dict(others, **{pin: 1}))
                if low == high:
                    return ("end", f"{master}/{output} is constant")
                result[output] = bool(low)
            return ("pass", result, 0) if result else ("end", f"{master}/{pin} reaches no output")

        # A flop in its functional mode, with the scan enable low
        group = cell["ff"]
        if group.get("clear") or group.get("preset"):
            return ("end", f"{master} has a clear or preset")
        next_state = group.get("next_state", "")
        fixed = {name: 0 for name in self.scan_enable if name in variables(next_state)}
        if pin not in variables(next_state):
            return ("end", f"{master}/{pin} is not a data input")
        if not depends(next_state, pin, fixed):
            return ("scan",)
        others = variables(next_state) - set(fixed) - {pin}
        if any(depends(next_state, other, fixed) for other in others):
            return ("end", f"{master}/{pin} mixes with other inputs in the next state")
        fixed.update({other: 0 for other in others})
        state, inverse = (group["names"] + [None])[:2]
        result = {}
        for output, function in outputs.items():
            if function is None:
                return ("end", f"{master}/{output} has no function")
            values = []
            for level in (0, 1):
                stored = evaluate(next_state, dict(fixed, **{pin: level}))
                known = {state: stored}
                if inverse:
                    known[inverse] = 1 - stored
                if not variables(function) <= set(known):
                    return ("end", f"{master}/{output} does not follow the stored state alone")
                values.append(evaluate(function, known))
            if values[0] == values[1]:
                return ("end", f"{master}/{output} is constant")
            result[output] = bool(values[0])
        return ("pass", result, 1)


class Netlist:
    """Connectivity of one DEF, with the direction of every connection."""

    def __init__(self, design, nets, library, cells):
        self.design = design
        self.nets = nets
        self.library = library
        self.cells = cells
        self.net_of = {}
        for name, connections in nets.items():
            for connection in connections:
                self.net_of[connection] = name

    def master(self, instance):
        if instance not in self.design["components"]:
            raise LayoutError(f"{self.design['path']}: net pin on {instance}, which is no component")
        return self.design["components"][instance]["master"]

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.design["pins"].get(pin, {}).get("direction") == "INPUT"
        master = self.master(instance)
        if master in self.library:
            return self.library[master]["pins"].get(pin, {}).get("direction") == "OUTPUT"
        return self.cells.direction(master, pin) == "output"

    def trace(self, start):
        """Every end point that the signal driven at start reaches: [(instance, pin, inverted, stages, reason)].

        The walk crosses buffers, inverters and flops through their data input. It stops at ports, hard-block
        pins and any cell that mixes the signal with another, and leaves scan inputs aside."""
        if start not in self.net_of:
            return [(start[0], start[1], False, 0, "is on no net")]
        ends = []
        queue = [(self.net_of[start], start, False, 0)]
        seen = set()
        while queue:
            net, driver, inverted, stages = queue.pop()
            if net in seen:
                ends.append((driver[0], driver[1], inverted, stages, f"reaches net {net} again"))
                continue
            seen.add(net)
            for instance, pin in self.nets[net]:
                if (instance, pin) == driver:
                    continue
                if self.is_driver(instance, pin):
                    ends.append((instance, pin, inverted, stages, f"drives net {net} too"))
                    continue
                if instance == "PIN" or self.master(instance) in self.library:
                    # A chain's last flop may drive the scan port of the level or of a tile directly.
                    if not SCAN_PORT.match(pin):
                        ends.append((instance, pin, inverted, stages, ""))
                    continue
                crossing = self.cells.crossing(self.master(instance), pin)
                if crossing[0] in ("scan", "load"):
                    continue
                if crossing[0] == "end":
                    ends.append((instance, pin, inverted, stages, crossing[1]))
                    continue
                _, outputs, extra = crossing
                for output, inverts in outputs.items():
                    if (instance, output) in self.net_of:
                        queue.append((self.net_of[(instance, output)], (instance, output), inverted != inverts,
                                      stages + extra))
        return ends


def name_of(instance, pin):
    return pin if instance == "PIN" else f"{instance}/{pin}"


def expect_path(netlist, start, goal, stages, label, faults):
    """The signal from start must reach goal alone, through the given number of flops and not inverted."""
    try:
        ends = netlist.trace(start)
    except LayoutError as error:
        faults.append(f"{label}: {error}")
        return
    if not ends:
        faults.append(f"{label}: {name_of(*start)} reaches nothing, expected {name_of(*goal)}")
    wrong = [end for end in ends if (end[0], end[1]) != goal or end[2] or end[3] != stages or end[4]]
    for instance, pin, inverted, count, reason in wrong or ends[1:]:
        notes = [reason] if reason else []
        if inverted:
            notes.append("inverted")
        if count != stages:
            notes.append(f"{count} register stages, expected {stages}")
        text = f"{label}: {name_of(*start)} reaches {name_of(instance, pin)}"
        text += f" ({', '.join(notes)})" if notes else ""
        text += f", expected {name_of(*goal)}" if (instance, pin) != goal else ""
        faults.append(text)


# Geometry
def port_rect(pin):
    """A top port's shape in DEF units, placed."""
    if pin["at"] is None or pin["rect"] is None:
        raise LayoutError("port without placement or shape")
    x0, y0, x1, y1 = pin["rect"]
    table = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y),
             "FS": lambda x, y: (x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if pin["orient"] not in table:
        raise LayoutError(f"orientation {pin['orient']} is not read")
    corners = [table[pin["orient"]](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [pin["at"][0] + x for x, _ in corners]
    ys = [pin["at"][1] + y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(rect, die):
    edges = []
    if rect[0] <= die[0]:
        edges.append("west")
    if rect[2] >= die[2]:
        edges.append("east")
    if rect[1] <= die[1]:
        edges.append("south")
    if rect[3] >= die[3]:
        edges.append("north")
    return "+".join(edges) or "inside"


def tile_pin(component, macro, pin, units):
    """Layer, centre in DEF units and the side of the tile outline that the pin's first shape touches."""
    if pin not in macro["pins"] or not macro["pins"][pin]["shapes"]:
        raise LayoutError(f"the tile has no shape for pin {pin}")
    layer, rect = macro["pins"][pin]["shapes"][0]
    x, y = pin_point(component, pin, {component["master"]: macro}, units)
    corners = [transform(corner, (0, 0), component["orient"], macro["size"]) for corner in (rect[:2], rect[2:])]
    width = macro["size"][1 if component["orient"] in ("E", "W", "FE", "FW") else 0]
    low = min(corner[0] for corner in corners)
    high = max(corner[0] for corner in corners)
    side = "west" if low <= 1e-6 else "east" if high >= width - 1e-6 else "inside"
    return layer, round(x * units), round(y * units), side


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="the tile's LEF (hard blocks' LEFs may follow)")
    parser.add_argument("--liberty", action="append", default=[], help="standard cells' Liberty, for the paths")
    parser.add_argument("--tile-def", help="the tile's routed DEF, to follow each bit through the tile too")
    parser.add_argument("--tile", default="dpd_tile", help="master name of the tile")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--width", type=int, default=256, help="data bits of the bus, beside the valid")
    parser.add_argument("--scan-enable", action="append", default=None,
                        help="flop pin held low in functional mode (SE unless given)")
    parser.add_argument("--out", help="table of the pins (CSV), written when the rule holds")
    args = parser.parse_args()
    scan_enable = args.scan_enable or ["SE"]
    if args.out and os.path.exists(args.out):
        os.remove(args.out)

    try:
        library = read_lef(args.lef)
        design = read_def(args.def_file)
        nets = read_connections(args.def_file)
        if args.tile not in library:
            raise LayoutError(f"no LEF given holds the tile {args.tile}")
        masters = {component["master"] for component in design["components"].values()}
        tile_design = tile_nets = None
        if args.tile_def:
            tile_design = read_def(args.tile_def)
            tile_nets = read_connections(args.tile_def)
            masters |= {component["master"] for component in tile_design["components"].values()}
        cells = Cells(args.liberty, masters - set(library.macros), scan_enable)
    except (OSError, LayoutError, ModelError) as error:
        print(f"FAIL pass-through pins: {error}")
        return 1

    units = design["units"]
    die = design["die"]
    macro = library[args.tile]
    bits = bit_names(args.width)
    print(f"pass-through pins: {args.def_file}, {len(bits)} bits, {args.tiles} tiles of {args.tile}")

    # Tiles in a row, west to east, by index
    tiles = {}
    for name, component in design["components"].items():
        match = TILE_NAME.match(name)
        if component["master"] == args.tile and match:
            tiles[int(match.group(1))] = name
    faults = []
    order = [tiles.get(index) for index in range(args.tiles)]
    if sorted(tiles) != list(range(args.tiles)):
        print(f"FAIL pass-through pins: tiles {sorted(tiles)} found, expected u_tile_0 to u_tile_{args.tiles - 1}")
        return 1
    unplaced = [name for name in order if design["components"][name]["at"] is None]
    if unplaced:
        print(f"FAIL pass-through pins: {', '.join(unplaced)} not placed")
        return 1
    xs = [design["components"][name]["at"][0] for name in order]
    if xs != sorted(xs) or len(set(xs)) != len(xs):
        faults.append(f"tiles do not stand west to east in index order (x {[x / units for x in xs]} um)")

    # Every point of every bit: ports at both ends, and both sides of every tile
    rows = []
    for bit in bits:
        row = {"bit": bit}
        try:
            for end, side, edge in (("west", "pt_in", "west"), ("east", "pt_out", "east")):
                name = port_name(side, bit)
                if name not in design["pins"]:
                    raise LayoutError(f"no port {name}")
                pin = design["pins"][name]
                rect = port_rect(pin)
                row[end] = {"name": name, "layer": pin["layer"], "edge": edge_of(rect, die),
                            "x": (rect[0] + rect[2]) // 2, "y": (rect[1] + rect[3]) // 2}
                if row[end]["edge"] != edge:
                    faults.append(f"{bit}: {name} is on the {row[end]['edge']} edge, not the {edge} edge")
            for index, instance in enumerate(order):
                component = design["components"][instance]
                for side in ("west", "east"):
                    pin = port_name(f"{side}_pt", bit)
                    layer, x, y, found = tile_pin(component, macro, pin, units)
                    row[(index, side)] = {"name": pin, "layer": layer, "x": x, "y": y}
                    if found != side:
                        faults.append(f"{bit}: {instance}/{pin} is not on the tile's {side} side")
        except LayoutError as error:
            faults.append(f"{bit}: {error}")
            continue
        points = [row["west"], row["east"]] + [row[(index, side)] for index in range(args.tiles)
                                               for side in ("west", "east")]
        layers = sorted({point["layer"] for point in points})
        heights = sorted({point["y"] for point in points})
        if len(layers) != 1:
            faults.append(f"{bit}: on layers {', '.join(layers)}, not on one")
        if len(heights) != 1:
            faults.append(f"{bit}: at {len(heights)} heights, from {heights[0] / units:.3f} to "
                          f"{heights[-1] / units:.3f} um")
        rows.append(row)

    # Order from the south, at each column of pins
    if len(rows) == len(bits):
        columns = [("west", "pt_in ports")] + [((index, side), f"{order[index]} {side} pins")
                                               for index in range(args.tiles) for side in ("west", "east")]
        columns.append(("east", "pt_out ports"))
        for key, label in columns:
            stack = [row["bit"] for row in sorted(rows, key=lambda row: row[key]["y"])]
            heights = [row[key]["y"] for row in rows]
            if stack != bits or len(set(heights)) != len(heights):
                first = next((index for index, (found, wanted) in enumerate(zip(stack, bits)) if found != wanted),
                             None)
                where = f", {stack[first]} stands where {bits[first]} belongs" if first is not None else ""
                faults.append(f"{label}: not in order valid, data[0] to data[{args.width - 1}] from the south{where}")

    # Connectivity: the same bit from port to port, through each tile in turn
    netlist = Netlist(design, nets, library.macros, cells)
    for bit in bits:
        start = ("PIN", port_name("pt_in", bit))
        for index, instance in enumerate(order):
            goal = (instance, port_name("west_pt", bit))
            expect_path(netlist, start, goal, WEST_STAGES if index == 0 else BETWEEN_STAGES, bit, faults)
            start = (instance, port_name("east_pt", bit))
        expect_path(netlist, start, ("PIN", port_name("pt_out", bit)), EAST_STAGES, bit, faults)
    if tile_design is not None:
        inside = Netlist(tile_design, tile_nets, library.macros, cells)
        for bit in bits:
            expect_path(inside, ("PIN", port_name("west_pt", bit)), ("PIN", port_name("east_pt", bit)),
                        TILE_STAGES, f"{bit} in {args.tile}", faults)

    for fault in faults[:20]:
        print(f"  {fault}")
    if len(faults) > 20:
        print(f"  and {len(faults) - 20} more")
    if faults:
        print(f"FAIL pass-through pins: {len(faults)} faults")
        return 1

    stages = WEST_STAGES + BETWEEN_STAGES * (args.tiles - 1) + EAST_STAGES
    inside = f", {TILE_STAGES} in each tile" if tile_design is not None else " (the tiles' insides not read)"
    first, last = rows[0], rows[-1]
    print(f"layer {first['west']['layer']}, from {first['west']['y'] / units:.3f} um ({first['bit']}) to "
          f"{last['west']['y'] / units:.3f} um ({last['bit']}); west ports at x {first['west']['x'] / units:.3f} um, "
          f"east ports at x {first['east']['x'] / units:.3f} um")
    if args.out:
        write_table(args.out, rows, order, units)
        print(f"wrote {args.out}")
    print(f"PASS pass-through pins: {len(bits)} bits enter on the west edge and leave on the east edge at one height "
          f"and layer, valid lowest, then data[0] to data[{args.width - 1}] northward; each passes the same bit of "
          f"u_tile_0 to u_tile_{args.tiles - 1}, with {stages} register stages of the top{inside}, never inverted")
    return 0


def write_table(path, rows, order, units):
    header = ["bit", "west_port", "west_edge", "west_layer", "west_x_um", "west_y_um",
              "east_port", "east_edge", "east_layer", "east_x_um", "east_y_um", "tile_west_pin", "tile_east_pin",
              "tile_layer"]
    for instance in order:
        header += [f"{instance}_west_x_um", f"{instance}_west_y_um", f"{instance}_east_x_um", f"{instance}_east_y_um"]
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        for row in rows:
            line = [row["bit"]]
            for end in ("west", "east"):
                point = row[end]
                line += [point["name"], point["edge"], point["layer"], f"{point['x'] / units:.3f}",
                         f"{point['y'] / units:.3f}"]
            line += [row[(0, "west")]["name"], row[(0, "east")]["name"], row[(0, "west")]["layer"]]
            for index in range(len(order)):
                for side in ("west", "east"):
                    point = row[(index, side)]
                    line += [f"{point['x'] / units:.3f}", f"{point['y'] / units:.3f}"]
            writer.writerow(line)


if __name__ == "__main__":
    sys.exit(main())
