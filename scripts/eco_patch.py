#!/usr/bin/env python3
"""Functional patch of an ECO: the new logic at each changed register's D input, mapped onto spare cells.

The changed registers come from the equivalence of the base's synthesis with the patched copy's. For each one the
script takes the cone of its D input in both netlists, down to registers, ports and macros, and reads both as
truth tables over the leaves of either. It then looks for the fewest leaves that, beside the base's own D net,
decide the new D input, and for the fewest spare gates (inverter, NAND2, NOR2, AOI22, OAI22, XOR2) that compute
it from them. The base's D logic thus stays as it is and only a small patch goes after it. Where no such patch
exists, the whole new cone is mapped instead. The layout ECO reads the result, a Tcl file of lists.
"""

import argparse
import itertools
import re
import sys

import cell_models
import netlist_reader

# Spare kinds and their functions over truth tables
SPARE_KINDS = {
    "inv": (1, lambda a, mask: ~a & mask),
    "nand": (2, lambda a, b, mask: ~(a & b) & mask),
    "nor": (2, lambda a, b, mask: ~(a | b) & mask),
    "xor": (2, lambda a, b, mask: a ^ b),
    "aoi": (4, lambda a, b, c, d, mask: ~((a & b) | (c & d)) & mask),
    "oai": (4, lambda a, b, c, d, mask: ~((a | b) & (c | d)) & mask),
}
# The spare cell of each kind and its inputs in the order of the functions above
SPARE_CELLS = {
    "inv": ("INVx1_ASAP7_75t_L", ["A"]),
    "nand": ("NAND2x1_ASAP7_75t_L", ["A", "B"]),
    "nor": ("NOR2x1_ASAP7_75t_L", ["A", "B"]),
    "xor": ("XOR2x1_ASAP7_75t_L", ["A", "B"]),
    "aoi": ("AOI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
    "oai": ("OAI22x1_ASAP7_75t_L", ["A1", "A2", "B1", "B2"]),
}
# Cells of one spare group that each kind may take
GROUP_LIMIT = {"inv": 2, "nand": 2, "nor": 2, "xor": 1, "aoi": 2, "oai": 1}
MOST_GATES = 3
MOST_SIDE_LEAVES = 3
MOST_LEAVES = 12
MOST_CONE = 64
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class PatchError(Exception):
    pass


def register_name(instance):
    """An instance name without the escape and the type suffix that synthesis appends (it holds the reset value)."""
    return SUFFIX.sub("", instance.lstrip("\\"))


def combinational(cell):
    """A cell whose every output has a function and that holds no state."""
    if cell is None or cell["ff"] or cell["latch"] or cell["gate"]:
        return False
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    return bool(outputs) and all(pin.get("function") for pin in outputs)


def evaluate(function, values, mask):
    """A Liberty function on truth tables given by pin."""
    # Python's integers complement as infinite two's complement, so the mask at the end suffices.
    expression = cell_models.expression(function)
    expression = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda m: f"v['{m.group(0)}']", expression)
    return eval(expression, {"v": values}) & mask


