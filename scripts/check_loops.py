#!/usr/bin/env python3
# ============================================================================
# check_loops.py    Accumulator feedback paths in a gate-level netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.setrecursionlimit(10000)

LANE_GROUPS = {"acc_re": 14, "acc_im": 14, "acc_pwr": 16}
BUILDER_GROUPS = {"acc_r0_re": 18, "acc_r0_im": 18, "acc_rp_re": 18, "acc_rp_im": 18}

# Flops are found by instance name, else by the name of a net on their
# output, because a flow that does not rename flip-flops leaves them as _1234_.
LANE_NAME = re.compile(
    r"^g_lane[\[_.]?(\d+)[\]_]?[./]u_lane[./](acc_re|acc_im|acc_pwr)(?:_reg)?\[(\d+)\](?:_reg)?(?:\$.*)?$")
BUILDER_NAME = re.compile(
    r"^u_builder[./](acc_r0_re|acc_r0_im|acc_rp_re|acc_rp_im)(?:_reg)?\[(\d+)\](?:_reg)?(?:\$.*)?$")


def stop(message):
    print(f"check_loops: error: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def names_in(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if close:
            if stack and stack.pop()[0] == "cell":
                cell = None
            continue
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = {"pins": {}, "clocks": set(), "kind": "comb",
                        "data": set(), "test_data": None}
                cells[argument] = cell
            elif cell is not None and len(stack) == 3 and group in ("memory", "statetable"):
                cell["kind"] = group
            continue
        if cell is None:
            continue

        # stack: library, cell, then the groups inside the cell
        value = value.strip().strip('"')
        depth = len(stack)
        group, argument = stack[-1]
        if depth == 3 and group in ("pin", "bus"):
            for pin in argument.split(","):
                pin = pin.strip().strip('"')
                if key == "direction":
                    cell["pins"][pin] = value
                elif key == "clock" and value == "true":
                    cell["clocks"].add(pin)
        elif depth == 3 and group in ("ff", "latch"):
            cell["kind"] = group
            if key in ("next_state", "data_in"):
                cell["data"] |= names_in(value)
        elif depth == 4 and group in ("ff", "latch") and stack[-2][0] == "test_cell":
            if key in ("next_state", "data_in"):
                cell["test_data"] = names_in(value)


def data_pins(cell):
    # The functional data pin only: scan data would tie every chain into one loop
    if cell["kind"] in ("ff", "latch"):
        return cell["test_data"] if cell["test_data"] is not None else cell["data"]
    return {pin for pin, direction in cell["pins"].items()
            if direction == "input" and pin not in cell["clocks"]}


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{},;:.=#])")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(literal):
    if "'" not in literal:
        value = int(literal)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    size, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in reversed(range(width))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            self.tokens = tokenize(handle.read())
        self.position = 0
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse(top)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            stop(f"netlist: expected '{text}' but found '{token[1]}' (token {self.position})")
        self.position += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self, top):
        modules = []
        while self.peek()[0] != "eof":
            if self.peek()[1] == "module":
                self.take()
                name = self.take()
                modules.append(name)
                if name == top:
                    self.parse_module()
                    return
                while self.take() != "endmodule":
                    pass
            else:
                self.take()
        stop(f"netlist: module {top} not found (modules: {' '.join(modules) or 'none'})")

    def parse_module(self):
        if self.peek()[1] == "#":
            stop("netlist: a parameterized top is not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in DECLARATIONS:
                    stop("netlist: ANSI port declarations are not supported")
                self.take()
            self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            if self.peek()[0] == "eof":
                stop("netlist: missing endmodule")
            word = self.take()
            if word in DECLARATIONS:
                self.parse_declaration()
            elif word == "assign":
                self.parse_assign()
            elif word in ("parameter", "localparam", "defparam"):
                self.skip_statement()
            else:
                self.parse_instance(word)

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self):
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        width = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if width is not None or name not in self.ranges:
                self.ranges[name] = width
            if self.peek()[1] == "=":
                stop(f"netlist: initialised net {name} is not supported")
            if self.take() == ";":
                return

    # An expression is kept as tokens and expanded to bits once every
    # declaration has been read.
    def take_expression(self):
        start = self.position
        level = 0
        while True:
            text = self.peek()[1]
            if text in ("(", "{", "["):
                level += 1
            elif text in (")", "}", "]"):
                if level == 0:
                    break
                level -= 1
            elif text in (",", ";", "=") and level == 0:
                break
            self.take()
        return self.tokens[start:self.position]

    def parse_assign(self):
        while True:
            left = self.take_expression()
            self.take("=")
            right = self.take_expression()
            self.assigns.append((left, right))
            if self.take() == ";":
                return

    def parse_instance(self, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            level = 1
            while level:
                text = self.take()
                level += {"(": 1, ")": -1}.get(text, 0)
        name = self.take()
        if self.peek()[1] == "[":
            stop(f"netlist: instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                stop(f"netlist: positional connection on {name} ({cell}) is not supported")
            self.take(".")
            pin = self.take()
            self.take("(")
            expression = self.take_expression()
            self.take(")")
            connections[pin] = expression
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append((name, cell, connections))

    def bits(self, tokens):
        bits, rest = self.expand(list(tokens), 0)
        if rest != len(tokens):
            stop(f"netlist: cannot read expression {' '.join(t[1] for t in tokens)}")
        return bits

    def expand(self, tokens, index):
        if index >= len(tokens):
            return [], index
        kind, text = tokens[index]
        if text == "{":
            index += 1
            if tokens[index][0] == "num" and tokens[index + 1][1] == "{":
                count = int(tokens[index][1])
                inner, index = self.expand(tokens, index + 1)
                index += 1
                return inner * count, index
            bits = []
            while True:
                part, index = self.expand(tokens, index)
                bits += part
                text = tokens[index][1]
                index += 1
                if text == "}":
                    return bits, index
        if kind == "num":
            return [("const", bit) for bit in constant_bits(text)], index + 1
        if kind != "id":
            stop(f"netlist: unexpected '{text}' in an expression")
        name = text
        index += 1
        width = self.ranges.get(name)
        if index < len(tokens) and tokens[index][1] == "[":
            msb = int(tokens[index + 1][1])
            if tokens[index + 2][1] == ":":
                lsb = int(tokens[index + 3][1])
                index += 5
            else:
                lsb = msb
                index += 3
            step = -1 if msb >= lsb else 1
            return [(name, bit) for bit in range(msb, lsb + step, step)], index
        if width is None:
            return [(name, None)], index
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)], index


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Graph
# ----------------------------------------------------------------------------

