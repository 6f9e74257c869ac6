#!/usr/bin/env python3
"""Holds a placed tile or top (DEF) to the floorplan and scan rules of the implementation flow."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

CHAINS = 8
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_lef(paths):
    """Macro sizes, classes and pins {name: {size, class, pins: {pin: (direction, [(layer, rect)])}}}."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    macros["_grid"] = float(words[1])
                elif words[0] == "MACRO":
                    macro = {"size": None, "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = {"direction": "", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    pin["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return macros


def def_statements(text, section):
    """The statements ('- ... ;') of one DEF section."""
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x, y, count_x * max(step_x, 1), count_y))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[unescape(words[1])] = {
            "net": unescape(net.group(1)) if net else None,
            "direction": direction.group(1) if direction else "",
            "special": "+ SPECIAL" in statement,
            "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
    design["nets"] = nets

    special_layers = set()
    for statement in def_statements(text, "SPECIALNETS"):
        special_layers.update(re.findall(r"(?:NEW|ROUTED|FIXED|SHIELD) (M\d+)", statement))
    design["special_layers"] = special_layers
    return design


def unescape(name):
    return name.replace("\\", "")


class Check:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)
        return condition


def layer_number(name):
    return int(name[1:])


def pin_side(design, name):
    x, y = design["pins"][name]["at"]
    x0, y0, x1, y1 = design["die"]
    if x <= x0 + 500:
        return "west"
    if x >= x1 - 500:
        return "east"
    if y >= y1 - 500:
        return "north"
    if y <= y0 + 500:
        return "south"
    return "inside"


def connections(design):
    """{(inst, pin): net} and {net: [(inst, pin)]} with ports as ('PIN', name)."""
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    return by_pin


