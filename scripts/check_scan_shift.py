#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a netlist in Verilator, with scan_en driven as the test program
drives it, and checks what leaves each chain."""

import argparse
import hashlib
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

from cell_models import ModelError, write_models as write_cell_models
from layout_reader import LayoutError, read_lef
from netlist_reader import NetlistError, read_netlist

SCAN_FLOP = re.compile(r"^SDFHx\d+\w*_ASAP7_75t_(L|SL|R)$")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"^ICGx[0-9p]+(DC)?_ASAP7_75t_(L|SL|R)$")

# The layout flow times the scan_en trees of both levels in two cycles at 741 ps, so the bench asserts that every
# change of scan_en comes at least that long before the next rising clk edge. It waits SCAN_EN_WAIT_NS with the
# clock low before raising scan_en and after lowering it.
SCAN_EN_LEAD_NS = 1.482
SCAN_EN_WAIT_NS = 20.0

# The clock gate's Liberty gives its output as a state function, which the model generator does not read. The
# enable or the test enable is caught while the clock is low and ANDed with it.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;

  always_latch begin
    if (!CLK) enable <= ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
"""


class ScanError(Exception):
    pass


class Design:
    """Modules of the netlists with, for each module, the driver of every net bit."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.drivers = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, "")
        if master in self.library:
            direction = self.library[master]["pins"].get(pin, {}).get("direction", "")
            return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction, "")
        raise ScanError(f"no LEF and no module for {master}")

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for position, bit in enumerate(module.bits(port)):
                    drivers[bit] = ("port", port, position)
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                if self.direction(master, pin) != "output":
                    continue
                for position, bit in enumerate(bits):
                    if bit in drivers:
                        raise ScanError(f"{name}: net {bit} has two drivers, {drivers[bit][1]} and {instance}/{pin}")
                    drivers[bit] = ("cell", instance, pin, position)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                drivers[target] = ("alias", source)
        self.drivers[name] = drivers
        return drivers


def port_bit_name(module, port, index):
    """Bit name of port[index] and its position in the port's most-significant-first bit list."""
    bits = module.bits(port)
    name = f"{port}[{index}]" if port in module.ranges else port
    if name not in bits:
        raise ScanError(f"{module.name} has no bit {name}")
    return name, bits.index(name)


