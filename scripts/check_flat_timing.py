#!/usr/bin/env python3
"""Flat timing of the top with its tiles: setup at SS, hold at SS and FF, on neighbour, top-to-tile and inner paths."""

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


def run(command, log, environment):
    with open(log, "w") as file:
        return subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment).returncode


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
    parser.add_argument("--top", default="dpd_top")
    parser.add_argument("--tile", default="dpd_tile")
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
            code = run(["openroad", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                       work / f"extract_{level}.log", environment)
            if code != 0 or not extracted.exists():
                print(f"FAIL flat timing: extraction of the {level} failed, see {work / f'extract_{level}.log'}")
                return 1
            spefs[index] = str(extracted)

    if args.no_parasitics:
        basis = "placed netlists without parasitics and with ideal clocks, a trial and not a sign-off figure"
    else:
        basis = f"parasitics {spefs[0]} and {spefs[1]}, propagated clocks"
    print(f"flat timing: {args.top_netlist} with {len(tiles)} copies of {args.tile_netlist}; {basis}")

    # One session per corner: setup and hold at SS, hold at FF
    results = {}
    failures = []
    for corner, libs, checks in (("ss", args.ss_lib, "both"), ("ff", args.ff_lib, "min")):
        environment.update({
            "TOP": args.top, "TOP_NETLIST": args.top_netlist, "TILE_NETLIST": args.tile_netlist, "TOP_SPEF": spefs[0],
            "TILE_SPEF": spefs[1], "LIBS": " ".join(libs), "SDC": args.sdc, "CHECKS": checks,
            "CLOCKS": "ideal" if args.no_parasitics else "propagated", "TILES": " ".join(tiles),
            "REPORT": str(work / f"{corner}.tsv"), "PATHS": str(work / f"{corner}.paths"),
        })
        started = time.time()
        code = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPT)],
                   work / f"{corner}.log", environment)
        print(f"flat timing: {corner} session took {time.time() - started:.0f} s, log {work / f'{corner}.log'}")
        if code != 0:
            print(f"FAIL flat timing: the {corner} session stopped, see {work / f'{corner}.log'}")
            return 1

        # Parasitics that name pins, nets or instances the netlists lack mean the two do not belong together.
        log = (work / f"{corner}.log").read_text()
        mismatches = len(re.findall(r"^Warning 16(48|49|50|51|52)\b", log, re.M))
        if mismatches:
            print(f"FAIL flat timing: {mismatches} parasitic entries match nothing in the netlists, "
                  f"see {work / f'{corner}.log'}")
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
        expected = (len(tiles) - 1 + 2 + 2 * len(tiles) + 1) * (2 if checks == "both" else 1)
        lines = (work / f"{corner}.tsv").read_text().splitlines()
        if len(lines) != expected:
            print(f"FAIL flat timing: the {corner} session reported {len(lines)} of {expected} groups")
            return 1
        for line in lines:
            fields = line.split("\t")
            check, group = fields[0], fields[1]
            label = ("setup" if check == "max" else "hold") + f" {corner.upper()}"
            if fields[2] == "none":
                results[(group, label)] = None
                if group.startswith("neighbour"):
                    failures.append(f"{label}: no path between {group[10:]}")
                continue
            slack = float(fields[2])
            results[(group, label)] = (slack, fields[3], fields[4])
            if slack < 0:
                failures.append(f"{label} {group}: {slack:.1f} ps, {fields[3]} to {fields[4]}")

    labels = ["setup SS", "hold SS", "hold FF"]
    groups = list(dict.fromkeys(group for group, _ in results))
    print(f"{'worst slack (ps)':34}" + "".join(f"{label:>11}" for label in labels))
    for group in groups:
        cells = []
        for label in labels:
            entry = results.get((group, label))
            cells.append(f"{'no path' if entry is None else f'{entry[0]:.1f}':>11}")
        print(f"{group:34}" + "".join(cells))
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