class Graph:
    def __init__(self, netlist, cells):
        self.parent = {}
        self.driver = {}
        self.loads = {}
        self.names = {}
        self.instance_name = []
        self.instance_cell = []
        self.inputs = []
        self.outputs = []

        for left, right in netlist.assigns:
            left_bits = netlist.bits(left)
            right_bits = netlist.bits(right)
            if len(left_bits) != len(right_bits):
                right_bits = right_bits[-len(left_bits):]
                right_bits = [("const", "0")] * (len(left_bits) - len(right_bits)) + right_bits
            for target, source in zip(left_bits, right_bits):
                if source[0] != "const":
                    self.union(target, source)

        # Physical cells without connections (fill, decap) may lack Liberty
        missing = sorted({cell for _, cell, connections in netlist.instances
                          if cell not in cells and connections})
        if missing:
            stop(f"no Liberty cell for {', '.join(missing[:10])}")

        for name, cell_name, connections in netlist.instances:
            if cell_name not in cells:
                continue
            cell = cells[cell_name]
            number = len(self.instance_name)
            self.instance_name.append(name)
            self.instance_cell.append(cell_name)
            pins_in = {}
            nets_out = []
            for pin, expression in connections.items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    stop(f"instance {name}: cell {cell_name} has no pin {pin}")
                nets = [self.find(bit) for bit in netlist.bits(expression) if bit[0] != "const"]
                if direction == "output":
                    for net in nets:
                        if net in self.driver:
                            other = self.instance_name[self.driver[net]]
                            stop(f"net {bit_name(net)} has two drivers ({other}, {name})")
                        self.driver[net] = number
                    nets_out += nets
                elif direction == "input":
                    pins_in[pin] = nets
                    for net in nets:
                        self.loads.setdefault(net, []).append((number, pin))
            self.inputs.append(pins_in)
            self.outputs.append(nets_out)

        for bit in list(self.parent):
            self.names.setdefault(self.find(bit), []).append(bit_name(bit))

    def find(self, bit):
        self.parent.setdefault(bit, bit)
        root = bit
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# ----------------------------------------------------------------------------
# Accumulator groups
# ----------------------------------------------------------------------------