def trace(design, module_name, chain, cache):
    """Walks chain from scan_out back to scan_in of one module: the flops from scan_in onwards, and inversions."""
    key = (module_name, chain)
    if key in cache:
        return cache[key]
    module = design.modules[module_name]
    drivers = design.driver_map(module_name)
    net, _ = port_bit_name(module, "scan_out", chain)
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise ScanError(f"{module_name} chain {chain}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            raise ScanError(f"{module_name} chain {chain}: net {net} has no driver")
        driver = drivers[net]
        if driver[0] == "alias":
            net = driver[1]
            continue
        if driver[0] == "port":
            expected, _ = port_bit_name(module, "scan_in", chain)
            if net != expected:
                raise ScanError(f"{module_name} chain {chain}: starts at port {net}, not at {expected}")
            break
        _, instance, pin, position = driver
        master, pins = module.instances[instance]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(f"{module_name}/{instance}")
            inversions += 1
            net = pins["SI"][0]
        elif BUFFER.match(master):
            net = pins["A"][0]
        elif INVERTER.match(master):
            inversions += 1
            net = pins["A"][0]
        elif master in design.modules and pin == "scan_out":
            inner = design.modules[master]
            index = inner.bits("scan_out")[position]
            inner_chain = int(re.search(r"\[(\d+)\]$", index).group(1)) if "[" in index else 0
            if inner_chain != chain:
                raise ScanError(f"{module_name} chain {chain}: enters {instance}/{index}, another chain")
            inner_flops, inner_inversions = trace(design, master, chain, cache)
            flops.extend(f"{instance}.{flop}" for flop in reversed(inner_flops))
            inversions += inner_inversions
            _, scan_in_position = port_bit_name(inner, "scan_in", chain)
            net = pins["scan_in"][scan_in_position]
        else:
            raise ScanError(f"{module_name} chain {chain}: passes through {instance} ({master}) pin {pin}")
        if net.startswith("1'b"):
            raise ScanError(f"{module_name} chain {chain}: tied to {net}")
    flops.reverse()
    cache[key] = (flops, inversions)
    return flops, inversions


def sequential_census(design, top):
    """Rising-edge scan flops and all other flops or latches of every module under top, once per module."""
    result = {}
    pending = [top]
    while pending:
        name = pending.pop()
        if name in result:
            continue
        scan = other = 0
        for master, _ in design.modules[name].instances.values():
            if master in design.modules:
                pending.append(master)
            scan += bool(SCAN_FLOP.match(master))
            other += bool(OTHER_FLOP.match(master))
        result[name] = (scan, other)
    return result


def write_models(liberty, models, work, masters):
    """Cell models from Liberty, the clock gates by hand, and empty models for cells without pins."""
    gates = sorted(master for master in masters if CLOCK_GATE.match(master))
    key = hashlib.sha256("\n".join(sorted(liberty) + sorted(masters)).encode()).hexdigest()[:16]
    generated = work / f"cells_{key}.v"
    if not generated.exists():
        write_cell_models(liberty, masters, f"{generated}.new", skip=gates)
        os.replace(f"{generated}.new", generated)
    defined = set(re.findall(r"^module (\S+) ", generated.read_text(), re.M))
    for path in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    extra = [CLOCK_GATE_MODEL.format(name=master) for master in gates]
    for master, pinless in sorted(masters.items()):
        if master in defined or master in gates:
            continue
        if not pinless:
            raise ScanError(f"no model for {master}")
        extra.append(f"module {master};\nendmodule\n")
    own = work / "own_cells.v"
    own.write_text("// Generated by scripts/check_scan_shift.py: clock gates and cells without pins\n" + "".join(extra))
    return [generated, own]


def write_bench(module, chains, cycles, patterns, path, pause, lead):
    """Testbench: scan_en as the test program drives it, a pause after pause cycles, other inputs 0, scan_out shown."""
    lines = ["// Generated by scripts/check_scan_shift.py", "`timescale 1ns/1ps", "module scan_shift_tb;",
             f"  parameter real SCAN_EN_LEAD_NS = {SCAN_EN_LEAD_NS};", f"  localparam real LEAD_NS = {lead};",
             f"  localparam real WAIT_NS = {SCAN_EN_WAIT_NS};", "  logic clk = 1'b0;", "  logic scan_en = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;"]
    for chain in range(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam logic [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits};")
    connections = []
    for port in module.order:
        direction = module.ports[port]
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {module.name} dut ({', '.join(connections)});")

    # Verilator turns a bare always @(scan_en) assignment into logic that never records the time, so the block
    # waits on the edges instead.
    lines += ["", "  // scan_en lead", "  realtime changed = 0.0;", "  realtime least = 1.0e9;", "  int changes = 0;",
              "  int edges = 0;", "", "  always @(edge scan_en) begin", "    changed = $realtime;", "    changes++;",
              "    $display(\"SCAN_EN %b %0.3f\", scan_en, $realtime);", "  end", ""]

    # Half a picosecond off the limit absorbs the rounding of $realtime, whose step is 1 ps.
    message = "scan_en changed %0.3f ns before the rising clk edge at %0.3f ns, less than SCAN_EN_LEAD_NS = %0.3f ns"
    lines += ["  always @(posedge clk) begin", "    edges++;", "    if ($realtime - changed < least)",
              "      least = $realtime - changed;", "    if ($realtime - changed < SCAN_EN_LEAD_NS - 0.0005)",
              f"      $error(\"{message}\", $realtime - changed, $realtime, SCAN_EN_LEAD_NS);",
              "  end", ""]

    # shift
    lines += ["  task automatic shift(int cycle, realtime setup);"]
    for chain in range(chains):
        lines.append(f"    scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += ["    #(setup) clk = 1'b1;", "    #4 clk = 1'b0;", "    #1 $display(\"SHIFT %0d %b\", cycle, scan_out);",
              "  endtask", ""]

    # test program
    lines += ["  initial begin", "    #(WAIT_NS) scan_en = 1'b1;", "    shift(0, LEAD_NS);",
              f"    for (int cycle = 1; cycle < {pause}; cycle++)", "      shift(cycle, 5.0);", "",
              "    scan_en = 1'b0;", "    #(WAIT_NS) scan_en = 1'b1;", f"    shift({pause}, LEAD_NS);",
              f"    for (int cycle = {pause + 1}; cycle < {cycles}; cycle++)", "      shift(cycle, 5.0);", "",
              "    scan_en = 1'b0;",
              "    #(WAIT_NS) $display(\"SCAN_EN_LEAD changes %0d edges %0d least %0.3f\", changes, edges, least);",
              "    $finish;", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def cache_entries(cache, module_name):
    return [entry for (name, _), entry in cache.items() if name == module_name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module to shift")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's and its blocks'")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty files for the cell models")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of the macros")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra", type=int, default=128, help="cycles shifted beyond the longest chain")
    parser.add_argument("--work", required=True, help="folder for the models, bench and build")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-en-lead", type=float, default=5.0,
                        help="ns from each change of scan_en to the next rising clk edge in the bench")
    args = parser.parse_args()
    if args.extra < 2:
        parser.error("--extra must be 2 or more, to have cycles on both sides of the pause")
    if args.scan_en_lead <= 0:
        parser.error("--scan-en-lead must be above 0")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    try:
        library = read_lef(args.lef)
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise ScanError(f"no module {args.top} in {', '.join(args.netlist)}")
        design = Design(modules, library)
        chains = {}
        cache = {}
        for chain in range(args.chains):
            chains[chain] = trace(design, args.top, chain, cache)
    except (OSError, LayoutError, NetlistError, ScanError) as error:
        print(f"FAIL scan shift: {error}")
        return 1

    print(f"scan shift: {args.top} from {', '.join(args.netlist)}")
    print("chains traced from scan_out back to scan_in through scan flops (SI to QN), buffers and inverters:")
    print(f"{'chain':>6} {'flops':>7} {'inversions':>11} {'scan_out shows':>15}")
    for chain, (flops, inversions) in chains.items():
        polarity = "the inverse" if inversions % 2 else "the pattern"
        print(f"{chain:6} {len(flops):7} {inversions:11} {polarity:>15}")

    # Every scan flop on exactly one chain, and no flop or latch without scan
    failures = []
    census = sequential_census(design, args.top)
    for name, (scan, other) in sorted(census.items()):
        on_chains = {flop for flops, _ in cache_entries(cache, name) for flop in flops if flop.startswith(name + "/")}
        print(f"{name}: {scan} scan flops, {len(on_chains)} of them on its chains, {other} other flops or latches")
        if len(on_chains) != scan:
            failures.append(f"{name}: {scan - len(on_chains)} scan flops are on no chain")
        if other:
            failures.append(f"{name}: {other} flops or latches that are no rising-edge scan flop")
    all_flops = [flop for flops, _ in chains.values() for flop in flops]
    if len(set(all_flops)) != len(all_flops):
        failures.append("a flop sits on two chains")
    for chain, (flops, _) in chains.items():
        if not flops:
            failures.append(f"chain {chain} has no flops")

    # Simulation
    longest = max(len(flops) for flops, _ in chains.values())
    cycles = longest + args.extra
    pause = longest + args.extra // 2
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(args.chains)]
    masters = {}
    for module in modules.values():
        for master, pins in module.instances.values():
            if master not in modules:
                masters[master] = masters.get(master, True) and not pins
    try:
        cell_models = write_models(args.liberty, args.model, work, masters)
    except (OSError, ModelError, ScanError) as error:
        print(f"FAIL scan shift: {error}")
        return 1
    bench = work / "scan_shift_tb.sv"
    write_bench(modules[args.top], args.chains, cycles, patterns, bench, pause, args.scan_en_lead)
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_tb",
               "--Mdir", str(build), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique", "-fno-dfg", "-CFLAGS", "-O0"]

    # Blocks under the top (the tiles) are built once each as their own model, which keeps time and memory to
    # those of the largest netlist rather than of the flattened whole.
    blocks = sorted(census) if len(census) > 1 else []
    if blocks:
        control = work / "blocks.vlt"
        control.write_text("`verilator_config\n" + "".join(f'hier_block -module "{name}"\n'
                                                           for name in blocks if name != args.top))
        command += ["--hierarchical", str(control)]
    command += [str(bench)] + [str(path) for path in cell_models] + args.model + args.netlist
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    built = time.time()
    if result.returncode != 0:
        print(f"FAIL scan shift: Verilator could not build the bench, see {work / 'build.log'}")
        return 1
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(build / "Vscan_shift_tb"), f"+verilator+seed+{args.seed}",
                                 "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT)
    finished = time.time()
    samples = {}
    scan_en = []
    summary = None
    errors = []
    for line in (work / "run.log").read_text().splitlines():
        line = line.strip()
        match = re.fullmatch(r"SHIFT (\d+) ([01]+)", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
        match = re.fullmatch(r"SCAN_EN ([01]) ([\d.]+)", line)
        if match:
            scan_en.append((match.group(1), match.group(2)))
        match = re.fullmatch(r"SCAN_EN_LEAD changes (\d+) edges (\d+) least ([\d.]+)", line)
        if match:
            summary = (int(match.group(1)), int(match.group(2)), match.group(3))
        if "%Error" in line:
            errors.append(line)
    if errors:
        for line in errors[:5]:
            print(f"  {line}")
        print(f"FAIL scan shift: the bench stopped on an error (exit {result.returncode}), see {work / 'run.log'}")
        return 1
    if result.returncode != 0 or len(samples) != cycles:
        print(f"FAIL scan shift: the bench ran {len(samples)} of {cycles} cycles (exit {result.returncode}), "
              f"see {work / 'run.log'}")
        return 1

    print(f"shifted {cycles} cycles; build {built - start:.0f} s, run {finished - built:.1f} s")

    # scan_en and its lead
    print("scan_en: " + ", ".join(f"{value} at {at} ns" for value, at in scan_en))
    if [value for value, _ in scan_en] != ["1", "0", "1", "0"]:
        failures.append(f"scan_en changed {len(scan_en)} times in the bench, not 4 (1, 0, 1, 0)")
    if summary is None:
        failures.append("the bench gave no scan_en lead summary")
    else:
        changes, edges, least = summary
        print(f"scan_en lead: at least {least} ns before each of {edges} rising clk edges, "
              f"asserted at {SCAN_EN_LEAD_NS} ns or more (pause after cycle {pause - 1})")
        if changes != len(scan_en) or edges != cycles:
            failures.append(f"the bench's lead assertion saw {changes} changes and {edges} edges, "
                            f"not {len(scan_en)} and {cycles}")

    # After cycle k, the last flop of a chain of n holds the bit shifted in at cycle k - n + 1.
    for chain, (flops, inversions) in chains.items():
        length = len(flops)
        if not length:
            continue
        wrong = []
        for cycle in range(length - 1, cycles):
            expected = patterns[chain][cycle - length + 1] ^ (inversions % 2)
            if int(samples[cycle][chain]) != expected:
                wrong.append(cycle)
        checked = cycles - length + 1
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} of {checked} bits wrong, first at cycle {wrong[0]}")
        print(f"chain {chain}: {checked - len(wrong)} of {checked} bits as expected after {length} flops")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"FAIL scan shift: {args.top}, {len(failures)} faults")
        return 1
    print(f"PASS scan shift: {args.top}, {args.chains} chains of {min(len(f) for f, _ in chains.values())} to "
          f"{longest} flops shift exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
