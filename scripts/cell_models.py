"""Verilog models of standard cells from the function, ff and latch groups of their Liberty."""

import gzip
import re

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
                        entry = {"pins": {}, "ff": None, "latch": None, "gate": False, "kind": "cell"}
                        cells[argument] = entry
                    elif parent is not None and parent.get("kind") == "cell":
                        if kind == "pin":
                            entry = {"direction": "", "function": None, "kind": kind}
                            parent["pins"][argument] = entry
                        elif kind in ("ff", "latch"):
                            entry = {"names": [name.strip() for name in argument.split(",")], "kind": kind}
                            parent[kind] = entry
                    stack.append(entry)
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
    for pin in outputs:
        function = cell["pins"][pin]["function"]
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
