#!/usr/bin/env python3
"""Fails on negative setup or hold slack in a flow stage report unless signoff/pending lists it."""
import argparse
import re
import sys


def read_wns(report, kinds):
    """Worst slack (ps) by kind, max for setup and min for hold, from the report's 'wns' lines."""
    found = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^wns (max|min) (-?\d+(\.\d+)?)$", line.strip())
            if match and match.group(1) in kinds and match.group(1) not in found:
                found[match.group(1)] = float(match.group(2))
    for kind in kinds:
        if kind not in found:
            raise ValueError(f"{report}: no 'wns {kind}' line")
    return found


def pending_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--key", required=True,
                        help="the pending row that may list a setup miss; a hold miss's row adds '_hold'")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    kinds = ["max", "min"]
    try:
        worst = read_wns(args.report, kinds)
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.key}: {error}")
        return 1

    failed = False
    for kind in kinds:
        key = args.key if kind == "max" else f"{args.key}_hold"
        check = "setup" if kind == "max" else "hold"
        wns = worst[kind]
        if wns >= 0:
            if key in keys:
                print(f"FAIL {key}: {check} slack {wns} ps is met, so its pending row must go")
                failed = True
            else:
                print(f"PASS {key}: worst {check} slack {wns} ps")
        elif key in keys:
            print(f"OPEN {key}: worst {check} slack {wns} ps, pending: {keys[key]}")
        else:
            print(f"FAIL {key}: worst {check} slack {wns} ps and no pending row")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
