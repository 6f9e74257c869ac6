#!/usr/bin/env python3
"""A short text excerpt of a sign-off report.json: each check's status, and the items of the layout's checks."""
import argparse
import json
import re
import sys

DETAILED = ("equiv", "rtl", "routing", "power", "ir", "drc", "lvs", "slack", "clocks", "levels")
FIGURES = (r"^(setup|hold)_slack_func_(SS|FF)_ns|^clock_(latency|skew)_ns|^port_skew|^clock_slew|^power_mw|^ir_drop_pct"
           r"|^drc_violations|^router_violations|^(die|cell|macro)_area|^utilisation|^placed_cells|^wire_length_um"
           r"|^all_levels_cells")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="what was run, for the first line")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)

    lines = [f"Written by scripts/signoff_excerpt.py from the report.json of {args.title}", "",
             f"verdict: {report['verdict']}", ""]
    for name, check in report["checks"].items():
        lines.append(f"{check['status'].upper():6} {name}")
        if name not in DETAILED and check["status"] in ("pass", "n/a"):
            continue
        for item in check.get("items", []):
            if name == "slack" and not re.search(r"/func/(SS|FF)$", item["name"]):
                continue
            text = re.sub(r"/\S*/build/\S*/", "", item.get("text", ""))
            lines.append(f"         {item['status']:5} {item['name']}: {text[:160]}")
    lines += ["", "figures:"]
    for key, value in report.get("figures", {}).items():
        if re.match(FIGURES, key):
            lines.append(f"  {key} = {value:.6g}" if isinstance(value, float) else f"  {key} = {value}")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
