#!/usr/bin/env python3
"""Fails on negative setup slack in a flow stage report unless signoff/pending lists it."""
import argparse
import re
import sys


def read_wns(report):
    with open(report) as handle:
        for line in handle:
            match = re.match(r"^wns max (-?\d+(\.\d+)?)\s*$", line.strip())
            if match:
                return float(match.group(1))
    raise ValueError(f"{report}: no 'wns max' line")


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
    parser.add_argument("--key", required=True, help="the pending row that may list a miss")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        wns = read_wns(args.report)
        keys = pending_keys(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.key}: {error}")
        return 1

    if wns >= 0:
        if args.key in keys:
            print(f"FAIL {args.key}: slack {wns} ps is met, so its pending row must go")
            return 1
        print(f"PASS {args.key}: worst setup slack {wns} ps")
        return 0
    if args.key in keys:
        print(f"OPEN {args.key}: worst setup slack {wns} ps, pending: {keys[args.key]}")
        return 0
    print(f"FAIL {args.key}: worst setup slack {wns} ps and no pending row")
    return 1


if __name__ == "__main__":
    sys.exit(main())
