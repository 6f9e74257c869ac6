#!/usr/bin/env python3
"""Clock power of one level's sign-off power run, split at the clock gates, and the memories' accesses."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from layout_reader import LayoutError, read_lef
from netlist_reader import NetlistError, read_netlist
from power_breakdown import (BreakdownError, Netlist, kind_of, list_table, mw, read_clock_pins, read_instances,
                             read_report, trace_clock)

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK_LINE = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)$")
WINDOW = re.compile(r"\+so_from_ns=(\S+) \+so_to_ns=(\S+)")

# Sinks of the ungated tree, in the order of the tables
SINKS = (("gates", "the clock gates"), ("branch", "the pass-through branch"), ("spare", "spare flops"),
         ("ungated", "other ungated registers"), ("memory", "memories"), ("block", "tiles"))


class SplitError(Exception):
    pass


def read_activity(path):
    """{name: (density, duty)} of every activity line of the run."""
    activity = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise SplitError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = ACTIVITY.match(line)
        if not found:
            raise SplitError(f"{path}:{number}: unparsed activity line '{line[:80]}'")
        try:
            activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
        except ValueError:
            raise SplitError(f"{path}:{number}: unparsed figure in '{line[:80]}'")
    if not activity:
        raise SplitError(f"{path}: no activity lines")
    return activity


def read_cycles(folder, clock):
    """The clock's period and the cycles that the run's activity counts, from its log and command line."""
    try:
        log = (folder / "run.log").read_text()
        command = (folder / "run.log.cmd").read_text()
    except OSError as error:
        raise SplitError(str(error))
    found = [CLOCK_LINE.match(line) for line in log.splitlines()]
    found = [match for match in found if match and match.group(1) == clock]
    if len(found) != 1:
        raise SplitError(f"{folder / 'run.log'}: {len(found)} lines 'SIGNOFF clock {clock} ...', expected 1")
    period, cycles = float(found[0].group(2)), int(found[0].group(3))
    window = WINDOW.search(command)
    if window:
        cycles = (float(window.group(2)) - float(window.group(1))) / period
    return period, cycles


def unit_of(name):
    parts = name.split(".")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="folder of a sign-off run that ran power")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run judged")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True, help="the level's module name")
    parser.add_argument("--clock-pins", required=True,
                        help="internal power of each register, memory and clock gate clock pin, mW")
    parser.add_argument("--branch", action="append", default=[],
                        help="pattern of the pass-through branch's register names, from the start")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--title", help="heading of the level's tables")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest gap between figures, percent")
    args = parser.parse_args()

    try:
        run = read_report(args.run / "report.json")
        instances = read_instances(args.run / "power" / "instances.tsv")
        clock_pins = read_clock_pins(args.clock_pins)
        activity = read_activity(args.run / "activity" / "activity.tcl")
        period, cycles = read_cycles(args.run / "activity", args.clock)
        modules = read_netlist([args.netlist])
        if args.level not in modules:
            raise SplitError(f"{args.netlist}: no module {args.level}")
        netlist = Netlist(modules[args.level], read_lef(args.lef))
        children, stray = trace_clock(netlist, args.clock)
        branch = [re.compile(pattern) for pattern in args.branch]
    except (OSError, re.error, SplitError, BreakdownError, NetlistError, LayoutError) as error:
        print(f"FAIL clock split: {error}", file=sys.stderr)
        return 1

    failures = []
    masters = netlist.masters
    if stray:
        failures.append(f"{len(stray)} pins on clock nets that are no clock pins ({', '.join(stray[:3])})")
    for name in children:
        if name is not None and name not in instances:
            failures.append(f"{name} of the clock tree has no power in the run")
    if failures:
        for failure in failures:
            print(f"FAIL clock split: {failure}", file=sys.stderr)
        return 1

    def dynamic(name):
        return instances[name]["internal"] + instances[name]["switching"]

    def parts(names):
        return (sum(instances[name]["internal"] for name in names), sum(instances[name]["switching"] for name in names))

    # Repeaters and gates behind a gate, and the class of each sink of the ungated tree
    behind = set()
    nested = set()
    gated = set()
    pending = [name for name in children if name and kind_of(masters[name]) == "gate"]
    while pending:
        for name in children.get(pending.pop(), []):
            kind = kind_of(masters[name])
            if kind in ("repeater", "gate"):
                (behind if kind == "repeater" else nested).add(name)
                pending.append(name)
            else:
                gated.add(name)

    def sink_class(name):
        kind = kind_of(masters[name])
        if kind == "gate":
            return "gates"
        if kind in ("memory", "block"):
            return kind
        if any(pattern.match(name) for pattern in branch):
            return "branch"
        return "spare" if name.startswith("spare_") else "ungated"

    below = {}

    def sinks_of(cell):
        if cell not in below:
            found = Counter()
            for name in children.get(cell, []):
                if kind_of(masters[name]) == "repeater":
                    found.update(sinks_of(name))
                else:
                    found[sink_class(name)] += 1
                    if sink_class(name) == "ungated":
                        found["unit " + unit_of(name)] += 1
            below[cell] = found
        return below[cell]

    ahead = [name for name in children if name and kind_of(masters[name]) == "repeater" and name not in behind]
    ahead += [name for cells in children.values() for name in cells
              if kind_of(masters[name]) == "repeater" and name not in behind and name not in children]
    ahead = sorted(set(ahead))
    gates = sorted(name for name in children if name and kind_of(masters[name]) == "gate")

    # The ungated tree is shared out among its sinks by the number of clock pins that each cell reaches.
    share = Counter()
    share_switching = Counter()
    unit_share = Counter()
    only = Counter()
    only_cells = Counter()
    for name in ahead:
        found = Counter({sink: count for sink, count in sinks_of(name).items() if not sink.startswith("unit ")})
        total = sum(found.values())
        if not total:
            failures.append(f"{name} of the clock tree reaches no clock pin")
            continue
        for sink, count in found.items():
            share[sink] += dynamic(name) * count / total
            share_switching[sink] += instances[name]["switching"] * count / total
        for sink, count in sinks_of(name).items():
            if sink.startswith("unit "):
                unit_share[sink[5:]] += dynamic(name) * count / total
        if len(found) == 1:
            sink = next(iter(found))
            only[sink] += dynamic(name)
            only_cells[sink] += 1

    # Sinks that the timer's session measured, and the clock pins of the registers by where they stand
    leaves = {name for cells in children.values() for name in cells if kind_of(masters[name]) not in
              ("repeater", "gate")}
    pins = Counter()
    pin_count = Counter()
    units = defaultdict(Counter)
    for name, (master, pin, pin_mw, cell_mw) in clock_pins.items():
        kind = kind_of(master)
        if name not in instances:
            failures.append(f"{name} of the clock pins has no power in the run")
            continue
        if kind == "gate":
            place = "gate pins"
        elif name not in leaves:
            failures.append(f"{name} ({master}) is not clocked through the tree")
            continue
        elif name in gated:
            place = "gated"
        else:
            place = sink_class(name)
        pins[place] += pin_mw
        pin_count[place] += 1
        if place == "ungated":
            units[unit_of(name)]["registers"] += 1
            units[unit_of(name)]["pins"] += pin_mw
    for name in leaves:
        if kind_of(masters[name]) in ("register", "memory") and name not in clock_pins:
            failures.append(f"{name}: no clock pin power")
    for name in gates:
        if name not in clock_pins:
            failures.append(f"{name}: no clock pin power for the gate; run the timer with CLOCK_GATES=1")

    # The session must see the cells as the run did, and the tree must give the run's clock figure.
    session = sum(entry[3] for entry in clock_pins.values())
    counted = sum(instances[name]["internal"] for name in clock_pins if name in instances)
    if abs(session - counted) > args.tolerance / 100 * counted:
        failures.append(f"the clock pins' cells draw {session:.4f} mW internal power in the timer's session, "
                        f"{counted:.4f} mW in the run")
    tree = sum(instances[name]["total"] for name in children if name)
    if abs(tree - run["clock_power_mw"]) > args.tolerance / 100 * run["clock_power_mw"]:
        failures.append(f"the clock tree's cells draw {tree:.4f} mW, the run's clock_power_mw is "
                        f"{run['clock_power_mw']:.4f} mW")

    # Accesses of each memory: cycles with its chip enable high
    memories = sorted(name for name in leaves if kind_of(masters[name]) == "memory")
    accesses = {}
    for name in memories:
        key = f"{name}.ce_in"
        if key not in activity:
            failures.append(f"no activity for {key}")
            continue
        accesses[name] = activity[key][1] * cycles

    if failures:
        for failure in failures[:10]:
            print(f"FAIL clock split: {failure}", file=sys.stderr)
        return 1

    # Groups that add up to the clock network, internal and switching power apart
    gate_cells = sum(dynamic(name) for name in gates)
    gate_internal, gate_switching = parts(gates)
    repeaters_behind = sum(dynamic(name) for name in behind)
    behind_internal, behind_switching = parts(behind)

    def row(part, label, count, internal, switching):
        return [label, part, count, mw(internal), mw(switching), mw(internal + switching)]

    rows = []
    present = [sink for sink, _ in SINKS if share[sink] or pin_count[sink]]
    for sink, label in SINKS:
        if sink in present:
            rows.append(row("a", f"tree ahead of the gates, toward {label}", "",
                            share[sink] - share_switching[sink], share_switching[sink]))
    rows.append(row("b", "clock gates, their clock pins", f"{len(gates):,}", pins["gate pins"], 0.0))
    rows.append(row("b", "clock gates, the rest and their output nets", f"{len(gates):,}",
                    gate_internal - pins["gate pins"], gate_switching))
    rows.append(row("b", "repeaters behind the gates", f"{len(behind):,}", behind_internal, behind_switching))
    rows.append(row("b", "clock pins of the gated registers", f"{pin_count['gated']:,}", pins["gated"], 0.0))
    for sink, label in (("branch", "the pass-through branch's registers"), ("spare", "spare flops"),
                        ("ungated", "other ungated registers"), ("memory", "memories")):
        if pin_count[sink]:
            rows.append(row("c" if sink == "branch" else "", f"clock pins of {label}", f"{pin_count[sink]:,}",
                            pins[sink], 0.0))
    tree_dynamic = sum(dynamic(name) for name in children if name)
    whole = tree_dynamic + sum(pins.values()) - pins["gate pins"]
    added = sum(share.values()) + gate_cells + repeaters_behind + sum(pins.values()) - pins["gate pins"]
    if abs(added - whole) > 1e-6 * max(whole, 1.0):
        print(f"FAIL clock split: the groups add up to {added:.4f} mW, the clock network is {whole:.4f} mW",
              file=sys.stderr)
        return 1
    tree_internal, tree_switching = parts([name for name in children if name])
    rows.append(row("", "clock network", "", whole - tree_switching, tree_switching))

    title = args.title or f"``{args.level}``"
    out = [title, "-" * len(title), ""]
    out.append(f"The clock network draws {whole:.3f} mW of the run's {run['power_mw']:.3f} mW: {len(ahead):,} "
               f"repeaters ahead of the {len(gates):,} gates, {len(behind):,} behind them, over {cycles:,.0f} "
               f"cycles of {period:g} ns."
               + (f" {len(nested):,} of the gates {'is' if len(nested) == 1 else 'are'} clocked through another gate."
                  if nested else "") + "\n")
    out.append(list_table(["group", "part", "cells or pins", "internal (mW)", "switching (mW)", "power (mW)"], rows))

    summary = [["tree ahead of the gates", "a", f"{len(ahead):,}", mw(sum(share.values()))],
               ["gates, repeaters behind them, gated registers' clock pins", "b",
                f"{len(gates) + len(behind):,} cells, {pin_count['gated']:,} registers",
                mw(gate_cells + repeaters_behind + pins["gated"])]]
    if pin_count["branch"] or share["branch"]:
        summary.append(["pass-through branch, with its share of the tree", "c",
                        f"{pin_count['branch']:,} registers", mw(pins["branch"] + share["branch"])])
        summary.append(["of which repeaters that clock the branch alone", "c", f"{only_cells['branch']:,}",
                        mw(only["branch"])])
    out.append(list_table(["group", "part", "count", "power (mW)"], summary))

    if units:
        rows = [[f"``{unit}``", f"{found['registers']:,}", mw(found["pins"]), mw(unit_share[unit])]
                for unit, found in sorted(units.items(), key=lambda item: -item[1]["pins"])]
        rows.append(["total", f"{pin_count['ungated']:,}", mw(pins["ungated"]), mw(sum(unit_share.values()))])
        out.append(list_table(["unit", "other ungated registers", "clock pins (mW)", "share of the tree ahead (mW)"],
                              rows))

    if memories:
        rows = []
        for name in memories:
            fraction = accesses[name] / cycles
            rows.append([f"``{name}``", masters[name], mw(clock_pins[name][2]), f"{accesses[name]:,.0f}",
                         f"{100 * fraction:.1f}%", mw(clock_pins[name][2] * fraction)])
        total_pins = sum(clock_pins[name][2] for name in memories)
        total_accesses = sum(accesses.values())
        rows.append(["total", "", mw(total_pins), f"{total_accesses:,.0f}", "",
                     mw(sum(clock_pins[name][2] * accesses[name] / cycles for name in memories))])
        out.append(list_table(["memory", "macro", "clock pin (mW)", "accesses (ce_in high)", "of the cycles",
                               "clock pin in access cycles only (mW)"], rows))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
