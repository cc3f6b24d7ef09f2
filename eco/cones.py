#!/usr/bin/env python3
# ==============================================================================
# cones.py    Logic of the ECO as cell edits on the 1.0 netlist
# ==============================================================================

"""Finds the logic that the new netlist adds to the 1.0 synthesized netlist
and writes it, as Tcl, as cells to add and pins to reconnect.

Both netlists are simulated with the same random values on every register
output, port and black-box output of the same name. A new net whose value
equals that of a 1.0 net (and is not constant) is taken as that net. A
register without a name of its own is matched by the value at its data
input. A register input or output port whose value differs from the 1.0
one is a changed root, and its fan-in cone is copied up to the matched
nets. Equivalence at sign-off proves the result.
"""

import argparse
import random
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "A_DOUT"}
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------

def parse_function(text):
    """Liberty expression to a function of a dict of input values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda values: MASK ^ inner(values)
        if token == "(":
            inner = either()
            take()
            return inner
        if token in ("0", "1"):
            return lambda values, constant=(MASK if token == "1" else 0): constant
        return lambda values, name=token: values[name]

    def level(operand, operator, start, combine):
        """Operands joined by one operator, left to right."""
        def parse():
            terms = [operand()]
            while peek() == operator:
                take()
                terms.append(operand())
            if len(terms) == 1:
                return terms[0]

            def value(values):
                result = start
                for term in terms:
                    result = combine(result, term(values))
                return result
            return value
        return parse

    conjunction = level(primary, "*", MASK, lambda a, b: a & b)
    exclusive = level(conjunction, "^", 0, lambda a, b: a ^ b)
    either = level(exclusive, "+", 0, lambda a, b: a | b)

    return either()


def read_functions(liberty):
    functions = {}
    cell = pin = None
    for line in open(liberty):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell and pin and found.group(1).strip():
            functions[(cell, pin)] = parse_function(found.group(1))
    return functions


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

def clean(name):
    return name.strip().lstrip("\\").strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    return [clean(text)]


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.box_nets = set()
        self.inputs = set()
        self.outputs = set()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = clean(name)
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)

        instance = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\\\S+|\w+)\s*\((.*?)\);"
        for master, name, body in re.findall(instance, text, re.S | re.M):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            connections = re.findall(r"\.(\w+)\(([^()]*)\)", body)
            if master.startswith("sg13g2_"):
                self.cells[clean(name)] = (master, {pin: clean(net) for pin, net in connections})
            else:
                for _, net in connections:
                    self.box_nets.update(split_bits(net))

        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS and net:
                    self.driver[net] = (name, pin)
        # Nets that no cell drives: ports and the outputs of black boxes
        for name, (master, pins) in self.cells.items():
            self.box_nets.update(net for pin, net in pins.items() if pin not in OUTPUTS and net)
        self.box_nets -= set(self.driver)
        self.box_nets -= self.inputs

    def is_flop(self, name):
        return "_df" in self.cells[name][0]

    def is_leaf(self, name):
        """Registers and clock gates, whose outputs are simulated as inputs."""
        return any(kind in self.cells[name][0] for kind in ("_df", "_dl", "gcp_"))

    def is_tie(self, name):
        return "_tie" in self.cells[name][0]

    def order(self):
        """Combinational cells, each after the drivers of its inputs."""
        placed = set()
        result = []
        state = {}

        def visit(name):
            if name in placed:
                return
            if state.get(name) == "open":
                sys.exit(f"cones: combinational loop through {name}")
            state[name] = "open"
            for pin, net in self.cells[name][1].items():
                if pin in OUTPUTS or net not in self.driver:
                    continue
                driver = self.driver[net][0]
                if not self.is_leaf(driver) and not self.is_tie(driver):
                    visit(driver)
            placed.add(name)
            result.append(name)

        for name in sorted(self.cells):
            if not self.is_leaf(name) and not self.is_tie(name):
                visit(name)
        return result


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

def leaf_value(name, seed):
    return random.Random(f"{seed}:{name}").getrandbits(PATTERNS)


def simulate(netlist, functions, aliases, seed):
    values = {}
    for name in netlist.inputs | netlist.box_nets:
        values[name] = leaf_value(name, seed)
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_leaf(name):
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    values[net] = leaf_value(aliases.get(net, net), seed)
        elif netlist.is_tie(name):
            for pin, net in pins.items():
                values[net] = MASK if pin == "L_HI" else 0
    for name in netlist.order():
        master, pins = netlist.cells[name]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items() if pin not in OUTPUTS}
        for pin, net in pins.items():
            if pin in OUTPUTS:
                function = functions.get((master, pin))
                if function is None:
                    sys.exit(f"cones: no Liberty function for {master}/{pin}")
                values[net] = function(inputs)
    return values


# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

def references(old, nets):
    """1.0 drivers of nets of one value, registers and ports first."""
    ranked = []
    for net in nets:
        if net in old.inputs:
            ranked.append((0, net, ("port", net)))
        elif net in old.driver:
            cell, pin = old.driver[net]
            master = old.cells[cell][0]
            rank = 1 if "_df" in master else 3 if "_buf" in master else 2
            ranked.append((rank, net, ("pin", cell, pin)))
    return [reference for _, _, reference in sorted(ranked)]


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    if reference[0] == "port":
        return f"port {tcl_word(reference[1])}"
    return f"pin {tcl_word(reference[1])} {reference[2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="netlist of the new logic")
    parser.add_argument("old", help="1.0 synthesized netlist")
    parser.add_argument("liberty", help="Liberty file of the cells")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of edits")
    parser.add_argument("--scope", nargs="+", default=["u_regs.", "u_seq."],
                        help="prefixes, one of which every new register must carry")
    parser.add_argument("--seed", default="batumira", help="seed of the random values")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    new = Netlist(arguments.new)
    old = Netlist(arguments.old)

    old_values = simulate(old, functions, {}, arguments.seed)
    by_value = {}
    for net, value in old_values.items():
        if value not in (0, MASK):
            by_value.setdefault(value, []).append(net)
    old_flops = {name for name in old.cells if old.is_flop(name)}

    # A register without a name of its own takes the value of the 1.0
    # register whose data input has its data input's value.
    aliases = {}
    for _ in range(4):
        new_values = simulate(new, functions, aliases, arguments.seed)
        found = {}
        for name, (master, pins) in new.cells.items():
            if not new.is_flop(name) or name in old_flops:
                continue
            candidates = [candidate for net in by_value.get(new_values[pins["D"]], []) for candidate in sorted(old_flops)
                          if old.cells[candidate][1].get("D") == net and old.cells[candidate][0] == master]
            if candidates:
                found[pins["Q"]] = old.cells[candidates[0]][1]["Q"]
        if found == aliases:
            break
        aliases = found
    unnamed = {name: old.driver[aliases[pins["Q"]]][0] for name, (master, pins) in new.cells.items()
               if new.is_flop(name) and pins["Q"] in aliases}

    def matches(net):
        if net in aliases:
            return [("pin", old.driver[aliases[net]][0], "Q")]
        value = new_values.get(net)
        if value is None or value in (0, MASK):
            if net in old.inputs or net in old.driver:
                return references(old, [net])
            return []
        return references(old, by_value.get(value, []))

    # Changed roots
    roots = []
    for name, (master, pins) in sorted(new.cells.items()):
        if not new.is_flop(name):
            continue
        if name in unnamed:
            continue
        if name not in old_flops:
            if not name.startswith(tuple(arguments.scope)):
                sys.exit(f"cones: new register {name} lies outside {' and '.join(arguments.scope)}")
            roots.append(("new_register", name, pins["D"]))
            continue
        if new_values[pins["D"]] != old_values[old.cells[name][1]["D"]]:
            roots.append(("register", name, pins["D"]))
    for name in sorted(new.outputs):
        if name not in old.outputs:
            sys.exit(f"cones: output {name} is not a port of the 1.0 netlist")
        if name in new.driver and new_values[name] != old_values[name]:
            roots.append(("output", name, name))

    # Cells to copy
    copied = {}
    stack = []
    for kind, name, net in roots:
        if kind == "new_register":
            copied[name] = new.cells[name]
            stack.extend(net for pin, net in new.cells[name][1].items() if pin not in OUTPUTS)
        else:
            stack.append(net)
    while stack:
        net = stack.pop()
        if net not in new.driver:
            if not matches(net):
                sys.exit(f"cones: net {net} of the new logic has no driver and no match in the 1.0 netlist")
            continue
        cell = new.driver[net][0]
        if cell in copied or new.is_tie(cell) or matches(net):
            continue
        if new.is_flop(cell):
            sys.exit(f"cones: register {cell} of the new logic has no match in the 1.0 netlist")
        copied[cell] = new.cells[cell]
        for pin, input_net in new.cells[cell][1].items():
            if pin not in OUTPUTS:
                stack.append(input_net)

    # ------------------------------------------------------------------------------
    # Tcl
    # ------------------------------------------------------------------------------

    def source(net):
        if net in new.driver and new.driver[net][0] in copied:
            return f"new {tcl_word(net)}"
        if net in new.driver and new.is_tie(new.driver[net][0]):
            return "tie " + ("1" if new_values[net] == MASK else "0")
        found = matches(net)
        if not found:
            sys.exit(f"cones: net {net} is neither copied nor matched")
        return "old {" + " ".join("{" + tcl_reference(reference) + "}" for reference in found[:4]) + "}"

    lines = ["# Generated by eco/cones.py from the new logic and the 1.0 synthesized netlist. Do not edit.", ""]
    lines.append("# Changed registers and outputs")
    lines.append("set eco_roots {")
    for kind, name, net in roots:
        lines.append(f"    {{{kind} {tcl_word(name)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Cells of the new logic: name, master, then each pin with its source")
    lines.append("set eco_cells {")
    for name in sorted(copied):
        master, pins = copied[name]
        entries = []
        for pin, net in sorted(pins.items()):
            entries.append(f"{{{pin} drives {tcl_word(net)}}}" if pin in OUTPUTS else f"{{{pin} {source(net)}}}")
        lines.append(f"    {{{tcl_word(name)} {master} {{{' '.join(entries)}}}}}")
    lines.append("}")
    lines.append("")
    lines.append("# Pins of the 1.0 design that take a new net: register or output, then source")
    lines.append("set eco_connections {")
    for kind, name, net in roots:
        if kind != "new_register":
            lines.append(f"    {{{kind} {tcl_word(name)} {{{source(net)}}}}}")
    lines.append("}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")

    print(f"cones: {len(roots)} changed roots, {len(copied)} cells to add, "
          f"{len(unnamed)} registers matched by their input")
    for kind, name, _ in roots:
        print(f"cones: {kind} {name}")


if __name__ == "__main__":
    main()