class Netlist:
    """One flat module with its cells' functions: drivers by net bit and registers by plain name."""

    def __init__(self, path, top, liberty):
        modules = netlist_reader.read_netlist([path])
        if top not in modules:
            raise PatchError(f"no module {top} in {path}")
        self.path = path
        self.module = modules[top]
        masters = {master for master, _ in self.module.instances.values()}
        self.cells = cell_models.read_cells(liberty, masters)
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for instance, (master, pins) in self.module.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                if any(pins.values()):
                    raise PatchError(f"{path}: {instance}: no Liberty cell {master}")
                continue
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (instance, pin)
                    elif direction == "input":
                        self.loads.setdefault(bit, []).append((instance, pin))
            if cell["ff"]:
                self.registers.setdefault(register_name(instance), []).append(instance)
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                if source in self.driver and target not in self.driver:
                    self.driver[target] = self.driver[source]

    def register(self, name):
        found = self.registers.get(name, [])
        if len(found) != 1:
            raise PatchError(f"{name}: {len(found)} registers of that name in {self.path}")
        return found[0]

    def cone(self, register):
        """Gates in the D cone of a register and its leaves by key: (kind, name, pin) -> net bit."""
        pins = self.module.instances[register][1]
        if len(pins.get("D", [])) != 1:
            raise PatchError(f"{register}: no single D input")
        gates = []
        leaves = {}
        seen = set()
        stack = [pins["D"][0]]
        while stack:
            bit = stack.pop()
            if bit in seen or bit.startswith("1'b"):
                continue
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                if bit in self.module.ports or bit.split("[")[0] in self.module.ports:
                    leaves[("port", bit, "")] = bit
                    continue
                raise PatchError(f"{register}: net {bit} has no driver")
            instance, pin = source
            cell = self.cells[self.module.instances[instance][0]]
            if not combinational(cell):
                kind = "register" if cell["ff"] else "macro"
                name = register_name(instance) if cell["ff"] else instance.lstrip("\\")
                leaves[(kind, name, pin)] = bit
                continue
            gates.append(instance)
            if len(gates) > MOST_CONE:
                raise PatchError(f"{register}: the D cone has more than {MOST_CONE} gates")
            for input_pin, bits in self.module.instances[instance][1].items():
                if cell["pins"].get(input_pin, {}).get("direction") == "input":
                    stack.extend(bits)
        return gates, leaves

    def values(self, register, gates, leaves, variables, free=None):
        """Every net of the D cone as a truth table over the variables (keys of leaves, perhaps of both netlists).

        With free = (net, table) that net takes the given table in place of its driver's function."""
        size = 1 << len(variables)
        mask = (1 << size) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for index, key in enumerate(variables):
            if key in leaves:
                values[leaves[key]] = sum(1 << row for row in range(size) if row >> index & 1)
        pending = list(gates)
        while pending:
            progress = False
            for instance in list(pending):
                master, pins = self.module.instances[instance]
                cell = self.cells[master]
                inputs = {pin: bits[0] for pin, bits in pins.items()
                          if cell["pins"].get(pin, {}).get("direction") == "input"}
                if not all(bit in values for bit in inputs.values()):
                    continue
                local = {pin: values[bit] for pin, bit in inputs.items()}
                for pin, bits in pins.items():
                    entry = cell["pins"].get(pin, {})
                    if entry.get("direction") == "output":
                        values[bits[0]] = evaluate(entry["function"], local, mask)
                        if free is not None and bits[0] == free[0]:
                            values[bits[0]] = free[1]
                pending.remove(instance)
                progress = True
            if not progress:
                raise PatchError(f"{register}: the D cone has a loop")
        return values

    def d_net(self, register):
        return self.module.instances[register][1]["D"][0]

    def exclusive(self, register, gates):
        """Outputs of cone gates whose every load lies in the cone on the way to this register's D alone."""
        inside = set(gates)
        d_net = self.d_net(register)
        changed = True
        while changed:
            changed = False
            for instance in list(inside):
                for pin, bits in self.module.instances[instance][1].items():
                    if self.driver.get(bits[0] if bits else None) != (instance, pin):
                        continue
                    loads = self.loads.get(bits[0], [])
                    if bits[0] in self.module.ports or not all(
                            load[0] in inside or (load[0] == register and load[1] == "D") for load in loads):
                        inside.discard(instance)
                        changed = True
        nets = []
        for instance in inside:
            for pin, bits in self.module.instances[instance][1].items():
                if bits and self.driver.get(bits[0]) == (instance, pin) and bits[0] != d_net:
                    nets.append(bits[0])
        return sorted(nets)


def check_spare_functions(liberty):
    """Each spare kind's function above must be its cell's function in the Liberty."""
    cells = cell_models.read_cells(liberty, {cell for cell, _ in SPARE_CELLS.values()})
    for kind, (cell, pins) in SPARE_CELLS.items():
        if cell not in cells:
            raise PatchError(f"no Liberty cell {cell} for the spare kind {kind}")
        arity, function = SPARE_KINDS[kind]
        size = 1 << arity
        mask = (1 << size) - 1
        tables = [sum(1 << row for row in range(size) if row >> index & 1) for index in range(arity)]
        output = [entry for entry in cells[cell]["pins"].values() if entry.get("direction") == "output"]
        if len(output) != 1 or evaluate(output[0]["function"], dict(zip(pins, tables)), mask) != \
                function(*tables, mask):
            raise PatchError(f"{cell}: its Liberty function is not the one assumed for {kind}")


