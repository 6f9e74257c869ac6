#!/usr/bin/env python3
"""Power of one level's sign-off power run by group and by unit, and its clock gates, as reStructuredText tables."""

import argparse
import json
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict, deque
from pathlib import Path

from layout_reader import LayoutError, read_def, read_lef
from netlist_reader import NetlistError, read_netlist

GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
MEMORY = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCK = "dpd_tile"
CLOCK_PINS = {"register": "CLK", "gate": "CLK", "memory": "clk", "block": "clk"}
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PIN_COLUMNS = ["instance", "master", "pin", "clock_pin_internal_mw", "cell_internal_mw"]
RUN_GROUPS = (("clock_power_mw", "clock"), ("sequential_power_mw", "registers"),
              ("combinational_power_mw", "combinational"), ("macro_power_mw", "memories and blocks"))
BUCKETS = ((1, 1), (2, 3), (4, 7), (8, 15), (16, 31), (32, 63), (64, 127), (128, None))


class BreakdownError(Exception):
    pass


def plain(name):
    """An instance or net name without the netlist's escapes."""
    return name[1:] if name.startswith("\\") else name


def kind_of(master):
    if GATE.match(master):
        return "gate"
    if REGISTER.match(master):
        return "register"
    if MEMORY.match(master):
        return "memory"
    if master == BLOCK:
        return "block"
    if REPEATER.match(master):
        return "repeater"
    if PHYSICAL.match(master):
        return "physical"
    return "logic"


def read_table(path, columns):
    """Rows of a tab-separated table with exactly these columns; any other line is an error."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != columns:
        raise BreakdownError(f"{path}:1: columns {lines[0].split(chr(9)) if lines else []}, expected {columns}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BreakdownError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}: '{line[:80]}'")
        rows.append((number, fields))
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def numbers(path, number, fields):
    try:
        return [float(value) for value in fields]
    except ValueError:
        raise BreakdownError(f"{path}:{number}: unparsed figure in '{' '.join(fields)}'")


def read_instances(path):
    """{instance: {master, internal, switching, leakage, total}} in mW."""
    instances = {}
    for number, fields in read_table(path, INSTANCE_COLUMNS):
        internal, switching, leakage, total = (1e3 * value for value in numbers(path, number, fields[2:]))
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-3 * abs(total):
            raise BreakdownError(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in instances:
            raise BreakdownError(f"{path}:{number}: {fields[0]} listed twice")
        instances[fields[0]] = {"master": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    return instances


def read_clock_pins(path):
    pins = {}
    for number, fields in read_table(path, PIN_COLUMNS):
        pins[fields[0]] = (fields[1], fields[2], *numbers(path, number, fields[3:]))
    return pins


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        figures = report["figures"]
        power = {key: float(figures[key]) for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                      "leakage_power_mw") + tuple(key for key, _ in RUN_GROUPS)}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path}: no power figures ({error})")
    return power


def read_macro_mw(path):
    try:
        with open(path, "rb") as file:
            found = tomllib.load(file).get("power", {}).get("macro_mw", {})
        return {master: float(value) for master, value in found.items()}
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"{path}: {error}")


class Netlist:
    """A flat module as cells, the nets that each drives and the loads of each net, by the LEF's pin directions."""

    def __init__(self, module, library):
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            for to, source in zip(left, right):
                first, second = root(to), root(source)
                if first != second:
                    alias[first] = second
        self.root = root
        self.masters = {}
        self.drives = defaultdict(list)
        self.inputs = defaultdict(list)
        self.loads = defaultdict(list)
        for name, (master, pins) in module.instances.items():
            name = plain(name)
            if master not in library:
                raise BreakdownError(f"master {master} of {name} is in no LEF given")
            self.masters[name] = master
            directions = library[master]["pins"]
            for pin, bits in pins.items():
                # A bus connects as one pin in the netlist and stands bit by bit in the LEF
                members = [directions[pin]] if pin in directions else \
                    [entry for key, entry in directions.items() if key.startswith(pin + "[")]
                if not members:
                    raise BreakdownError(f"{name}: {master} has no pin {pin} in its LEF")
                direction = members[0]["direction"]
                if direction not in ("INPUT", "OUTPUT", "INOUT"):
                    raise BreakdownError(f"{master} pin {pin} has no direction in its LEF")
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    net = root(bit)
                    if direction == "OUTPUT":
                        self.drives[name].append(net)
                    else:
                        self.inputs[name].append(net)
                        self.loads[net].append((name, pin))


