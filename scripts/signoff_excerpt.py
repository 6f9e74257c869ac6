#!/usr/bin/env python3
"""A short text excerpt of a sign-off report.json: each check's status, and the items of the layout's checks."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

DETAILED = ("equiv", "rtl", "routing", "power", "ir", "drc", "lvs", "slack", "clocks", "levels")
FIGURES = (r"^(setup|hold)_slack_func_(SS|FF)_ns|^clock_(latency|skew)_ns|^port_skew|^clock_slew|^power_mw|^ir_drop_pct"
           r"|^drc_violations|^router_violations|^(die|cell|macro)_area|^utilisation|^placed_cells|^wire_length_um"
           r"|^all_levels_cells")
ABSOLUTE = re.compile(r"(?<![\w.$\]\[/-])/[\w.+@-]+(?:/[\w.+@-]+)+/?")


def known_folders(root, report):
    """Machine folders that stand for the repository, its build link and the report's folder, longest first"""
    root = Path(root).absolute()
    folders = {}
    for place in (root, root / "build", Path(report).absolute().parent):
        try:
            name = place.relative_to(root).as_posix()
        except ValueError:
            continue
        for form in (str(place), os.path.realpath(place)):
            folders[form] = "" if name == "." else name
    return sorted(folders.items(), key=lambda pair: len(pair[0]), reverse=True)


def relocate(text, folders):
    def local(match):
        path = match.group(0)
        ending = path[len(path.rstrip(".")):]
        path = path.rstrip(".")
        for folder, name in folders:
            if path == folder or path.startswith(folder + "/"):
                return "/".join(part for part in (name, path[len(folder):].strip("/")) if part) + ending
        # A folder of this machine outside the repository keeps only the file name.
        return path.rstrip("/").rsplit("/", 1)[-1] + ending
    return ABSOLUTE.sub(local, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--title", required=True, help="what was run, for the first line")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent,
                        help="repository of the run, whose build/ link held the report (this repository unless given)")
    args = parser.parse_args()
    folders = known_folders(args.root, args.report)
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
            text = relocate(item.get("text", ""), folders)
            lines.append(f"         {item['status']:5} {item['name']}: {text[:160]}")
    lines += ["", "figures:"]
    for key, value in report.get("figures", {}).items():
        if re.match(FIGURES, key):
            lines.append(f"  {key} = {value:.6g}" if isinstance(value, float) else f"  {key} = {value}")
    print(relocate("\n".join(lines), folders))
    return 0


if __name__ == "__main__":
    sys.exit(main())
