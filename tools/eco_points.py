#!/usr/bin/env python3
"""Changed registers of an ECO from eqcheck's two reports on the base's synthesis against the patched copy's.

The sweep (search: points) lists every compare point that seems to differ and every one left undecided; the proof
(the default search) must end NOT-EQUIVALENT with each of its differences among the swept ones. The list is
written only if nothing is undecided and it equals the expected registers exactly.

With --traced, one report alone must end NOT-EQUIVALENT with a trace at each expected register and at no other. Where
eqcheck stopped after the first differences, the other points are left undecided, and the line says how many.
"""

import argparse
import json
import re
import sys


def point_names(entries, side):
    names = set()
    for entry in entries:
        name = entry[side]
        if not name.endswith(":data"):
            raise ValueError(f"compare point {name} is not a register's data input")
        names.add(name[: -len(":data")])
    return names


def swept_points(path, sweep):
    """Registers whose data differ in a sweep that leaves no point undecided.

    The sweep's verdict names each point that differs or stays open. Its diagnosis also counts as undecided the points
    that its own simulation did not reach, which varied with the machine's load (0 on an idle machine, 2,930 beside
    CI's other steps, for the same verdict), so the verdict is read."""
    reasons = [reason for reason in sweep.get("reasons") or [] if reason.get("code") == "points-left"]
    if sweep.get("verdict") != "INCONCLUSIVE" or len(reasons) != 1:
        raise ValueError(f"{path}: verdict {sweep.get('verdict')} without one points-left reason")
    reason = reasons[0]
    match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", reason.get("detail", ""))
    if not match:
        raise ValueError(f"{path}: unread points-left detail '{reason.get('detail')}'")
    differing, undecided = int(match.group(1)), int(match.group(2))
    objects = reason.get("objects") or []
    if undecided != 0:
        raise ValueError(f"{path}: {undecided} compare points undecided")
    if reason.get("objects_count") != len(objects):
        raise ValueError(f"{path}: {reason.get('objects_count')} points left, {len(objects)} listed")
    names = []
    for entry in objects:
        kind, _, name = entry.partition(" ")
        if kind != "differs":
            raise ValueError(f"{path}: point {name} is left as '{kind}'")
        names.append({"golden": name, "candidate": name})
    if len(names) != differing:
        raise ValueError(f"{path}: {differing} points differ, {len(names)} listed")
    return point_names(names, "candidate")


def check_traced(path, expected):
    report = json.load(open(path))
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        raise ValueError(f"{path}: verdict {report.get('verdict')} (exit {report.get('exit_code')}), "
                         f"not NOT-EQUIVALENT")
    comparison = report.get("comparison") or {}
    differences = comparison.get("differences") or []
    if comparison.get("differences_found") != len(differences):
        raise ValueError(f"{path}: {comparison.get('differences_found')} differences found, "
                         f"{len(differences)} listed")
    # eqcheck 0.14.0 stops once its simulation has found differences, and marks the list as cut short: the other
    # points stay undecided in this report.
    undecided = (report.get("diagnosis") or {}).get("undecided", 0) if comparison.get("differences_truncated") else 0
    for difference in differences:
        if not difference.get("witness") or difference.get("frames", 0) < 1:
            raise ValueError(f"{path}: no trace for {difference.get('candidate')}")
    shown = point_names(differences, "candidate")
    if point_names(differences, "golden") != shown:
        raise ValueError(f"{path}: the two designs' differing points have different names")
    if shown != set(expected):
        raise ValueError(f"{path}: differences {sorted(shown)}, expected exactly {sorted(expected)}")
    rest = f"; {undecided} other compare points left undecided" if comparison.get("differences_truncated") else ""
    print(f"eco points: {len(shown)} registers differ, each shown by a trace: {' '.join(sorted(shown))}{rest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sweep", help="report.json of the sweep")
    parser.add_argument("--proof", help="report.json of the proof")
    parser.add_argument("--traced", help="report.json that must show exactly the expected registers by traces")
    parser.add_argument("--expected", required=True, nargs="+", help="registers that the change must touch")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.traced:
        check_traced(args.traced, args.expected)
        return
    if not (args.sweep and args.proof and args.out):
        parser.error("--sweep, --proof and --out are required without --traced")

    sweep = json.load(open(args.sweep))
    proof = json.load(open(args.proof))
    swept = swept_points(args.sweep, sweep)

    if proof.get("verdict") != "NOT-EQUIVALENT":
        raise ValueError(f"{args.proof}: verdict {proof.get('verdict')}, not NOT-EQUIVALENT")
    shown = point_names(proof.get("comparison", {}).get("differences", []), "candidate")
    if not shown or not shown <= swept:
        raise ValueError(f"{args.proof}: differences {sorted(shown)} are not among the swept points")

    expected = set(args.expected)
    if swept != expected:
        raise ValueError(f"changed registers {sorted(swept)}, expected exactly {sorted(expected)}")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(swept)))
    print(f"eco points: {len(swept)} registers differ, as expected: {' '.join(sorted(swept))} "
          f"({len(shown)} shown by a trace)")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, OSError, json.JSONDecodeError) as error:
        print(f"eco points: {error}", file=sys.stderr)
        sys.exit(1)