def project(new, inputs, rows_in, needed=None):
    """The required values (rows in needed) as a function of the given input tables, with its care set, or None
    where the inputs don't decide them."""
    rows = 1 << len(inputs)
    target = 0
    care = 0
    seen = {}
    for row in range(rows_in):
        if needed is not None and not (needed >> row) & 1:
            continue
        key = sum(((table >> row) & 1) << index for index, table in enumerate(inputs))
        value = (new >> row) & 1
        if seen.setdefault(key, value) != value:
            return None
        care |= 1 << key
        target |= value << key
    tables = [sum(1 << key for key in range(rows) if key >> index & 1) for index in range(len(inputs))]
    return target, care, tables, (1 << rows) - 1


def smallest_network(target, care, tables, mask):
    """The fewest spare gates, as a tree over the inputs, whose output equals the target where it matters.

    Functions are built up by cost, a gate's cost being one more than its inputs', so the first match is a
    smallest tree. Returns ([(kind, inputs)], output), inputs and output indexing inputs and then gates."""
    recipe = {}
    levels = {0: []}
    for index, table in enumerate(tables):
        if table not in recipe:
            recipe[table] = ("leaf", index)
            levels[0].append(table)
        if table & care == target & care:
            return [], index
    for cost in range(1, MOST_GATES + 1):
        levels[cost] = []
        for kind, (arity, function) in SPARE_KINDS.items():
            for costs in itertools.product(range(cost), repeat=arity):
                # The four-input gates take inputs only, which keeps the search small
                if sum(costs) != cost - 1 or (arity == 4 and cost > 1):
                    continue
                for inputs in itertools.product(*(levels[c] for c in costs)):
                    if kind != "inv" and len(set(inputs)) < arity:
                        continue
                    value = function(*inputs, mask)
                    if value in recipe:
                        continue
                    recipe[value] = (kind, inputs)
                    levels[cost].append(value)
                    if value & care == target & care:
                        return unfold(value, recipe, len(tables))
    return None


def unfold(value, recipe, leaves):
    """Gates of a recipe tree in the order they are built; equal subtrees are built once."""
    gates = []
    built = {}

    def build(table):
        kind, inputs = recipe[table]
        if kind == "leaf":
            return inputs
        if table not in built:
            children = [build(child) for child in inputs]
            gates.append((kind, children))
            built[table] = leaves + len(gates) - 1
        return built[table]

    output = build(value)
    used = {}
    for kind, _ in gates:
        used[kind] = used.get(kind, 0) + 1
        if used[kind] > GROUP_LIMIT[kind]:
            return None
    return gates, output


def leaf_text(key):
    kind, name, pin = key
    if kind == "port":
        return f"{{port {{{name}}}}}"
    return f"{{{kind} {{{name}}} {pin}}}"


def plain(net):
    return net.replace("\\", "")


