#!/usr/bin/env python3
"""Build the top's bench with the premise checks and run it, the design's runs by default."""

import argparse
import json
import os
import re
import subprocess
import sys

FAILURE = re.compile(r"%Error|Assertion failed|BENCH FAIL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/dpd_top.json")
    parser.add_argument("--checks", action="append", help="checks bound into the design; default: the premises")
    parser.add_argument("--rtl", help="folder whose files replace those of rtl/ with the same name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", action="append", help="plusargs of one run; default: every run of the design")
    parser.add_argument("--expect", help="the run must fail with a message matching this pattern")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--model", action="append", default=[], help="a model of kit cells that the RTL instantiates")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]

    sources = []
    for path in design["files"]:
        local = os.path.join(args.rtl, os.path.basename(path)) if args.rtl else None
        sources.append(local if local and os.path.exists(local) else path)
    models = sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
    checks = args.checks or ["tb/dpd_premise_checks.sv", "formal/dpd_clear_premise_checks.sv"]
    bench_files = bench["files"][:-1] + checks + bench["files"][-1:]

    os.makedirs(args.out, exist_ok=True)
    build_log = os.path.join(args.out, "build.log")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.threads), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"],
               "--Mdir", os.path.join(args.out, "obj"), "-o", "bench", "-Itb", "-Irtl"]
    command += models + args.model + sources + bench_files
    with open(build_log, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"premise bench: the build failed, see {build_log}")
            return 1

    failed = 0
    for plusargs in args.run or bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        run_log = os.path.join(args.out, f"{name}.log")
        run = [os.path.join(args.out, "obj", "bench"), "+verilator+seed+1", "+verilator+rand+reset+2"]
        run += plusargs.split() + [f"+period_ns={period_ns}"]
        with open(run_log, "w") as log:
            try:
                status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=120).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        with open(run_log) as log:
            lines = log.read().splitlines()
        errors = [line for line in lines if FAILURE.search(line)]
        verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
        passed = status == 0 and not errors and verdicts[-1:] == ["BENCH PASS"]
        if args.expect:
            caught = [line for line in errors if re.search(args.expect, line)]
            verdict = "failed as expected" if caught else "DID NOT FAIL AS EXPECTED"
            failed += 0 if caught else 1
            print(f"{name}: {verdict}: {(caught or errors or ['no error'])[0]}")
        else:
            failed += 0 if passed else 1
            print(f"{name}: {'BENCH PASS' if passed else 'FAIL'} {errors[0] if errors else ''}".rstrip())
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