def trace_clock(netlist, clock):
    """The clock tree from the clock port through repeaters and gates: {cell: [cells it clocks]} and the root's."""
    start = netlist.root(clock)
    if not netlist.loads.get(start):
        raise BreakdownError(f"the clock port {clock} drives nothing")
    children = defaultdict(list)
    stray = []
    pending = deque([(start, None)])
    seen = set()
    while pending:
        net, parent = pending.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads[net]:
            kind = kind_of(netlist.masters[name])
            if kind == "repeater" or (kind == "gate" and pin == "CLK"):
                children[parent].append(name)
                pending.extend((output, name) for output in netlist.drives[name])
            elif pin == CLOCK_PINS.get(kind):
                children[parent].append(name)
            else:
                stray.append(f"{name}/{pin}")
    return children, stray


def sinks_below(children, cell, masters):
    """Registers, memories, blocks and gates reached from a cell through repeaters only."""
    found = Counter()
    pending = list(children.get(cell, []))
    while pending:
        name = pending.pop()
        kind = kind_of(masters[name])
        if kind == "repeater":
            pending.extend(children.get(name, []))
        else:
            found[kind] += 1
    return found


def unit_of(name, masters):
    """The top's unit of an instance that synthesis named from the RTL, or None for one that a tool made."""
    if masters[name] == BLOCK:
        return name
    if name.startswith("spare_"):
        return "spare cells"
    if "." in name:
        return name.split(".")[0]
    if REGISTER.match(masters[name]) and "$" in name:
        return "dpd_top"
    return None