def match_group(name):
    name = name.replace("\\", "").replace(" ", "")
    lane = LANE_NAME.match(name)
    if lane:
        return f"g_lane[{lane.group(1)}].u_lane.{lane.group(2)}", int(lane.group(3))
    builder = BUILDER_NAME.match(name)
    if builder:
        return f"u_builder.{builder.group(1)}", int(builder.group(2))
    return None


def expected_groups(lanes):
    groups = {}
    for lane in range(lanes):
        for name, width in LANE_GROUPS.items():
            groups[f"g_lane[{lane}].u_lane.{name}"] = width
    for name, width in BUILDER_GROUPS.items():
        groups[f"u_builder.{name}"] = width
    return groups


def find_groups(graph, cells):
    found = {}
    for number, name in enumerate(graph.instance_name):
        if cells[graph.instance_cell[number]]["kind"] != "ff":
            continue
        candidates = [name] + [label for net in graph.outputs[number]
                               for label in sorted(graph.names.get(net, []))]
        for candidate in candidates:
            match = match_group(candidate)
            if match:
                group, bit = match
                found.setdefault(group, {}).setdefault(bit, []).append(number)
                break
    return found


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def is_storage(graph, cells, number):
    return cells[graph.instance_cell[number]]["kind"] != "comb"


def forward_registers(graph, cells, members):
    # Registers that the group's outputs reach through any number of cycles,
    # without passing the group again
    seen_nets = set()
    reached = set()
    pending = [net for number in members for net in graph.outputs[number]]
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        for number, pin in graph.loads.get(net, []):
            if number in members:
                continue
            cell = cells[graph.instance_cell[number]]
            if cell["kind"] == "comb":
                pending += graph.outputs[number]
            elif pin in data_pins(cell):
                if number not in reached:
                    reached.add(number)
                    pending += graph.outputs[number]
    return reached


def cone_sources(graph, cells, nets):
    # Storage cells that reach these nets through logic alone
    seen_nets = set()
    logic = set()
    sources = set()
    pending = list(nets)
    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        number = graph.driver.get(net)
        if number is None:
            continue
        if is_storage(graph, cells, number):
            sources.add(number)
        elif number not in logic:
            logic.add(number)
            for pin_nets in graph.inputs[number].values():
                pending += pin_nets
    return sources


def longest_path(graph, cells, net, members, memo, active):
    # Cells on the longest path from a group output to this net, or None
    if net in memo:
        return memo[net]
    number = graph.driver.get(net)
    if number is None:
        result = None
    elif is_storage(graph, cells, number):
        result = 0 if number in members else None
    else:
        if number in active:
            stop(f"combinational loop through {graph.instance_name[number]}")
        active.add(number)
        depths = [longest_path(graph, cells, source, members, memo, active)
                  for pin_nets in graph.inputs[number].values() for source in pin_nets]
        active.discard(number)
        depths = [depth for depth in depths if depth is not None]
        result = 1 + max(depths) if depths else None
    memo[net] = result
    return result


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def default_liberty():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    sram = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    return [f"{flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
            f"{sram}/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
            f"{sram}/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"]


def compress(numbers):
    spans = []
    for number in numbers:
        if spans and spans[-1][1] == number - 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in spans)


