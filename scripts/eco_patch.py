#!/usr/bin/env python3
# ============================================================================
# eco_patch.py
# Functional ECO patch from two synthesized netlists
# ============================================================================
"""Compare a revised netlist with the released one, register by register, and
write the edits that bring the changed registers' fan-in cones into the
finished layout's netlist.

Every net of the three netlists gets a structural key: its driving cell's
function (the cell name without drive strength and threshold flavour), with
the keys of its inputs, down to register outputs, macro outputs, ports and
constants, which are keyed by name. Buffers and delay cells pass their input's
key, an inverter of an inverter gives its input's key back, and the inputs of
commutative pins are sorted. A register whose data input keys differently in
the two synthesized netlists has changed, and one that the release lacks is
new. Each node of their cones that the layout already holds is taken from
the layout; the others are new cells of the revised netlist's masters.
"""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# ============================================================================
# Liberty: pin directions
# ============================================================================


def liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?', text):
            if match.group(1) == "cell":
                cell = match.group(2)
                directions.setdefault(cell, {})
            elif match.group(1) in ("pin", "bus"):
                pin = match.group(2)
            elif cell is not None and pin is not None:
                directions[cell].setdefault(pin, match.group(3))
    if not directions:
        raise SystemExit("eco_patch: no cell found in the Liberty files")
    return directions


