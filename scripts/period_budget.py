#!/usr/bin/env python3
"""Setup endpoints of scripts/period_budget.tcl by class: failing count, worst slack and TNS."""
import argparse
import csv
import re
import sys
from collections import defaultdict

TILE_PORTS_NEAR = re.compile(r"^(west_left_col|west_left_flags|west_right_col|west_right_flags|west_best|pipe_en|rst_n)")
TOP_STREAM_IN = re.compile(r"^s_axis_")
CONFIGURATION = re.compile(r"^u_stream_in\.(cfg_|pending_)")


def unit(name):
    """First level of a flattened instance name, or the port's name without its index."""
    if "/" not in name:
        return re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0]
    first = re.split(r"\.(?![^\[]*\])", instance.lstrip("\\"))[0]
    if first.endswith("_reg") or "$" in first or len(instance.split(".")) == 1:
        return "top"
    return re.sub(r"\[\d+\]$", "[*]", first)


def classify(level, row):
    start_kind, start, end_kind, end = row["start_kind"], row["start"], row["end_kind"], row["end"]
    if end_kind == "gate" and not end.endswith("/CLK"):
        return f"clock-gate enable, {unit(end)}"
    if level == "tile":
        if start_kind == "port":
            group = "near" if TILE_PORTS_NEAR.match(start) else "far"
            return f"tile input port ({group} budget), {unit(end)}"
        if end_kind == "port":
            return f"tile output port, {unit(start)}"
        return f"tile register to register, {unit(end)}"
    if start_kind == "port" and end_kind == "port":
        return "port to port"
    if start_kind == "port":
        if TOP_STREAM_IN.match(start):
            if CONFIGURATION.match(end.lstrip("\\")):
                return "input stream into configuration registers"
            return f"input stream, {unit(end)}"
        if start.startswith("pt_in"):
            return "pass-through in"
        return f"input {unit(start)}, {unit(end)}"
    if end_kind == "port":
        if end.startswith("pt_out"):
            return "pass-through out"
        if end.startswith("m_axis") or end.startswith("s_axis"):
            return "output stream"
        return f"output {unit(end)}"
    if start_kind == "tile" and end_kind == "tile":
        return "neighbour (tile to tile)"
    if start_kind == "tile":
        return f"tile out to top, {unit(end)}"
    if end_kind == "tile":
        return f"top into tile, {unit(start)}"
    if start_kind == "memory":
        return f"memory read, {unit(end)}"
    if end_kind == "memory":
        return f"memory write, {unit(start)}"
    return f"top register to register, {unit(end)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--endpoints", required=True, help="table of scripts/period_budget.tcl")
    args = parser.parse_args()

    with open(args.endpoints, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if rows and set(rows[0]) != {"slack_ps", "start_kind", "start", "end_kind", "end"}:
        sys.exit(f"period_budget: unexpected columns in {args.endpoints}")
    classes = defaultdict(list)
    for row in rows:
        classes[classify(args.level, row)].append((float(row["slack_ps"]), row))
    print(f"{'class':58} {'failing':>7} {'WNS ps':>8} {'TNS ps':>9}  worst endpoint")
    for name, entries in sorted(classes.items(), key=lambda item: min(s for s, _ in item[1])):
        worst = min(entries, key=lambda entry: entry[0])
        failing = [s for s, _ in entries if s < 0]
        print(f"{name:58} {len(failing):7d} {worst[0]:8.1f} {sum(failing):9.1f}  "
              f"{worst[1]['start']} -> {worst[1]['end']}")
    failing = [s for entries in classes.values() for s, _ in entries if s < 0]
    print(f"{'all':58} {len(failing):7d} {min(failing, default=0):8.1f} {sum(failing):9.1f}")


if __name__ == "__main__":
    main()