def chain_sinks(design, lefs, net, seen=None):
    """Scan sinks behind a net, through buffers and inverters: SI pins, scan output ports, tile scan inputs."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    sinks = []
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out"):
                sinks.append((inst, pin))
            continue
        master = design["components"][inst]["master"]
        if master.startswith("SDFH") and pin == "SI":
            sinks.append((inst, pin))
        elif master == "dpd_tile" and pin.startswith("scan_in"):
            sinks.append((inst, pin))
        elif PASS_CELL.match(master) and pin == "A":
            output = output_net(design, inst)
            if output:
                sinks.extend(chain_sinks(design, lefs, output, seen))
    return sinks


def output_net(design, inst):
    return design["by_pin"].get((inst, "Y"))


def is_driver(design, lefs, inst, pin):
    if inst == "PIN":
        return design["pins"].get(pin, {}).get("direction") == "INPUT"
    lef = lefs.get(design["components"][inst]["master"])
    return lef is not None and lef["pins"].get(pin, {}).get("direction") == "OUTPUT"


def driver_through_buffers(design, lefs, net):
    """The first driver behind a net that is no buffer or inverter, and the number of inverters on the way."""
    inversions = 0
    for _ in range(64):
        drivers = [term for term in design["nets"].get(net, []) if is_driver(design, lefs, *term)]
        if len(drivers) != 1:
            return None, inversions
        inst, pin = drivers[0]
        if inst == "PIN":
            return drivers[0], inversions
        master = design["components"][inst]["master"]
        if not PASS_CELL.match(master):
            return drivers[0], inversions
        if "INV" in master:
            inversions += 1
        net = design["by_pin"].get((inst, "A"))
        if net is None:
            return None, inversions
    return None, inversions


def edge_flops(design, lefs, prefix):
    """Flops one register stage from the ports that start with prefix, through buffers and inverters."""
    flops = set()
    for name, pin in design["pins"].items():
        if not name.startswith(prefix) or pin["net"] is None:
            continue
        if pin["direction"] == "OUTPUT":
            source, _ = driver_through_buffers(design, lefs, pin["net"])
            if source and source[0] != "PIN":
                flops.add(source[0])
            continue
        nets = [pin["net"]]
        while nets:
            net = nets.pop()
            for inst, term in design["nets"].get(net, []):
                if inst == "PIN":
                    continue
                master = design["components"][inst]["master"]
                if PASS_CELL.match(master) and term == "A":
                    nets.append(design["by_pin"].get((inst, "Y")))
                elif master.startswith("SDFH") and term == "D":
                    flops.add(inst)
    return sorted(flops)


def check_edge_flops(design, lefs, check, prefix, edge, depth):
    """The pass-through flops of these ports stand within depth um of the edge."""
    units = design["units"]
    x0, _, x1, _ = design["die"]
    flops = edge_flops(design, lefs, prefix)
    check.expect(len(flops) == 257, f"{len(flops)} flops next to the {prefix}* ports, not 257")
    far = []
    for name in flops:
        if design["components"][name]["at"] is None:
            continue
        x = design["components"][name]["at"][0]
        distance = (x - x0) / units if edge == "west" else (x1 - x) / units
        if distance > depth:
            far.append((name, round(distance, 2)))
    check.expect(not far, f"{len(far)} pass-through flops of {prefix}* lie over {depth} um from the {edge} edge, "
                          f"such as {far[:2]}")


def follow_chain(design, lefs, start_net, check, label):
    """Flops of one chain from a net to its end; the end is (inst, pin) of a port or tile scan input."""
    flops = []
    net = start_net
    while True:
        sinks = chain_sinks(design, lefs, net)
        if not check.expect(len(sinks) == 1, f"{label}: after {len(flops)} flops the chain reaches "
                                               f"{len(sinks)} scan inputs ({sinks[:4]})"):
            return flops, None
        inst, pin = sinks[0]
        if pin != "SI":
            return flops, sinks[0]
        flops.append(inst)
        net = design["by_pin"].get((inst, "QN"))
        if not check.expect(net is not None, f"{label}: {inst} has no QN net"):
            return flops, None


def check_scan(design, lefs, check, tiles, args):
    flops = [name for name, comp in design["components"].items() if comp["master"].startswith("SDFH")]
    plain = [name for name, comp in design["components"].items() if re.match(r"^DFF", comp["master"])]
    check.expect(not plain, f"scan: {len(plain)} flops without scan, such as {plain[:3]}")
    chained = []
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = design["pins"].get(port, {}).get("net")
        if not check.expect(net is not None, f"scan: no net on {port}"):
            continue
        members, end = follow_chain(design, lefs, net, check, f"scan chain {chain}")
        chained.extend(members)
        if tiles:
            check.expect(end == (tiles[0], f"scan_in[{chain}]"),
                         f"scan chain {chain}: the top's segment ends at {end}, not at {tiles[0]}/scan_in[{chain}]")
            for west, east in zip(tiles, tiles[1:] + ["PIN"]):
                target = (east, f"scan_in[{chain}]") if east != "PIN" else ("PIN", f"scan_out[{chain}]")
                net = design["by_pin"].get((west, f"scan_out[{chain}]"))
                sinks = chain_sinks(design, lefs, net) if net else []
                check.expect(sinks == [target], f"scan chain {chain}: {west}/scan_out[{chain}] reaches {sinks}, "
                                                f"not {target}")
        else:
            check.expect(end == ("PIN", f"scan_out[{chain}]"),
                         f"scan chain {chain}: ends at {end}, not at the port scan_out[{chain}]")
        if members:
            print(f"scan chain {chain}: {len(members)} flops")
    check.expect(sorted(chained) == sorted(flops),
                 f"scan: {len(flops)} scan flops, {len(chained)} in chains, {len(set(chained))} different")

    # Test enables of scan flops and clock gates come from scan_en, through buffers alone
    wrong = []
    for name, comp in design["components"].items():
        if not re.match(r"^(SDFH|ICG)", comp["master"]):
            continue
        net = design["by_pin"].get((name, "SE"))
        source, inversions = driver_through_buffers(design, lefs, net) if net else (None, 0)
        if source != ("PIN", "scan_en") or inversions % 2:
            wrong.append(name)
    check.expect(not wrong, f"scan: {len(wrong)} test enables not driven by scan_en, such as {wrong[:3]}")

    # scan_en reaches them through a tree of buffers
    widest = 0
    nets = [design["pins"]["scan_en"]["net"]]
    while nets:
        net = nets.pop()
        loads = [term for term in design["nets"].get(net, []) if not is_driver(design, lefs, *term)]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if inst != "PIN" and PASS_CELL.match(design["components"][inst]["master"]) and pin == "A":
                nets.append(design["by_pin"].get((inst, "Y")))
    check.expect(widest <= args.enable_fanout, f"scan: a net of the scan_en tree has {widest} loads, "
                                                f"over {args.enable_fanout}")


def check_common(design, lefs, limits, args, check):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width = (x1 - x0) / units
    height = (y1 - y0) / units
    print(f"die {width:.3f} x {height:.3f} um")
    if args.outline:
        check.expect(abs(width - args.outline[0]) < 0.0005 and abs(height - args.outline[1]) < 0.0005,
                     f"die {width:.3f} x {height:.3f} um, not the outline {args.outline[0]:.3f} x "
                     f"{args.outline[1]:.3f} um")

    # Utilisation of the rows by standard cells and taps
    row_height = 0.27 * units
    row_area = sum(length * count * row_height for _, _, length, count in design["rows"]) / units ** 2
    cell_area = 0.0
    spare_area = 0.0
    cells = 0
    slvt = 0
    for name, comp in design["components"].items():
        lef = lefs.get(comp["master"])
        if not check.expect(lef is not None, f"no LEF for {comp['master']}"):
            continue
        if lef["class"].startswith("BLOCK"):
            continue
        cell_area += lef["size"][0] * lef["size"][1]
        if name.startswith("spare_"):
            spare_area += lef["size"][0] * lef["size"][1]
        if not lef["class"].startswith("CORE WELLTAP"):
            cells += 1
            slvt += comp["master"].endswith("_SL")
    utilisation = 100 * cell_area / row_area
    print(f"utilisation {utilisation:.1f}% of {row_area:.0f} um2 of rows, {cells} cells, SLVT {100 * slvt / cells:.1f}%")
    print(f"spares {100 * spare_area / row_area:.2f}% of the rows ({spare_area:.1f} um2), so "
          f"{utilisation - 100 * spare_area / row_area:.1f}% without them")
    low, high = args.utilisation - 2, args.utilisation + args.growth
    if args.level == "tile":
        check.expect(low <= utilisation <= high, f"utilisation {utilisation:.1f}% lies outside {low}% to {high}%")
    else:
        # The top's die follows its hard blocks, so its logic keeps the planned utilisation locally, in windows.
        peak = local_peak(design, lefs, args.window)
        print(f"utilisation at most {peak:.1f}% in any {args.window} um window")
        check.expect(peak <= high, f"local utilisation {peak:.1f}% over {high}%")
    check.expect(100 * slvt / cells <= args.slvt, f"SLVT cells {100 * slvt / cells:.1f}% over {args.slvt}%")

    # Every cell placed
    unplaced = [name for name, comp in design["components"].items() if comp["status"] == "UNPLACED"]
    check.expect(not unplaced, f"{len(unplaced)} unplaced instances, such as {unplaced[:3]}")

    # Routing layers: the flow's settings and the pins within the limits of the specification
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    low_layer, high_layer = args.signal_layers.split("-")
    check.expect(layer_number(high_layer) <= layer_number(top),
                 f"signal layers {args.signal_layers} go above the top layer {top}")
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(supply in pin["layers"], f"supply pin {name} is not on {supply} ({sorted(pin['layers'])})")
        elif pin["layer"]:
            check.expect(layer_number(pin["layer"]) <= layer_number(high_layer),
                         f"pin {name} on {pin['layer']}, above {high_layer}")
    grid_top = max((layer_number(layer) for layer in design["special_layers"]), default=0)
    check.expect(grid_top == layer_number(supply),
                 f"the grid's highest layer is not {supply}: {sorted(design['special_layers']) or 'no grid'}")


def local_peak(design, lefs, window):
    """Highest share of row area that standard cells take in square windows (with at least half a window of rows)."""
    units = design["units"]
    size = window * units
    rows = defaultdict(float)
    for x, y, length, count in design["rows"]:
        start = x
        while start < x + length:
            stop = min(x + length, (start // size + 1) * size)
            rows[(start // size, y // size)] += (stop - start) * 0.27 * units * count
            start = stop
    used = defaultdict(float)
    for comp in design["components"].values():
        lef = lefs.get(comp["master"])
        if lef is None or lef["class"].startswith("BLOCK") or comp["at"] is None:
            continue
        x, y = comp["at"]
        used[(x // size, y // size)] += lef["size"][0] * lef["size"][1] * units * units
    shares = [100 * used[key] / area for key, area in rows.items() if area >= size * size / 2]
    return max(shares) if shares else 0.0


def check_tile(design, lefs, args, check):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    height = (y1 - y0) / units
    aspect = height / ((x1 - x0) / units)
    check.expect(abs(aspect - args.aspect) <= 0.15 * args.aspect, f"aspect {aspect:.2f}, planned {args.aspect}")

    pins = design["pins"]
    read_by_top = re.compile(r"^(west|east)_(best|left_flags)\[")
    # The pass-through takes the lowest stretch of the side edges, at most the lower third.
    passing = [pin["at"][1] / units for name, pin in pins.items() if "_pt_" in name]
    split = max(passing) if passing else height / 3
    check.expect(split <= height / 3, f"the pass-through reaches {split:.2f} um, above the lower third")
    for name, pin in pins.items():
        if pin["special"]:
            continue
        side = pin_side(design, name)
        if name.startswith("west_") or name.startswith("scan_in"):
            check.expect(side == "west", f"{name} on the {side} edge, not the west")
            partner = name.replace("west_", "east_").replace("scan_in", "scan_out")
            check.expect(partner in pins and pins[partner]["at"][1] == pin["at"][1],
                         f"{name} is not level with {partner}")
        elif name.startswith("east_") or name.startswith("scan_out"):
            check.expect(side == "east", f"{name} on the {side} edge, not the east")
        else:
            check.expect(side == "north", f"{name} on the {side} edge, not the north")
        if side in ("west", "east"):
            check.expect(pin["layer"] in ("M2", "M4", "M6"), f"{name} on {pin['layer']}, not a horizontal layer")
        y = pin["at"][1] / units
        if not name.startswith("scan") and "_pt_" not in name and side in ("west", "east"):
            check.expect(y > split, f"{name} at {y:.2f} um, among the pass-through pins")
        centre_row = re.match(r"^(west|east)_left_col\[(\d+)\]", name)
        if read_by_top.match(name) or "_pt_" in name or (centre_row and int(centre_row.group(2)) % 50 // 10 == 2):
            check.expect(y <= args.top_read_height, f"{name} at {y:.2f} um, above {args.top_read_height} um")
    check_edge_flops(design, lefs, check, "east_pt_", "east", args.edge_depth)
    check_scan(design, lefs, check, [], args)


def check_top(design, lefs, args, check):
    units = design["units"]
    components = design["components"]
    tiles = sorted((name for name, comp in components.items() if comp["master"] == "dpd_tile"),
                   key=lambda name: int(re.findall(r"\d+", name)[-1]))
    memories = [name for name, comp in components.items() if comp["master"].startswith("fakeram")]
    check.expect(len(tiles) == 8, f"{len(tiles)} tiles, not 8")

    def box(name):
        comp = components[name]
        w, h = lefs[comp["master"]]["size"]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = comp["at"]
        return x / units, y / units, x / units + w, y / units + h

    # Tiles: one orientation, a row along the south edge, west to east, a little over 2 um apart
    boxes = [box(name) for name in tiles]
    for name in tiles:
        check.expect(components[name]["orient"] == "N", f"{name} is {components[name]['orient']}, not R0")
    for (left, right), (a, b) in zip(zip(tiles, tiles[1:]), zip(boxes, boxes[1:])):
        gap = b[0] - a[2]
        check.expect(2.0 <= gap <= 2.5, f"{left} and {right} stand {gap:.3f} um apart")
        check.expect(a[1] == b[1], f"{left} and {right} are not in one row")
    check.expect(boxes[0][1] <= 5.0, f"the tile row starts {boxes[0][1]:.2f} um above the south edge")

    # Memories: pins face a channel of at most the plain channel width, and a facing macro stands across it
    for name in memories:
        comp = components[name]
        lef = lefs[comp["master"]]
        xs = [rect[0] for pin in lef["pins"].values() if pin["direction"] != "INOUT" for _, rect in pin["shapes"]]
        pins_left = max(xs) < lef["size"][0] / 2
        facing = "west" if pins_left == (comp["orient"] == "N") else "east"
        check.expect(comp["orient"] in ("N", "FN"), f"{name} is {comp['orient']}, neither R0 nor MY")
        x_min, y_min, x_max, y_max = box(name)
        partners = []
        for other in memories:
            if other == name:
                continue
            o = box(other)
            if o[1] < y_max and o[3] > y_min:
                gap = x_min - o[2] if facing == "west" else o[0] - x_max
                if 0 <= gap <= args.channel:
                    partners.append((gap, other))
        check.expect(partners, f"{name}: no memory faces its pins within {args.channel} um on the {facing}")
        for gap, other in partners:
            check.expect(gap >= args.channel - 0.5, f"{name}: the pin channel to {other} is only {gap:.2f} um")

    # Hard blocks on the manufacturing grid, tiles with their pins on the top's M4 tracks (every 48 nm from 12 nm)
    grid = round(lefs.get("_grid", 0.001) * units)
    for name in tiles + memories:
        x, y = components[name]["at"]
        check.expect(x % grid == 0 and y % grid == 0, f"{name} at ({x}, {y}) is off the manufacturing grid")
    for name in tiles:
        pin = lefs["dpd_tile"]["pins"]["west_best[0]"]["shapes"][0][1]
        y = components[name]["at"][1] + round((pin[1] + pin[3]) / 2 * units)
        check.expect((y - round(0.012 * units)) % round(0.048 * units) == 0,
                     f"{name}: its pins stand off the top's M4 tracks")

    # Keep-outs: no standard cell within the halo of a hard block, no block over another
    hard = tiles + memories
    hard_boxes = {name: box(name) for name in hard}
    halo = args.halo
    crowded = []
    for name, comp in components.items():
        lef = lefs[comp["master"]]
        if name in hard_boxes or comp["at"] is None:
            continue
        x, y = comp["at"][0] / units, comp["at"][1] / units
        w, h = lef["size"]
        for block, (bx0, by0, bx1, by1) in hard_boxes.items():
            if x < bx1 + halo and x + w > bx0 - halo and y < by1 + halo and y + h > by0 - halo:
                crowded.append((name, block))
                break
    check.expect(not crowded, f"{len(crowded)} cells inside the keep-out of a hard block, such as {crowded[:3]}")
    for a in hard:
        for b in hard:
            if a < b:
                p, q = hard_boxes[a], hard_boxes[b]
                check.expect(not (p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]),
                             f"{a} overlaps {b}")

    # Pins: the pass-through level with the first and last tile, streams west and east, control on the north
    pins = design["pins"]
    for name, pin in pins.items():
        if pin["special"]:
            continue
        side = pin_side(design, name)
        expected = "north"
        if name.startswith("s_axis") or name.startswith("pt_in"):
            expected = "west"
        elif name.startswith("m_axis") or name.startswith("pt_out"):
            expected = "east"
        check.expect(side == expected, f"{name} on the {side} edge, not the {expected}")
    for top_pin, tile, tile_pin in (("pt_in", tiles[0], "west_pt"), ("pt_out", tiles[-1], "east_pt")):
        comp = components[tile]
        for name, pin in lefs["dpd_tile"]["pins"].items():
            if not name.startswith(tile_pin):
                continue
            y = comp["at"][1] / units + sum(rect[1] + rect[3] for _, rect in pin["shapes"][:1]) / 2
            ours = top_pin + name[len(tile_pin):]
            check.expect(abs(pins[ours]["at"][1] / units - y) <= 0.05,
                         f"{ours} is not level with {tile}/{name}")
    check_edge_flops(design, lefs, check, "pt_in_", "west", args.edge_depth)
    check_edge_flops(design, lefs, check, "pt_out_", "east", args.edge_depth)
    check_scan(design, lefs, check, tiles, args)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limits", required=True, help="the level's limits file of the specification")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--utilisation", type=float, required=True, help="planned start, percent of the rows")
    parser.add_argument("--growth", type=float, default=8.0, help="points that placement may add")
    parser.add_argument("--slvt", type=float, default=35.0, help="largest share of SLVT cells, percent")
    parser.add_argument("--signal-layers", required=True, help="the flow's signal layers, as M2-M6")
    parser.add_argument("--aspect", type=float, default=3.0)
    parser.add_argument("--top-read-height", type=float, default=85.0)
    parser.add_argument("--halo", type=float, default=1.0)
    parser.add_argument("--enable-fanout", type=int, default=80, help="most loads on one net of the scan_en tree")
    parser.add_argument("--edge-depth", type=float, default=8.0, help="farthest a pass-through flop may stand "
                                                                      "from its edge, um")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--window", type=float, default=20.0, help="side of the top's utilisation windows, um")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the die that the level must keep, um")
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    lefs = read_lef(args.lef)
    design = read_def(args.def_file)
    design["by_pin"] = connections(design)
    check = Check()
    check_common(design, lefs, limits, args, check)
    if args.level == "tile":
        check_tile(design, lefs, args, check)
    else:
        check_top(design, lefs, args, check)

    for failure in check.failures[:40]:
        print(f"FAIL {failure}")
    if len(check.failures) > 40:
        print(f"FAIL and {len(check.failures) - 40} more")
    print(f"{check.passed} checks passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
