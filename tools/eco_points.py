#!/usr/bin/env python3
"""Changed registers of an ECO from eqcheck's two reports on the base's synthesis against the patched copy's.

The sweep (search: points) lists every compare point that seems to differ and every one left undecided; the proof
(the default search) must end NOT-EQUIVALENT with each of its differences among the swept ones. The list is
written only if nothing is undecided and it equals the expected registers exactly.
"""

import argparse
import json
import sys


def point_names(entries, side):
    names = set()
    for entry in entries:
        name = entry[side]
        if not name.endswith(":data"):
            raise ValueError(f"compare point {name} is not a register's data input")
        names.add(name[: -len(":data")])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sweep", required=True, help="report.json of the sweep")
    parser.add_argument("--proof", required=True, help="report.json of the proof")
    parser.add_argument("--expected", required=True, nargs="+", help="registers that the change must touch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sweep = json.load(open(args.sweep))
    proof = json.load(open(args.proof))
    diagnosis = sweep.get("diagnosis") or {}
    if "failing" not in diagnosis or "undecided" not in diagnosis:
        raise ValueError(f"{args.sweep}: no diagnosis with failing and undecided points")
    if diagnosis["undecided"] != 0:
        raise ValueError(f"{args.sweep}: {diagnosis['undecided']} compare points undecided")
    if diagnosis.get("failing_found") != len(diagnosis["failing"]):
        raise ValueError(f"{args.sweep}: {diagnosis.get('failing_found')} points differ, "
                         f"{len(diagnosis['failing'])} listed")
    swept = point_names(diagnosis["failing"], "candidate")
    if point_names(diagnosis["failing"], "golden") != swept:
        raise ValueError(f"{args.sweep}: the two designs' differing points have different names")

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