def main():
    parser = argparse.ArgumentParser(description="Check that every accumulator closes its loop in one cycle.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: kit slow corner)")
    parser.add_argument("--top", default="batumira_jd")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--report", help="write the table to this file as well")
    arguments = parser.parse_args()

    # Inputs
    cells = {}
    for path in arguments.liberty or default_liberty():
        if not os.path.isfile(path):
            stop(f"Liberty file {path} not found")
        read_liberty(path, cells)
        print(f"read Liberty  {path}")
    if not os.path.isfile(arguments.netlist):
        stop(f"netlist {arguments.netlist} not found")
    netlist = Netlist(arguments.netlist, arguments.top)
    graph = Graph(netlist, cells)
    storage = sum(1 for number in range(len(graph.instance_name)) if is_storage(graph, cells, number))
    print(f"read netlist  {arguments.netlist}")
    print(f"top {arguments.top}: {len(graph.instance_name)} instances, {storage} storage cells")

    # Groups
    expected = expected_groups(arguments.lanes)
    found = find_groups(graph, cells)
    errors = []
    for group in sorted(set(found) - set(expected)):
        errors.append(f"{group}: unexpected accumulator group")
    rows = []
    longest_overall = 0

    for group, width in expected.items():
        bits = found.get(group, {})
        if not bits:
            errors.append(f"{group}: no flip-flops found")
            rows.append((group, 0, width, "-", "-", "-", "missing"))
            continue
        if sorted(bits) != list(range(width)):
            errors.append(f"{group}: bits {compress(sorted(bits))} found, {width} expected")
        for bit, numbers in sorted(bits.items()):
            if len(numbers) > 1:
                names = ", ".join(graph.instance_name[number] for number in numbers)
                errors.append(f"{group}[{bit}]: held by {len(numbers)} flip-flops ({names})")

        members = {number for numbers in bits.values() for number in numbers}
        downstream = forward_registers(graph, cells, members)
        memo = {}
        closed = 0
        fewest_sources = width
        longest = 0
        group_errors = len(errors)

        for bit, numbers in sorted(bits.items()):
            for number in numbers:
                cell = cells[graph.instance_cell[number]]
                d_nets = [net for pin in sorted(data_pins(cell))
                          for net in graph.inputs[number].get(pin, [])]
                if not d_nets:
                    errors.append(f"{group}[{bit}]: data pin of {graph.instance_name[number]} is not connected")
                    continue
                sources = cone_sources(graph, cells, d_nets)
                foreign = sources - members
                fewest_sources = min(fewest_sources, len(sources & members))
                if number in sources:
                    closed += 1
                else:
                    errors.append(f"{group}[{bit}]: no path from its own Q to D through logic alone")
                for register in sorted(foreign & downstream):
                    errors.append(f"{group}[{bit}]: feedback passes through register "
                                  f"{graph.instance_name[register]} ({graph.instance_cell[register]})")
                for net in d_nets:
                    depth = longest_path(graph, cells, net, members, memo, set())
                    if depth is not None:
                        longest = max(longest, depth)

        longest_overall = max(longest_overall, longest)
        result = "pass" if len(errors) == group_errors else "FAIL"
        rows.append((group, len(bits), width, f"{closed}/{len(bits)}", fewest_sources, longest, result))

    # Report
    lines = [f"{'accumulator':<28} {'width':>5} {'flops':>5} {'own loop':>8} "
             f"{'group fan-in':>12} {'cells':>5}  result",
             "-" * 76]
    for group, count, width, closed, sources, longest, result in rows:
        lines.append(f"{group:<28} {width:>5} {count:>5} {closed:>8} {sources!s:>12} {longest!s:>5}  {result}")
    lines.append("")
    lines.append(f"loop_groups          {sum(1 for row in rows if row[-1] == 'pass')}/{len(rows)}")
    lines.append(f"loop_longest_cells   {longest_overall}")
    print()
    print("\n".join(lines))
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(f"netlist {arguments.netlist}\n\n" + "\n".join(lines) + "\n")

    if errors:
        print()
        for error in errors[:50]:
            print(f"FAIL {error}")
        if len(errors) > 50:
            print(f"... {len(errors) - 50} more")
        print(f"check_loops: FAILED with {len(errors)} errors")
        sys.exit(1)
    print("check_loops: every accumulator bit closes its loop through logic alone")


if __name__ == "__main__":
    main()
