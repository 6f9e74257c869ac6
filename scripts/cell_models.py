#!/usr/bin/env python3
"""Verilog models of standard cells from the function, ff, latch and statetable groups of their Liberty."""

import argparse
import gzip
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class ModelError(Exception):
    pass


def read_cells(paths, wanted):
    """Pins, ff and latch groups of the wanted cells: {cell: {pins: {pin: {direction, function}}, ff, latch}}."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        with opener(path, "rt") as liberty:
            for line in liberty:
                group = GROUP.match(line)
                opens = line.count("{")
                if group:
                    opens -= 1
                    kind, argument = group.group(1), group.group(2).strip().strip('"')
                    parent = stack[-1] if stack else None
                    entry = None
                    if kind == "cell" and len(stack) == 1 and argument in wanted:
                        entry = {"pins": {}, "ff": None, "latch": None, "statetable": None, "gate": False,
                                 "kind": "cell"}
                        cells[argument] = entry
                    elif parent is not None and parent.get("kind") == "cell":
                        if kind == "pin":
                            entry = {"direction": "", "function": None, "kind": kind}
                            parent["pins"][argument] = entry
                        elif kind in ("ff", "latch"):
                            entry = {"names": [name.strip() for name in argument.split(",")], "kind": kind}
                            parent[kind] = entry
                        elif kind == "statetable":
                            entry = {"header": argument, "text": "", "kind": kind}
                            parent[kind] = entry
                    stack.append(entry)
                    if entry is not None and kind == "statetable":
                        entry["text"] += line.split("{", 1)[1]
                elif stack and stack[-1] is not None and stack[-1]["kind"] == "statetable":
                    stack[-1]["text"] += line
                elif stack and stack[-1] is not None:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        if key == "clock_gating_integrated_cell":
                            stack[-1]["gate"] = True
                        elif stack[-1]["kind"] != "cell":
                            stack[-1][key] = value.strip()
                stack.extend([None] * opens)
                for _ in range(line.count("}")):
                    if not stack:
                        raise ModelError(f"{path}: unbalanced braces")
                    stack.pop()
    return cells


def expression(text):
    """A Liberty boolean function as a fully bracketed Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ModelError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [both()]
        while peek() in ("+", "|"):
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive():
        terms = [unary()]
        while peek() == "^":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary():
        if peek() == "!":
            take()
            return f"~{unary()}"
        value = primary()
        while peek() == "'":
            take()
            value = f"~{value}"
        return value

    def primary():
        token = take() if peek() else ""
        if token == "(":
            value = either()
            if take() != ")":
                raise ModelError(f"unbalanced function '{text}'")
            return f"({value})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            return token
        raise ModelError(f"unreadable function '{text}'")

    result = either()
    if position != len(tokens):
        raise ModelError(f"unreadable function '{text}'")
    return result


def merged(cubes):
    """Cubes (strings of L, H and -) with every pair that differs in one L against H joined, covered ones dropped."""
    cubes = set(cubes)
    changed = True
    while changed:
        changed = False
        for first in sorted(cubes):
            for second in sorted(cubes):
                differ = [index for index, (a, b) in enumerate(zip(first, second)) if a != b]
                if len(differ) == 1 and {first[differ[0]], second[differ[0]]} == {"L", "H"}:
                    cube = first[:differ[0]] + "-" + first[differ[0] + 1:]
                    if cube not in cubes:
                        cubes.add(cube)
                        changed = True
    covered = {cube for cube in cubes for other in cubes if other != cube
               and all(b == "-" or a == b for a, b in zip(cube, other))}
    return sorted(cubes - covered)


def cover(cubes, inputs):
    """A sum of cubes over the inputs as a Verilog expression."""
    terms = []
    for cube in cubes:
        factors = [name if value == "H" else f"~{name}" for name, value in zip(inputs, cube) if value != "-"]
        terms.append("1'b1" if not factors else factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")")
    if not terms:
        return "1'b0"
    return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"


def statetable(name, table):
    """A level-sensitive statetable as the enable and data of a latch: (state, enable, data)."""
    header = [part.strip().strip('"').split() for part in table["header"].split(",")]
    match = re.search(r'table\s*:\s*"([^"]*)"', table["text"].replace("\\\n", " "))
    if len(header) != 2 or len(header[1]) != 1 or not match:
        raise ModelError(f"{name}: statetable with one state and a table is modelled only")
    inputs, state = header[0], header[1][0]
    opens, highs = [], []
    for row in match.group(1).replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise ModelError(f"{name}: statetable row '{row.strip()}' is not modelled")
        cube, after = "".join(fields[0]), fields[2][0]
        if set(cube) - set("LH-") or after not in ("L", "H", "N"):
            raise ModelError(f"{name}: statetable row '{row.strip()}' is not modelled")
        if after != "N":
            opens.append(cube)
        if after == "H":
            highs.append(cube)
    return state, cover(merged(opens), inputs), cover(merged(highs), inputs)


def edge(clock):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    match = re.fullmatch(r"[!](\w+)|(\w+)'", clock)
    if match:
        return f"negedge {match.group(1) or match.group(2)}"
    raise ModelError(f"clock '{clock}' is not read")


def model(name, cell):
    """Verilog text of one cell."""
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]
    for kind in ("ff", "latch"):
        group = cell[kind]
        if group is None:
            continue
        if group.get("clear") or group.get("preset"):
            raise ModelError(f"{name}: {kind} with clear or preset is not modelled")
        state, inverse = (group["names"] + [None])[:2]
        lines.append(f"  reg {state};")
        if kind == "ff":
            lines.append(f"  always @({edge(group['clocked_on'])}) {state} <= {expression(group['next_state'])};")
        else:
            lines.append(f"  always_latch if ({expression(group['enable'])}) {state} <= "
                         f"{expression(group['data_in'])};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
    if cell["statetable"] is not None:
        state, enable, data = statetable(name, cell["statetable"])
        lines.append(f"  reg {state};")
        lines.append(f"  always_latch if ({enable}) {state} <= {data};")
    for pin in outputs:
        function = cell["pins"][pin]["function"] or cell["pins"][pin].get("state_function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(paths, wanted, out, skip=()):
    """Writes the models of the wanted cells that Liberty describes; returns the names written."""
    cells = read_cells(paths, set(wanted) - set(skip))
    written = []
    with open(out, "w") as file:
        file.write("// Generated by scripts/cell_models.py from the cells' Liberty\n")
        for name in sorted(cells):
            file.write(model(name, cells[name]))
            written.append(name)
    return written


def main():
    parser = argparse.ArgumentParser(description="Writes Verilog models of kit cells from their Liberty.")
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file, .gz too")
    parser.add_argument("--cell", action="append", required=True, help="a cell to model")
    parser.add_argument("--out", required=True, help="the Verilog file to write")
    args = parser.parse_args()
    try:
        written = write_models(args.liberty, args.cell, args.out)
    except (ModelError, OSError) as error:
        print(f"cell_models: {error}", file=sys.stderr)
        return 1
    missing = sorted(set(args.cell) - set(written))
    if missing:
        print(f"cell_models: not in the Liberty: {' '.join(missing)}", file=sys.stderr)
        return 1
    print(f"cell_models: {len(written)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
