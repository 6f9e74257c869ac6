#!/usr/bin/env python3
"""Workload power and static IR drop of both levels at another clock period, estimated from sign-off runs.

The same activity per cycle at a shorter period scales the timer's internal and switching power by the ratio of the
periods. Leakage and the limits' fixed power of each memory stay, and the top counts its tiles at the tile's
estimate. Static IR drop is scaled by the level's total power.
"""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def figures(run):
    path = Path(run) / "report.json"
    try:
        found = json.loads(path.read_text())["figures"]
        return {key: float(found[key]) for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                   "leakage_power_mw", "ir_drop_pct")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"power_1400: {path}: no power or IR figures ({error})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-run", required=True, help="the tile's sign-off run folder")
    parser.add_argument("--top-run", required=True, help="a top's sign-off run folder")
    parser.add_argument("--limits", required=True, help="the top's limits, for the memories' fixed power")
    parser.add_argument("--memories", required=True, help="MASTER=COUNT of the top's memories, comma separated")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--period-ps", type=float, default=741.0, help="period of the runs' workload")
    parser.add_argument("--target-ps", type=float, default=714.0)
    args = parser.parse_args()

    with open(args.limits, "rb") as file:
        macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    fixed = 0.0
    for entry in args.memories.split(","):
        master, count = entry.split("=")
        if master not in macro_mw:
            sys.exit(f"power_1400: {args.limits} gives no fixed power for {master}")
        fixed += float(macro_mw[master]) * int(count)

    scale = args.period_ps / args.target_ps
    tile, top = figures(args.tile_run), figures(args.top_run)
    rows = []
    estimates = {}
    for name, run, extra in (("dpd_tile", tile, 0.0), ("dpd_top", top, None)):
        dynamic = run["internal_power_mw"] + run["switching_power_mw"]
        own = dynamic + run["leakage_power_mw"]
        if extra is None:
            extra = fixed + args.tiles * tile["power_mw"]
            extra_target = fixed + args.tiles * estimates["dpd_tile"]
        else:
            extra_target = 0.0
        if abs(own + extra - run["power_mw"]) > 1e-3 * run["power_mw"]:
            sys.exit(f"power_1400: {name}'s parts ({own + extra:.3f} mW) do not add up to its power "
                     f"({run['power_mw']:.3f} mW)")
        estimate = dynamic * scale + run["leakage_power_mw"] + extra_target
        estimates[name] = estimate
        ir = run["ir_drop_pct"] * estimate / run["power_mw"]
        rows.append((name, run["power_mw"], estimate, run["ir_drop_pct"], ir))

    print(f"| level | power at {args.period_ps:.0f} ps | estimate at {args.target_ps:.0f} ps | "
          f"static IR at {args.period_ps:.0f} ps | estimate at {args.target_ps:.0f} ps |")
    print("|---|---|---|---|---|")
    for name, power, estimate, ir, ir_estimate in rows:
        print(f"| {name} | {power:.2f} mW | {estimate:.2f} mW | {ir:.3f}% | {ir_estimate:.3f}% |")


if __name__ == "__main__":
    main()
