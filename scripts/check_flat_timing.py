#!/usr/bin/env python3
"""Flat timing of the top with its tiles: setup at SS, hold at SS and FF, on neighbour, top-to-tile, port and inner
paths."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).with_name("flat_timing.tcl")

# Extraction of one level when the flow has written no SPEF
EXTRACT = """foreach lef $::env(LEFS) {{ read_lef $lef }}
read_def {definition}
extract_parasitics -ext_model_file {rules}
write_spef {spef}
"""


def tile_instances(netlist, tile):
    names = []
    with open(netlist) as file:
        for line in file:
            match = re.match(rf"\s*{tile}\s+(\S+)\s*\(", line)
            if match:
                names.append(match.group(1).lstrip("\\"))
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])


def port_buses(netlist, top):
    """Input and output buses of the top module, by name."""
    buses = {"input": [], "output": []}
    inside = False
    with open(netlist) as file:
        for line in file:
            if re.match(rf"\s*module\s+{top}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?([^;]+);", line)
                if match:
                    buses[match.group(1)] += [name.strip().lstrip("\\") for name in match.group(2).split(",")]
    return buses


def run(command, log, environment):
    """Exit code, seconds and peak memory (GB) of one session."""
    started = time.time()
    with open(log, "w") as file:
        process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, env=environment)
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    return process.returncode, time.time() - started, usage.ru_maxrss / 1e6


def expected_groups(tiles, buses):
    groups = [f"neighbour {west} {east}" for west, east in zip(tiles, tiles[1:])]
    groups.append(f"top to {tiles[0]} west")
    groups += [f"top to {tile} controls" for tile in tiles]
    groups.append(f"{tiles[-1]} east to top")
    groups += [f"{direction} {bus}" for direction in ("input", "output") for bus in buses[direction]]
    groups.append("ending in top")
    groups += [f"ending in {tile}" for tile in tiles]
    groups.append("whole design")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", help="the top's parasitics; extracted from --top-def when missing")
    parser.add_argument("--tile-spef", help="the tile's parasitics; extracted from --tile-def when missing")
    parser.add_argument("--top-def")
    parser.add_argument("--tile-def")
    parser.add_argument("--lef", action="append", default=[], help="LEFs for extraction")
    parser.add_argument("--rules", help="extraction rules of the kit")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time placed netlists with ideal clocks and no wires, as a trial")
    parser.add_argument("--ss-lib", action="append", required=True)
    parser.add_argument("--ff-lib", action="append", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", default="func", help="functional mode of the constraints")
    parser.add_argument("--top", default="dpd_top")
    parser.add_argument("--tile", default="dpd_tile")
    parser.add_argument("--copies", type=int, help="tile copies the top must hold")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in (args.top_netlist, args.tile_netlist, args.sdc):
        if not os.path.exists(path):
            print(f"FAIL flat timing: {path} is missing")
            return 1
    tiles = tile_instances(args.top_netlist, args.tile)
    if not tiles:
        print(f"FAIL flat timing: no {args.tile} instance in {args.top_netlist}")
        return 1
    if args.copies is not None and len(tiles) != args.copies:
        print(f"FAIL flat timing: {len(tiles)} copies of {args.tile} in {args.top_netlist}, not {args.copies}")
        return 1
    buses = port_buses(args.top_netlist, args.top)
    if not buses["input"] or not buses["output"]:
        print(f"FAIL flat timing: no ports of {args.top} in {args.top_netlist}")
        return 1
    groups = expected_groups(tiles, buses)

    # Parasitics: the flow's SPEF, else extraction from the final DEF with the kit's rules
    environment = dict(os.environ)
    spefs = ["", ""]
    if not args.no_parasitics:
        for index, (spef, definition, level) in enumerate(((args.top_spef, args.top_def, "top"),
                                                            (args.tile_spef, args.tile_def, "tile"))):
            if spef and os.path.exists(spef):
                spefs[index] = spef
                continue
            if not definition or not os.path.exists(definition) or not args.rules or not args.lef:
                print(f"FAIL flat timing: no SPEF of the {level} ({spef}) and no DEF, LEFs and rules to extract one")
                return 1
            extracted = work / f"{level}.spef"
            script = work / f"extract_{level}.tcl"
            script.write_text(EXTRACT.format(definition=definition, rules=args.rules, spef=extracted))
            environment["LEFS"] = " ".join(args.lef)
            print(f"flat timing: extracting the {level} from {definition}")
            code, _, _ = run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                             work / f"extract_{level}.log", environment)
            if code != 0 or not extracted.exists():
                print(f"FAIL flat timing: extraction of the {level} failed, see {work / f'extract_{level}.log'}")
                return 1
            spefs[index] = str(extracted)

    if args.no_parasitics:
        basis = "placed netlists without parasitics and with ideal clocks, a trial and not a sign-off figure"
    else:
        basis = f"parasitics {spefs[0]} and {spefs[1]}, propagated clocks"
    print(f"flat timing: {args.top_netlist} with {len(tiles)} copies of {args.tile_netlist}; {basis}; mode {args.mode}")

    # One session per corner: setup and hold at SS, hold at FF
    results = {}
    failures = []
    notes = []
    sessions = []
    for corner, libs, checks in (("ss", args.ss_lib, "both"), ("ff", args.ff_lib, "min")):
        environment.update({
            "TOP": args.top, "TOP_NETLIST": args.top_netlist, "TILE_NETLIST": args.tile_netlist, "TOP_SPEF": spefs[0],
            "TILE_SPEF": spefs[1], "LIBS": " ".join(libs), "SDC": args.sdc, "CHECKS": checks,
            "CLOCKS": "ideal" if args.no_parasitics else "propagated", "TILES": " ".join(tiles),
            "REPORT": str(work / f"{corner}.tsv"), "PATHS": str(work / f"{corner}.paths"), "MODE": args.mode,
        })
        log = work / f"{corner}.log"
        code, seconds, memory = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                     str(SCRIPT)], log, environment)
        sessions.append(f"{corner} session {seconds:.0f} s, peak {memory:.2f} GB")
        print(f"flat timing: {sessions[-1]}, log {log}")
        if code != 0:
            print(f"FAIL flat timing: the {corner} session stopped, see {log}")
            return 1

        # Parasitics that name pins, nets or instances the netlists lack mean the two do not belong together.
        text = log.read_text()
        mismatches = len(re.findall(r"^Warning 16(48|49|50|51|52)\b", text, re.M))
        if mismatches:
            print(f"FAIL flat timing: {mismatches} parasitic entries match nothing in the netlists, see {log}")
            return 1
        if spefs[0]:
            annotation = (work / f"{corner}.tsv.annotation").read_text()
            counts = re.search(r"with loads (\d+), without loads (\d+), partly annotated (\d+)", annotation)
            if not counts:
                print(f"FAIL flat timing: no annotation count in {work / f'{corner}.tsv.annotation'}")
                return 1
            loaded, unloaded, partial = (int(value) for value in counts.groups())
            print(f"flat timing: {corner}: {loaded} loaded nets without parasitics, {partial} partly annotated; "
                  f"{unloaded} unused outputs without them, as expected")
            if loaded or partial:
                failures.append(f"{corner}: {loaded + partial} loaded nets lack parasitics, see "
                                f"{work / f'{corner}.tsv.annotation'}")

        # The register that the port budgets count from, as the constraints chose it in this session
        constraints = (work / f"{corner}.tsv.sdc").read_text()
        references = sorted(set(re.findall(r"-reference_pin \[get_pins (?:\{([^}]*)\}|(\S+))\]", constraints)))
        references = [braced or plain for braced, plain in references]
        print(f"flat timing: {corner}: port budgets count from "
              f"{', '.join(references) if references else 'the clock edge, without a reference register'}")

        # Every group of every check once, each with a path, unless it is the clock or held by case analysis
        wanted = [(check, group) for check in (("max", "min") if checks == "both" else ("min",)) for group in groups]
        found = {}
        for line in (work / f"{corner}.tsv").read_text().splitlines():
            fields = line.split("\t")
            if len(fields) < 3 or (fields[0], fields[1]) in found:
                print(f"FAIL flat timing: unreadable or repeated line in {work / f'{corner}.tsv'}: {line}")
                return 1
            found[(fields[0], fields[1])] = fields[2:]
        missing = [f"{check} {group}" for check, group in wanted if (check, group) not in found]
        stray = [f"{check} {group}" for check, group in found if (check, group) not in wanted]
        if missing or stray:
            print(f"FAIL flat timing: the {corner} session reported {len(found)} groups against {len(wanted)}; "
                  f"missing {missing[:5]}, unexpected {stray[:5]}")
            return 1
        for (check, group), fields in found.items():
            label = ("setup" if check == "max" else "hold") + f" {corner.upper()}"
            if fields[0] == "clock" and group.startswith("input "):
                results[(group, label)] = "clock"
                continue
            if fields[0] == "held" and group.startswith(("input ", "output ")):
                results[(group, label)] = f"held {fields[1]}"
                notes.append(f"{label} {group}: held at {fields[1]} by case analysis, no paths")
                continue
            if fields[0] == "none":
                results[(group, label)] = None
                failures.append(f"{label} {group}: no path")
                continue
            slack, endpoints, failing = float(fields[0]), int(fields[1]), int(fields[2])
            results[(group, label)] = (slack, endpoints, failing, fields[3], fields[4])
            if slack < 0:
                failures.append(f"{label} {group}: {slack:.1f} ps, {failing} of {endpoints} endpoints, "
                                f"{fields[3]} to {fields[4]}")

    # Worst slack (ps) and failing endpoints of each group
    labels = ["setup SS", "hold SS", "hold FF"]
    lines = [f"{'group':34}" + "".join(f"{label:>22}" for label in labels)]
    for group in groups:
        cells = []
        for label in labels:
            entry = results.get((group, label))
            if entry is None:
                cell = "no path"
            elif isinstance(entry, str):
                cell = entry
            else:
                cell = f"{entry[0]:.1f} ({entry[2]}/{entry[1]})"
            cells.append(f"{cell:>22}")
        lines.append(f"{group:34}" + "".join(cells))
    lines.append("slack in ps (failing endpoints/endpoints); " + "; ".join(sessions))
    (work / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for note in notes:
        print(f"  {note}")
    for failure in failures:
        print(f"  {failure}")
    trial = " (trial without parasitics)" if args.no_parasitics else ""
    if failures:
        print(f"FAIL flat timing{trial}: {len(failures)} faults, paths in {work}/ss.paths and ff.paths")
        return 1
    print(f"PASS flat timing{trial}: every group meets setup at SS and hold at SS and FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