# ============================================================================
# Structural Verilog
# ============================================================================

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [net_name(part) for part in re.findall(r"\\\S+|[^,\s]+", inner)]
    return [net_name(expression)]


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}            # name -> (master, {pin: [bits]})
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}          # assign left = right
        self.vectors = {}          # name -> (high, low)
        self.driver = {}           # net -> (cell, pin, bit)
        self.loads = defaultdict(list)
        self.directions = directions
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.statement(statement)
        for name, (master, pins) in self.cells.items():
            pin_directions = self.directions.get(master)
            if pin_directions is None:
                raise SystemExit(f"eco_patch: {self.path}: no Liberty cell {master} for {name}")
            for pin, bits in pins.items():
                direction = pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {self.path}: {master} has no pin {pin} ({name})")
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit is None or re.fullmatch(r"\d+'[bh][01xz]", bit):
                        continue
                    bit_index = width - 1 - index if width > 1 else None
                    if direction == "output":
                        if bit in self.driver:
                            raise SystemExit(f"eco_patch: {self.path}: {bit} has two drivers")
                        self.driver[bit] = (name, pin, bit_index)
                    else:
                        self.loads[bit].append((name, pin, bit_index))

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split(";"):
            yield line.strip()

    def statement(self, text):
        if not text:
            return
        words = text.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*", rest)
            names = rest[width.end():] if width else rest
            for name in [net_name(part) for part in names.split(",")]:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    self.vectors[name] = (high, low)
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                    if high == low:
                        self.aliases[name] = bits[0]
                else:
                    bits = [name]
                if keyword == "input":
                    self.inputs.update(bits)
                elif keyword == "output":
                    self.outputs.update(bits)
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            left_bits = self.expand(left)
            right_bits = self.expand(right)
            if len(left_bits) != len(right_bits):
                raise SystemExit(f"eco_patch: {self.path}: unequal assign: {text[:80]}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self.aliases[left_bit] = right_bit
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", text, flags=re.S)
        if not match:
            raise SystemExit(f"eco_patch: {self.path}: unparsed statement: {text[:120]}")
        master, name, ports = net_name(match.group(1)), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", ports):
            expression = pin_match.group(2)
            pins[pin_match.group(1)] = split_bits(expression) if expression else [None]
        self.cells[name] = (master, pins)

    def expand(self, expression):
        """Bits of an assign's side, most significant first"""
        expression = expression.strip()
        if expression.startswith("{"):
            expression = expression[1:-1]
        bits = []
        for token in re.findall(r"\\\S+|\d+'[bh][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?", expression):
            constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", token)
            if constant:
                width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
                value = digits if base == "b" else bin(int(digits, 16))[2:]
                value = value.rjust(width, "0")[-width:]
                bits.extend(f"1'b{digit}" for digit in value)
                continue
            token = net_name(token)
            select = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", token)
            if select:
                name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            elif token in self.vectors:
                high, low = self.vectors[token]
                step = -1 if high >= low else 1
                bits.extend(f"{token}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(token)
        return bits

    def resolve(self, net):
        seen = 0
        while net in self.aliases and net not in self.driver:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise SystemExit(f"eco_patch: {self.path}: assign loop at {net}")
        return net


# ============================================================================
# Structural keys
# ============================================================================

CELL_NAME = re.compile(r"^(.+?)x(?:p\d+|\d+p\d+|\d+)f?_ASAP7_75t_(?:L|R|SL|SRAM)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI", "HA", "FA",
             "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_"}
GENERIC = {"$_BUF_": "BUF", "$_NOT_": "INV"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|SDFL|SDFH)")
ANONYMOUS = re.compile(r"_\d+_")


def function_of(master):
    if master in GENERIC:
        return GENERIC[master]
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


def is_gate(master):
    return bool(CELL_NAME.match(master)) or master.startswith("$_")


def generic_directions():
    """Yosys's internal gates: one output Y, every other pin an input"""
    pins = {"A": "input", "B": "input", "C": "input", "D": "input", "E": "input", "F": "input",
            "G": "input", "H": "input", "I": "input", "J": "input", "K": "input", "L": "input",
            "M": "input", "N": "input", "O": "input", "P": "input",
            "S": "input", "T": "input", "U": "input", "V": "input", "Y": "output"}
    names = ["BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "ANDNOT", "ORNOT",
             "MUX", "NMUX", "MUX4", "MUX8", "MUX16", "AOI3", "OAI3", "AOI4", "OAI4"]
    return {f"$_{name}_": dict(pins) for name in names}


def input_order(function, pins):
    """Input pins in a canonical order: numbered pins sorted within their
    letter group, single-letter pins sorted only for commutative cells"""
    groups = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"([A-Z]+)(\d+)", pin)
        if match:
            groups[match.group(1)].append(pin)
        elif function in SYMMETRIC and re.fullmatch(r"[A-D]", pin):
            groups["single"].append(pin)
        else:
            groups[pin].append(pin)
    return [sorted(groups[group]) for group in sorted(groups)]


class Keys:
    """Hash-consed keys, shared by all netlists so that they compare"""

    def __init__(self):
        self.table = {}
        self.inverse = {}

    def intern(self, node):
        key = self.table.get(node)
        if key is None:
            key = len(self.table)
            self.table[node] = key
        return key

    def invert(self, key):
        if key in self.inverse:
            return self.inverse[key]
        result = self.intern(("INV", key))
        self.inverse[result] = key
        self.inverse[key] = result
        return result


def register_name(name):
    return name.split("$", 1)[0]


class Keyed:
    def __init__(self, netlist, keys, directions, anonymous=False):
        self.netlist = netlist
        self.keys = keys
        self.directions = directions
        self.anonymous = anonymous
        self.memo = {}

    def leaf_of(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if re.fullmatch(r"\d+'[bh]([01xz])", net or ""):
            return ("const", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        cell, pin, bit = driver
        master, _ = netlist.cells[cell]
        function = function_of(master)
        if function == "TIEHI":
            return ("const", "1")
        if function == "TIELO":
            return ("const", "0")
        if SEQUENTIAL.match(function):
            name = register_name(cell)
            if self.anonymous and ANONYMOUS.fullmatch(name):
                name = "?"
            return ("register", name, pin)
        if not is_gate(master):
            return ("macro", cell, pin, bit)
        return None

    def key(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_of(current)
            if leaf is not None:
                self.memo[current] = self.keys.intern(leaf)
                stack.pop()
                continue
            cell, pin, _ = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            function = function_of(master)
            inputs = [name for name in pins if self.directions[master][name] == "input"]
            pending = []
            for name in inputs:
                for bit in pins[name]:
                    if bit is None:
                        continue
                    resolved = self.netlist.resolve(bit)
                    if resolved not in self.memo:
                        pending.append(resolved)
            if pending:
                stack.extend(pending)
                continue
            stack.pop()

            def input_key(name):
                bit = pins[name][0]
                return self.keys.intern(("open",)) if bit is None else self.memo[self.netlist.resolve(bit)]

            if function in BUFFERS:
                self.memo[current] = input_key(inputs[0])
            elif function == "INV":
                self.memo[current] = self.keys.invert(input_key(inputs[0]))
            else:
                ordered = tuple(tuple(sorted(input_key(name) for name in group))
                                for group in input_order(function, inputs))
                self.memo[current] = self.keys.intern((function, pin, ordered))
        return self.memo[net]


# ============================================================================
# Registers and their data inputs
# ============================================================================


def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        function = function_of(master)
        if function.startswith(("DFF", "SDF")):
            found[register_name(name)] = name
    return found


def data_net(netlist, cell):
    master, pins = netlist.cells[cell]
    return netlist.resolve(pins["D"][0])


def name_anonymous(base, revised, directions):
    """Registers that synthesis left without a name take the released
    netlist's names, paired by their data inputs' keys with every unnamed
    register's output keyed alike"""
    keys = Keys()
    pairs = {}
    for netlist, role in ((base, "base"), (revised, "revised")):
        keyed = Keyed(netlist, keys, directions, anonymous=True)
        for cell in registers(netlist).values():
            if ANONYMOUS.fullmatch(cell):
                pairs.setdefault(keyed.key(data_net(netlist, cell)), {}).setdefault(role, []).append(cell)
    renames = {}
    for key, sides in pairs.items():
        if len(sides.get("base", [])) != 1 or len(sides.get("revised", [])) != 1:
            raise SystemExit(f"eco_patch: unnamed registers not paired one to one: {sides}")
        renames[sides["revised"][0]] = sides["base"][0]
    # A revised cell that bears a released register's name steps aside
    for old, new in list(renames.items()):
        if new in revised.cells and new not in renames:
            if f"{new}_revised" in revised.cells:
                raise SystemExit(f"eco_patch: {new} and {new}_revised are taken in the revision")
            renames[new] = f"{new}_revised"
    cells = {}
    for name, value in revised.cells.items():
        cells[renames.get(name, name)] = value
    revised.cells = cells
    for table in (revised.driver,):
        for net, (cell, pin, bit) in list(table.items()):
            table[net] = (renames.get(cell, cell), pin, bit)
    for net, loads in revised.loads.items():
        revised.loads[net] = [(renames.get(cell, cell), pin, bit) for cell, pin, bit in loads]
    return renames


# ============================================================================
# Patch
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="released synthesized netlist")
    parser.add_argument("--revised", required=True, help="revised synthesized netlist")
    parser.add_argument("--layout", required=True, help="finished layout's netlist")
    parser.add_argument("--base-generic", required=True, help="released generic gate netlist")
    parser.add_argument("--revised-generic", required=True, help="revised generic gate netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edits, as eco:: calls")
    parser.add_argument("--summary", required=True, help="figures, JSON")
    args = parser.parse_args()

    directions = liberty_directions(args.liberty)
    directions.update(generic_directions())
    keys = Keys()
    base = Netlist(args.base, directions)
    revised = Netlist(args.revised, directions)
    layout = Netlist(args.layout, directions)
    renames = name_anonymous(base, revised, directions)

    # Changed registers, found on the generic gates
    base_generic = Netlist(args.base_generic, directions)
    revised_generic = Netlist(args.revised_generic, directions)
    name_anonymous(base_generic, revised_generic, directions)
    generic_keys = Keys()
    base_generic_keys = Keyed(base_generic, generic_keys, directions)
    revised_generic_keys = Keyed(revised_generic, generic_keys, directions)
    base_keys = Keyed(base, keys, directions)
    revised_keys = Keyed(revised, keys, directions)
    layout_keys = Keyed(layout, keys, directions)

    base_registers = registers(base)
    revised_registers = registers(revised)
    layout_registers = registers(layout)
    base_generic_registers = registers(base_generic)
    revised_generic_registers = registers(revised_generic)
    for netlist, found in ((base_generic, base_generic_registers), (revised_generic, revised_generic_registers)):
        other = base_registers if netlist is base_generic else revised_registers
        named = {name for name in found if not ANONYMOUS.fullmatch(name)}
        other_named = {name for name in other if not ANONYMOUS.fullmatch(name)}
        if named != other_named:
            difference = sorted(named ^ other_named)
            raise SystemExit(f"eco_patch: {netlist.path} and its mapped netlist differ in registers, "
                             f"first {difference[0]}")

    missing = sorted(set(base_registers) - set(layout_registers))
    if missing:
        raise SystemExit(f"eco_patch: {len(missing)} released registers not in the layout, first {missing[0]}")
    removed = sorted(set(base_registers) - set(revised_registers))
    if removed:
        raise SystemExit(f"eco_patch: the revision removes {len(removed)} registers, first {removed[0]}; not handled")

    new_registers = sorted(set(revised_registers) - set(base_registers))
    changed = []
    # Unnamed registers were paired by their data inputs, so they are unchanged
    for name in sorted(set(revised_registers) & set(base_registers)):
        if ANONYMOUS.fullmatch(name):
            continue
        revised_key = revised_generic_keys.key(data_net(revised_generic, revised_generic_registers[name]))
        base_key = base_generic_keys.key(data_net(base_generic, base_generic_registers[name]))
        if revised_key != base_key:
            changed.append(name)
    targets = new_registers + changed

    # Output ports must key alike, since only registers are patched
    for port in sorted(revised_generic.outputs):
        if revised_generic_keys.key(port) != base_generic_keys.key(port):
            raise SystemExit(f"eco_patch: output {port} changed; only register cones are patched")

    # Keys that a netlist already holds, with the net that carries each: the
    # one nearest its source through buffers, and never an input port where
    # a buffered copy exists, so that new loads stay behind the port buffers
    def key_table(netlist, keyed):
        def depth(net):
            steps = 0
            driver = netlist.driver.get(net)
            while driver and function_of(netlist.cells[driver[0]][0]) in BUFFERS:
                master, pins = netlist.cells[driver[0]]
                inputs = [name for name in pins if netlist.directions[master][name] == "input"]
                net = netlist.resolve(pins[inputs[0]][0])
                driver = netlist.driver.get(net)
                steps += 1
            return steps

        table = {}
        for net in list(netlist.driver) + sorted(netlist.inputs):
            rank = (net in netlist.inputs, depth(net), net)
            key = keyed.key(net)
            if key not in table or rank < table[key][0]:
                table[key] = (rank, net)
        return {key: net for key, (rank, net) in table.items()}

    base_table = key_table(base, base_keys)
    layout_table = key_table(layout, layout_keys)

    # Nets of the new registers' outputs, named after the registers
    new_outputs = {}
    for name in new_registers:
        cell = revised_registers[name]
        master, pins = revised.cells[cell]
        for pin, bits in pins.items():
            if directions[master][pin] == "output" and bits[0] is not None:
                new_outputs[keys.intern(("register", name, pin))] = re.sub(r"\W", "_", f"{args.prefix}_{name}_{pin}")

    # Cone walk: a node that the target holds is taken, any other is built
    def cone(table, extra):
        built = {}
        order = []
        taken = set()

        def visit(net):
            net = revised.resolve(net)
            key = revised_keys.key(net)
            if key in table:
                taken.add(table[key])
                return ("net", table[key])
            if key in extra:
                return ("net", extra[key])
            if net in built:
                return ("net", built[net])
            driver = revised.driver.get(net)
            if driver is None:
                raise SystemExit(f"eco_patch: {net} of the revision has no driver and no match")
            cell, pin, _ = driver
            master, pins = revised.cells[cell]
            if SEQUENTIAL.match(function_of(master)) and register_name(cell) not in new_registers:
                raise SystemExit(f"eco_patch: register output {net} of {cell} has no match")
            function = function_of(master)
            if function in BUFFERS:
                return visit(pins[[name for name in pins if directions[master][name] == "input"][0]][0])
            connections = {}
            for name, bits in pins.items():
                if directions[master][name] == "input":
                    connections[name] = visit(bits[0])[1]
            for name, bits in pins.items():
                if directions[master][name] == "output" and bits[0] is not None:
                    resolved = revised.resolve(bits[0])
                    built[resolved] = f"{args.prefix}_net_{len(built)}"
                    connections[name] = built[resolved]
            order.append((f"{args.prefix}_cell_{len(order)}", master, connections))
            return ("net", built[net])

        roots = {}
        for name in targets:
            roots[name] = visit(data_net(revised, revised_registers[name]))[1]
        return order, roots, taken

    synthesized, _, _ = cone(base_table, new_outputs)
    patch, roots, taken = cone(layout_table, new_outputs)

    # Layout cells that only the old data inputs of changed registers used
    old_roots = [data_net(layout, layout_registers[name]) for name in changed]
    dead = set()
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for name in changed:
        cell = layout_registers[name]
        net = data_net(layout, cell)
        load_count[net] -= 1
    work = list(old_roots)
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0 or net in layout.outputs or net in taken:
            continue
        driver = layout.driver.get(net)
        if driver is None:
            continue
        cell = driver[0]
        master, pins = layout.cells[cell]
        if cell in dead or SEQUENTIAL.match(function_of(master)) or not is_gate(master):
            continue
        outputs = [bits[0] for pin, bits in pins.items() if directions[master][pin] == "output" and bits[0]]
        if any(load_count.get(output, 0) > 0 or output in layout.outputs or output in taken for output in outputs):
            continue
        dead.add(cell)
        for pin, bits in pins.items():
            if directions[master][pin] == "input" and bits[0] is not None:
                load_count[bits[0]] = load_count.get(bits[0], 0) - 1
                work.append(bits[0])

    # Edits
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py; not to be edited\n")
        out.write(f"# released {args.base}, revised {args.revised}, layout {args.layout}\n\n")
        for cell, master, connections in patch:
            pins = " ".join(f"{pin} {net}" for pin, net in sorted(connections.items()))
            out.write(f"eco::add_cell {cell} {master} {{{pins}}}\n")
        for name in new_registers:
            cell = revised_registers[name]
            master, pins = revised.cells[cell]
            clock = revised.resolve(pins["CLK"][0])
            out.write(f"eco::add_register {{{cell}}} {master} {clock} {roots[name]} "
                      f"{new_outputs[keys.intern(('register', name, 'QN'))]}\n")
        for name in changed:
            out.write(f"eco::connect_data {{{layout_registers[name]}}} {roots[name]}\n")
        for cell in sorted(dead):
            out.write(f"eco::remove_cell {{{cell}}}\n")

    summary = {
        "registers_new": len(new_registers),
        "registers_changed": len(changed),
        "changed": changed,
        "synthesized_difference_cells": len(synthesized) + len(new_registers),
        "patch_cells": len(patch) + len(new_registers),
        "patch_logic_cells": len(patch),
        "layout_nets_taken": len(taken),
        "layout_cells_removed": len(dead),
        "revised_cells": len(revised.cells),
        "unnamed_registers_paired": len(renames),
        "released_cells": len(base.cells),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
    print(json.dumps({key: value for key, value in summary.items() if key != "changed"}, indent=2))
    print("changed registers:", " ".join(changed[:40]), "..." if len(changed) > 40 else "")


if __name__ == "__main__":
    main()