def assign_units(netlist, tree_cells):
    """Units of named registers and memories, then of the other cells by the nearest named one that they feed,
    then, for what feeds none, by the nearest that feeds them."""
    units = {name: unit_of(name, netlist.masters) for name in netlist.masters}
    units = {name: unit for name, unit in units.items() if unit}
    drivers = {net: name for name, nets in netlist.drives.items() for net in nets}
    seeds = [name for name, unit in units.items() if netlist.masters[name] != BLOCK]
    for forward in (True, False):
        pending = deque(name for name in seeds if name in units)
        while pending:
            name = pending.popleft()
            if forward:
                neighbours = [drivers[net] for net in netlist.inputs[name] if net in drivers]
            else:
                neighbours = [load for net in netlist.drives[name] for load, _ in netlist.loads[net]]
            for other in neighbours:
                if other in units or other in tree_cells or kind_of(netlist.masters[other]) != "logic" and \
                        kind_of(netlist.masters[other]) != "repeater":
                    continue
                units[other] = units[name]
                pending.append(other)
        seeds = [name for name, unit in units.items() if netlist.masters[name] != BLOCK]
    return units


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder of a sign-off run that ran power")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run judged")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that the run judged")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True, help="the level's module name")
    parser.add_argument("--clock-pins", help="internal power of each register and memory clock pin, mW")
    parser.add_argument("--limits", help="the level's limits file, whose power.macro_mw the run adds to each memory")
    parser.add_argument("--tile-run", type=Path, help="the tile's run, for tiles that the level's run counts at zero")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", help="heading of the level's tables")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest gap between groups and total, percent")
    args = parser.parse_args()

    try:
        run = read_report(args.run / "report.json")
        instances = read_instances(args.run / "power" / "instances.tsv")
        clock_pins = read_clock_pins(args.clock_pins) if args.clock_pins else {}
        macro_mw = read_macro_mw(args.limits) if args.limits else {}
        tile_mw = read_report(args.tile_run / "report.json")["power_mw"] if args.tile_run else None
        library = read_lef(args.lef)
        modules = read_netlist([args.netlist])
        if args.level not in modules:
            raise BreakdownError(f"{args.netlist}: no module {args.level}")
        netlist = Netlist(modules[args.level], library)
        components = read_def(args.def_file)["components"]
        children, stray = trace_clock(netlist, args.clock)
    except (OSError, BreakdownError, NetlistError, LayoutError) as error:
        print(f"FAIL power breakdown: {error}", file=sys.stderr)
        return 1

    failures = []
    tree_cells = {name for cells in children.values() for name in cells if kind_of(netlist.masters[name]) in
                  ("repeater", "gate")}

    # Group of each instance, by the layout's master
    group_of = {}
    for name, power in instances.items():
        master = netlist.masters.get(name) or components.get(name, {}).get("master")
        if master is None:
            failures.append(f"{name} of the run is in neither the netlist nor the DEF")
            continue
        if master != power["master"]:
            failures.append(f"{name} is {master} in the layout but {power['master']} in the run")
        kind = kind_of(master)
        if name in tree_cells or kind == "gate":
            group_of[name] = "clock"
        elif kind == "register":
            group_of[name] = "registers"
        elif kind == "memory":
            group_of[name] = "memories"
        elif kind == "block":
            group_of[name] = "blocks"
        elif kind == "physical":
            group_of[name] = "physical"
        else:
            group_of[name] = "combinational"
    for name in netlist.masters:
        if name not in instances:
            failures.append(f"{name} of the netlist has no power in the run")

    # Clock pins, which must cover every register and memory of the run
    if args.clock_pins:
        wanted = {name for name, group in group_of.items() if group in ("registers", "memories")}
        for name in sorted(wanted ^ set(clock_pins))[:5]:
            failures.append(f"{name}: {'no clock pin power' if name in wanted else 'clock pin of no register'}")
        # The timer's session must see each cell as the run did
        session = sum(clock_pins[name][3] for name in wanted & set(clock_pins))
        counted = sum(instances[name]["internal"] for name in wanted & set(clock_pins))
        if abs(session - counted) > args.tolerance / 100 * counted:
            failures.append(f"the clock pins' cells draw {session:.4f} mW internal power in the timer's session, "
                            f"{counted:.4f} mW in the run")
        for name in wanted & set(clock_pins):
            if not 0 <= clock_pins[name][2] <= clock_pins[name][3] * 1.0001 + 1e-9:
                failures.append(f"{name}: clock pin {clock_pins[name][2]:.6f} mW outside 0 and the cell's "
                                f"internal power {clock_pins[name][3]:.6f} mW")
    if failures:
        for failure in failures[:10]:
            print(f"FAIL power breakdown: {failure}", file=sys.stderr)
        print(f"FAIL power breakdown: {len(failures)} problems", file=sys.stderr)
        return 1

    # The run adds the configuration's fixed power to each memory outside the instance figures, and counts a tile
    # at its own run's power only when that run has passed.
    fixed = {name: macro_mw[power["master"]] for name, power in instances.items() if power["master"] in macro_mw}
    own_run = {}
    if tile_mw is not None:
        own_run = {name: tile_mw for name, group in group_of.items() if group == "blocks"
                   and instances[name]["total"] == 0}
    sums = defaultdict(Counter)
    for name, power in instances.items():
        for part in ("internal", "switching", "leakage", "total"):
            sums[group_of[name]][part] += power[part]
        sums[group_of[name]]["cells"] += 1
        sums[group_of[name]]["fixed"] += fixed.get(name, 0.0)
    pins_mw = Counter()
    pins_count = Counter()
    for name, (_, _, value, _) in clock_pins.items():
        pins_mw[group_of[name]] += value
        pins_count[group_of[name]] += 1
    total = run["power_mw"]
    added = sum(found["total"] + found["fixed"] for found in sums.values())
    # A run whose tile run passed counts each tile at that run's power, outside the instance figures
    tiles_mw = sum(own_run.values())
    counted = bool(own_run) and abs(added + tiles_mw - total) <= args.tolerance / 100 * total
    if counted:
        added += tiles_mw

    # The run's own groups against the instances
    checks = [("clock", sums["clock"]["total"]), ("registers", sums["registers"]["total"]),
              ("combinational", sums["combinational"]["total"] + sums["physical"]["total"]),
              ("memories and blocks", sums["memories"]["total"] + sums["memories"]["fixed"] + sums["blocks"]["total"]
               + (tiles_mw if counted else 0.0))]
    for (key, label), (_, found) in zip(RUN_GROUPS, checks):
        if abs(run[key] - found) > args.tolerance / 100 * total:
            failures.append(f"{label}: {found:.4f} mW from the instances, {run[key]:.4f} mW in the run's {key}")
    for key, part in (("internal_power_mw", "internal"), ("switching_power_mw", "switching"),
                      ("leakage_power_mw", "leakage")):
        found = sum(group[part] for group in sums.values())
        if abs(run[key] - found) > args.tolerance / 100 * total:
            failures.append(f"{part}: {found:.4f} mW from the instances, {run[key]:.4f} mW in the run's {key}")
    gap = 100 * abs(added - total) / total if total else 100.0
    if gap > args.tolerance:
        failures.append(f"the instances add up to {added:.4f} mW, the run's total is {total:.4f} mW "
                        f"({gap:.2f}% apart, at most {args.tolerance:g}%)")

    # Groups, each with its dynamic power; leakage of every cell on a row of its own
    def row(label, count, value):
        return [label, count, mw(value), f"{100 * value / total:.1f}%"]

    rows = []
    dynamic = {group: found["internal"] + found["switching"] for group, found in sums.items()}
    clock_pin_total = pins_mw["registers"] + pins_mw["memories"]
    clock_pin_count = pins_count["registers"] + pins_count["memories"]
    clock_dynamic = dynamic.get("clock", 0.0) + clock_pin_total
    rows.append(row("clock network", f"{sums['clock']['cells']:,} cells"
                    + (f", {clock_pin_count:,} clock pins" if clock_pins else ""), clock_dynamic))
    rows.append(row("of which gates, buffers and clock nets", f"{sums['clock']['cells']:,}",
                    dynamic.get("clock", 0.0)))
    if pins_count["registers"]:
        rows.append(row("of which the clock pins of registers", f"{pins_count['registers']:,}", pins_mw["registers"]))
    if pins_count["memories"]:
        rows.append(row("of which the clock pins of memories", f"{pins_count['memories']:,}", pins_mw["memories"]))
    shown = clock_dynamic
    for group, label in (("registers", "registers"), ("combinational", "combinational logic"),
                         ("memories", "memories"), ("physical", "fill, decap and tap cells")):
        if sums[group]["cells"]:
            shown += dynamic[group] - pins_mw[group]
            rows.append(row(label + (", without clock pins" if pins_mw[group] else ""), f"{sums[group]['cells']:,}",
                            dynamic[group] - pins_mw[group]))
    if sums["memories"]["fixed"]:
        shown += sums["memories"]["fixed"]
        rows.append(row("memories, fixed power of the configuration", f"{sums['memories']['cells']:,}",
                        sums["memories"]["fixed"]))
    if sums["blocks"]["total"]:
        # A tile that the run counts has its own leakage in it
        shown += sums["blocks"]["total"]
        rows.append(row("tiles", f"{sums['blocks']['cells']:,}", sums["blocks"]["total"]))
    if counted:
        shown += tiles_mw
        rows.append(row(f"tiles at their own run's {tile_mw:.3f} mW", f"{len(own_run)}", tiles_mw))
    leakage = sum(found["leakage"] for group, found in sums.items() if group != "blocks")
    shown += leakage
    rows.append(row("leakage" + (", tiles aside" if sums["blocks"]["total"] or counted else ""), "every cell", leakage))
    rows.append(row("total", f"{len(instances):,}", shown))
    if abs(shown - total) > args.tolerance / 100 * total:
        failures.append(f"the groups add up to {shown:.4f} mW, the run's total is {total:.4f} mW")
    if own_run and not counted:
        rows.append([f"tiles at their own run's {tile_mw:.3f} mW, outside the run's total", f"{len(own_run)}",
                     mw(sum(own_run.values())), ""])
        rows.append(["total with the tiles", "", mw(shown + sum(own_run.values())), ""])

    if failures:
        for failure in failures:
            print(f"FAIL power breakdown: {failure}", file=sys.stderr)
        return 1

    title = args.title or f"``{args.level}``"
    out = [title, "-" * len(title), ""]
    out.append(f"The run gives {total:.3f} mW: {run['internal_power_mw']:.3f} mW internal, "
               f"{run['switching_power_mw']:.3f} mW switching and {run['leakage_power_mw']:.3f} mW leakage"
               + (f", and {sums['memories']['fixed']:.3f} mW of fixed memory power" if sums["memories"]["fixed"]
                  else "")
               + f". Its {len(instances):,} instances add up to {added - (tiles_mw if counted else 0.0):.3f} mW"
               + (f", and it counts {len(own_run)} tiles at their own run's {tile_mw:.3f} mW each" if counted else "")
               + ".\n")
    out.append(list_table(["group", "count", "power (mW)", "share of the run"], rows))
    out.append(list_table(["run's group", "run (mW)", "instances (mW)"],
                          [[f"{label} (``{key}``)", mw(run[key]), mw(found)]
                           for (key, label), (_, found) in zip(RUN_GROUPS, checks)]))

    # Units of the top
    if sums["blocks"]["cells"]:
        units = assign_units(netlist, tree_cells)
        for cell in tree_cells:
            reached = set()
            pending = list(children.get(cell, []))
            while pending:
                name = pending.pop()
                if name in tree_cells:
                    pending.extend(children.get(name, []))
                else:
                    reached.add(units.get(name))
            only = reached.pop() if len(reached) == 1 else None
            # A cell that clocks one tile alone is still the top's tree
            units[cell] = only if only and not only.startswith("u_tile") else "clock tree, shared"
        by_unit = defaultdict(Counter)
        for name, power in instances.items():
            unit = units.get(name, "glue logic, unattributed")
            if group_of[name] == "physical":
                unit = "fill, decap and tap cells"
            value = power["total"] + fixed.get(name, 0.0) + own_run.get(name, 0.0)
            by_unit[unit]["cells"] += 1
            by_unit[unit][group_of[name]] += value
            by_unit[unit]["total"] += value
        order = sorted(by_unit, key=lambda unit: (unit.startswith("u_tile"), not unit.startswith("u_"),
                                                  int(unit.rsplit("_", 1)[1]) if unit.startswith("u_tile") else 0,
                                                  unit))
        whole = added + (0.0 if counted else tiles_mw)
        rows = []
        for unit in order:
            found = by_unit[unit]
            label = f"``{unit}``" if unit.startswith("u_") else unit
            if unit == "dpd_top":
                label = "``dpd_top``, its own registers and their logic"
            if unit in own_run:
                label += ", own run"
            rows.append([label, f"{found['cells']:,}", mw(found["clock"]), mw(found["registers"]),
                         mw(found["combinational"]), mw(found["memories"] + found["blocks"]), mw(found["total"]),
                         f"{100 * found['total'] / whole:.1f}%"])
        rows.append(["total", f"{len(instances):,}", *(mw(sum(found[group] for found in by_unit.values()))
                                                      for group in ("clock", "registers", "combinational")),
                     mw(sum(found["memories"] + found["blocks"] for found in by_unit.values())), mw(whole),
                     "100.0%"])
        out.append(list_table(["unit", "instances", "clock cells (mW)", "registers (mW)", "combinational (mW)",
                               "memories or tile (mW)", "total (mW)", "share"], rows))

    # Clock gates and the registers behind them
    gates = sorted(name for name in tree_cells if kind_of(netlist.masters[name]) == "gate")
    repeaters = [name for name in tree_cells if kind_of(netlist.masters[name]) == "repeater"]
    behind = {gate: sinks_below(children, gate, netlist.masters) for gate in gates}
    root = sinks_below(children, None, netlist.masters)
    registers = sorted(found["register"] for found in behind.values())
    rows = [["clock gates (ICG)", f"{len(gates):,}"],
            ["clock buffers and inverters", f"{len(repeaters):,}"],
            ["registers behind a gate", f"{sum(registers):,}"],
            ["registers on the ungated tree", f"{root['register']:,}"]]
    memories = root["memory"] + sum(found["memory"] for found in behind.values())
    if memories:
        rows.append(["memories behind a gate", f"{memories - root['memory']} of {memories}"])
    blocks = root["block"] + sum(found["block"] for found in behind.values())
    if blocks:
        rows.append(["tiles behind a gate", f"{blocks - root['block']} of {blocks}"])
    nested = sum(found["gate"] for found in behind.values())
    rows.append(["gates behind another gate", f"{nested}"])
    if stray:
        rows.append(["other pins on clock nets", f"{len(stray)} ({', '.join(stray[:3])})"])
    if registers:
        rows.append(["registers per gate, min / median / max",
                     f"{registers[0]} / {statistics.median(registers):g} / {registers[-1]}"])
    out.append(list_table(["clock tree", "count"], rows))
    if registers:
        rows = []
        for low, high in BUCKETS:
            number = sum(1 for value in registers if value >= low and (high is None or value <= high))
            label = f"{low}" if low == high else (f"{low} or more" if high is None else f"{low} to {high}")
            rows.append([label, f"{number:,}"])
        out.append(list_table(["registers behind the gate", "gates"], rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