def patch_one(point, new, base):
    """Patches of one register, fewest gates first: [(place, leaves, gates, output, note)], leaves in Tcl form.
    The layout stage tries each and keeps the one with the most slack.

    A patch goes in at a rectification point of the base's D cone: the D input itself or a net whose loads all
    lead to this register alone. The point's net is replaced by a function of its old value and a few leaves of
    the new cone, chosen where the base's other logic then gives the new D value for every leaf assignment."""
    new_register = new.register(point)
    base_register = base.register(point)
    new_gates, new_leaves = new.cone(new_register)
    base_gates, base_leaves = base.cone(base_register)
    variables = sorted(set(new_leaves) | set(base_leaves))
    if len(variables) > MOST_LEAVES:
        raise PatchError(f"{point}: the two D cones have {len(variables)} leaves, more than {MOST_LEAVES}")
    count = 1 << len(variables)
    full = (1 << count) - 1
    new_table = new.values(new_register, new_gates, new_leaves, variables)[new.d_net(new_register)]
    base_values = base.values(base_register, base_gates, base_leaves, variables)
    d_net = base.d_net(base_register)
    if new_table == base_values[d_net]:
        raise PatchError(f"{point}: the new D input equals the base's; nothing to patch")
    tables = [sum(1 << row for row in range(count) if row >> index & 1) for index in range(len(variables))]
    note = f"new D cone {len(new_gates)} gates over {len(new_leaves)} leaves, base {len(base_gates)} over " \
           f"{len(base_leaves)}"
    side_keys = [key for key in variables if key in new_leaves]

    patches = []
    for net in [d_net] + base.exclusive(base_register, base_gates):
        # Values the point may take in each row so that the D input is the new one
        if net == d_net:
            zero_ok = ~new_table & full
            one_ok = new_table
        else:
            zero = base.values(base_register, base_gates, base_leaves, variables, (net, 0))[d_net]
            one = base.values(base_register, base_gates, base_leaves, variables, (net, full))[d_net]
            zero_ok = ~(zero ^ new_table) & full
            one_ok = ~(one ^ new_table) & full
        if zero_ok | one_ok != full:
            continue
        needed = zero_ok ^ one_ok
        required = one_ok & needed
        for size in range(0, MOST_SIDE_LEAVES + 1):
            found = []
            for side in itertools.combinations(side_keys, size):
                inputs = [base_values[net]] + [tables[variables.index(key)] for key in side]
                projected = project(required, inputs, count, needed)
                if projected is None:
                    continue
                network = smallest_network(*projected)
                if network is not None:
                    found.append((len(network[0]), side, network))
            if found:
                gates_count, side, (gates, output) = min(found, key=lambda item: item[0])
                if gates_count == 0 and output == 0:
                    break
                place = "{d}" if net == d_net else f"{{net {{{plain(net)}}}}}"
                patches.append((gates_count, size, place, ["{point}"] + [leaf_text(key) for key in side], gates,
                                output, note + f"; at {'the D input' if net == d_net else 'net ' + plain(net)}, "
                                               f"{size} more leaves"))
                break
    # In place of the gate that drives the D input: a network over that gate's inputs and a few leaves, so that
    # the patch can sit beside a late input instead of after it; the best network for each count of leaves
    driver, _ = base.driver[d_net]
    master, pins = base.module.instances[driver]
    cell = base.cells[master]
    cut = [bits[0] for pin, bits in sorted(pins.items()) if cell["pins"].get(pin, {}).get("direction") == "input"]
    if all(net in base_values for net in cut) and len(base.loads.get(d_net, [])) == 1:
        for size in range(0, MOST_SIDE_LEAVES):
            found = []
            for side in itertools.combinations(side_keys, size):
                inputs = [base_values[net] for net in cut] + [tables[variables.index(key)] for key in side]
                projected = project(new_table, inputs, count)
                if projected is None:
                    continue
                network = smallest_network(*projected)
                if network is not None and network[0]:
                    found.append((len(network[0]), side, network))
            if found:
                gates_count, side, (gates, output) = min(found, key=lambda item: item[0])
                patches.append((gates_count, size, "{driver}",
                                [f"{{net {{{plain(net)}}}}}" for net in cut] + [leaf_text(key) for key in side],
                                gates, output, note + f"; in place of {master} {plain(driver)}, {size} more leaves"))

    if not patches:
        raise PatchError(f"{point}: no point of the base's D cone takes a patch of {MOST_GATES} spare gates or fewer")
    patches.sort(key=lambda item: (item[0], item[1]))
    return [patch[2:] for patch in patches]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist synthesized from the patched copy")
    parser.add_argument("--base", required=True, help="the base's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", required=True, help="file of changed registers, one name a line")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    check_spare_functions(args.liberty)
    new = Netlist(args.netlist, args.top, args.liberty)
    base = Netlist(args.base, args.top, args.liberty)
    points = [line.strip() for line in open(args.points) if line.strip()]
    if not points:
        raise PatchError(f"{args.points} names no register")

    lines = ["# Patch computed by scripts/eco_patch.py: spare cells by kind, then for each changed register the",
             "# patches of fewest gates, each at its own point of the D cone: place, leaves, gates, output, note",
             "set eco_cells {"]
    for kind, (cell, pins) in SPARE_CELLS.items():
        lines.append(f"  {kind} {{{cell} {{{' '.join(pins)}}}}}")
    lines += ["}", "set eco_patch {"]
    for point in points:
        choices = patch_one(point, new, base)
        lines.append(f"  {{{{{point}}}")
        for place, leaves, gates, output, note in choices:
            gate_text = " ".join(f"{{{kind} {{{' '.join(map(str, inputs))}}}}}" for kind, inputs in gates)
            lines.append(f"    {{{place} {{{' '.join(leaves)}}} {{{gate_text}}} {output} {{{note}}}}}")
            print(f"eco_patch: {point}: {note}: {' '.join(kind for kind, _ in gates)} over {' '.join(leaves)}")
        lines.append("  }")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist_reader.NetlistError, cell_models.ModelError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        sys.exit(1)
