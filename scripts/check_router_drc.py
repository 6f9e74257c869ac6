#!/usr/bin/env python3
"""Fails on violations in a level's final router DRC report or antenna report unless signoff/pending lists them."""
import argparse
import re
import sys

from check_stage_slack import pending_keys

# The router writes three lines a violation, and the antenna check a block of lines a net
DRC_LINES = [
    re.compile(r"^violation type: .+$"),
    re.compile(r"^\tsrcs:( \S+)*$"),
    re.compile(r"^\tbbox = \( ?-?[\d.]+, -?[\d.]+ ?\) - \( ?-?[\d.]+, -?[\d.]+ ?\) on Layer \S+$"),
]
ANTENNA_LINES = [
    re.compile(r"^Net: \S+$"),
    re.compile(r"^  Pin: +\S+ \(\S+\)$"),
    re.compile(r"^    Layer: \S+$"),
    re.compile(r"^      (Partial|Cumulative) area ratio: +-?[\d.]+$"),
    re.compile(r"^      Required ratio: +-?[\d.]+ \((Gate|Cumulative|Side|Cumulative side) area\) ?(\(VIOLATED\))?$"),
    re.compile(r"^$"),
]


def count(path, lines, first):
    """Entries in a report (lines that match 'first'); any line that no pattern reads is an error."""
    entries = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not any(pattern.match(line) for pattern in lines):
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            entries += bool(first.match(line))
    return entries


def judge(key, found, what, keys):
    if found == 0:
        if key in keys:
            print(f"FAIL {key}: no {what}, so its pending row must go")
            return False
        print(f"PASS {key}: 0 {what}")
        return True
    if key in keys:
        print(f"OPEN {key}: {found} {what}, pending: {keys[key]}")
        return True
    print(f"FAIL {key}: {found} {what} and no pending row")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's DRC report of the final layout")
    parser.add_argument("--antenna", required=True, help="the antenna report of the final layout")
    parser.add_argument("--level", required=True, help="names the pending rows router_drc_LEVEL and antenna_LEVEL")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        keys = pending_keys(args.pending)
        violations = count(args.drc, DRC_LINES, DRC_LINES[0])
        nets = count(args.antenna, ANTENNA_LINES, ANTENNA_LINES[0])
    except (OSError, ValueError) as error:
        print(f"FAIL router_drc_{args.level}: {error}")
        return 1

    passed = judge(f"router_drc_{args.level}", violations, "router DRC violations", keys)
    passed &= judge(f"antenna_{args.level}", nets, "nets with antenna violations", keys)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
