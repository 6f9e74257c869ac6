#!/usr/bin/env python3
"""Checks the ECO's design file against the base design and writes what eco.mk builds and runs from it."""

import argparse
import json
import sys


def load(path):
    with open(path) as handle:
        return json.load(handle)


def moved(paths, copy):
    return [f"{copy}/{path}" for path in paths]


def problems(eco, base, copy):
    found = []
    if eco["files"] != moved(base["files"], copy):
        found.append(f"its RTL is not the base RTL in {copy}")
    if eco["bench"]["files"] != moved(base["bench"]["files"], copy):
        found.append(f"its bench files are not the base bench files in {copy}")
    if eco["bench"]["data"] != moved(base["bench"]["data"], copy):
        found.append(f"its bench data is not the base bench data in {copy}")
    if eco["model"] != f"{copy}/{base['model']}":
        found.append(f"its model is not the base model in {copy}")
    if eco["bench"].get("defines", {}).get("DPD_CASES") != f'"{copy}/tests/cases"':
        found.append(f"its bench does not read the cases in {copy}")

    runs = eco["bench"]["plusargs"]
    missing = [run for run in base["bench"]["plusargs"] if run not in runs]
    if missing:
        found.append(f"it leaves out the base runs {', '.join(missing)}")
    if len(runs) <= len(base["bench"]["plusargs"]):
        found.append("it adds no run")

    # everything else as in the base
    rest = {key: value for key, value in eco.items() if key not in ("files", "bench", "model")}
    base_rest = {key: value for key, value in base.items() if key not in ("files", "bench", "model")}
    if rest != base_rest:
        found.append("it differs from the base outside the sources, bench and model")
    bench = {key: value for key, value in eco["bench"].items() if key not in ("files", "data", "plusargs", "defines")}
    base_bench = {key: value for key, value in base["bench"].items() if key not in ("files", "data", "plusargs")}
    if bench != base_bench:
        found.append("its bench differs from the base bench outside files, data, runs and defines")
    return found


def verilator_arguments(design, bench):
    lines = [f"--top-module {bench['top']}"]
    # An argument file drops bare double quotes, so a string define keeps its own as \"
    lines += [f"-D{name}={value}".replace('"', '\\"') for name, value in bench.get("defines", {}).items()]
    lines += design["files"] + bench["files"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", required=True, help="the ECO's design file")
    parser.add_argument("--base", required=True, help="the base design file")
    parser.add_argument("--copy", required=True, help="the patched copy, from the project's root")
    parser.add_argument("--bench", help="Verilator arguments of the bench on the patched RTL, to this file")
    parser.add_argument("--base-bench", help="Verilator arguments of the patched bench on the base RTL, to this file")
    parser.add_argument("--runs", help="the bench runs, one a line, to this file")
    args = parser.parse_args()

    eco = load(args.eco)
    base = load(args.base)
    found = problems(eco, base, args.copy)
    if found:
        for problem in found:
            print(f"{args.eco}: {problem}", file=sys.stderr)
        sys.exit(1)

    outputs = {
        args.bench: verilator_arguments(eco, eco["bench"]),
        args.base_bench: verilator_arguments(base, eco["bench"]),
        args.runs: eco["bench"]["plusargs"],
    }
    for path, lines in outputs.items():
        if path:
            with open(path, "w") as out:
                out.writelines(f"{line}\n" for line in lines)


if __name__ == "__main__":
    main()
