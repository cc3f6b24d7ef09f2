# ============================================================================
# enable_duty.py    Register banks, load counters and duty table
# ============================================================================

import argparse
import json
import os
import re
import sys

FLOP_TYPES = {
    "$dff": None,
    "$sdff": None,
    "$adff": None,
    "$dffe": "EN",
    "$adffe": "EN",
    "$sdffce": "EN",
    "$sdffe": "EN+SRST",
}
GATE_CELL = "sg13g2_slgcp_1"
MARKER = "ENABLE_DUTY"


class DutyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def map_path(path, source):
    # The derivative's design.json names its files in the build tree
    # (build/batumira_jd4/src/rtl/X.sv), so that prefix is dropped.
    relative = re.sub(r"^build/[^/]+/src/", "", path)
    if os.path.isabs(relative):
        raise DutyError(f"absolute path {path} in design.json")
    mapped = os.path.join(source, relative)
    if not os.path.isfile(mapped):
        raise DutyError(f"{mapped} not found")
    return mapped


def sources(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    if arguments.field == "top":
        names = [design["top"]]
    elif arguments.field == "files":
        names = [map_path(path, arguments.source) for path in design["files"]]
    elif arguments.field == "bench":
        names = [map_path(path, arguments.source) for path in design["bench"]["files"]]
    else:
        names = [design["bench"]["top"]]
    if not names:
        raise DutyError(f"no {arguments.field} in {arguments.design}")
    print("\n".join(names))


# ----------------------------------------------------------------------------
# RTLIL reader
# ----------------------------------------------------------------------------

def tokens(text):
    return re.findall(r"\{|\}|\[[^\]]*\]|\S+", text)


def parse_sigspec(items, wires):
    """Return the bits of a signal, least significant first, as (wire, index)
    pairs or constant characters."""
    bits = []
    position = 0

    def chunk():
        nonlocal position
        item = items[position]
        position += 1
        if item == "{":
            parts = []
            while items[position] != "}":
                parts.append(chunk())
            position += 1
            result = []
            for part in reversed(parts):
                result.extend(part)
            return result
        constant = re.fullmatch(r"(\d+)'([01xzm-]*)", item)
        if constant:
            return list(reversed(constant.group(2)))
        if re.fullmatch(r"-?\d+", item):
            return list(reversed(format(int(item) & 0xFFFFFFFF, "032b")))
        if item not in wires:
            raise DutyError(f"unknown wire {item}")
        width = wires[item]["width"]
        low, high = 0, width - 1
        if position < len(items) and items[position].startswith("["):
            select = items[position][1:-1].split(":")
            position += 1
            high = int(select[0])
            low = int(select[-1])
        return [(item, index) for index in range(low, high + 1)]

    while position < len(items):
        bits.extend(chunk())
    return bits


def read_rtlil(path, top):
    wires = {}
    cells = {}
    connects = []
    inside = False
    cell = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:2] == ["module", "\\" + top]:
                    inside = True
                continue
            keyword = words[0]
            if keyword == "end" and cell is not None:
                cell = None
            elif keyword == "end":
                break
            elif keyword in ("attribute",):
                continue
            elif keyword == "wire":
                wire = {"width": 1, "offset": 0, "upto": False, "port": None}
                index = 1
                while index < len(words) - 1:
                    if words[index] in ("width", "offset"):
                        wire[words[index]] = int(words[index + 1])
                        index += 2
                    elif words[index] in ("input", "output", "inout"):
                        wire["port"] = words[index]
                        index += 2
                    elif words[index] in ("upto", "signed"):
                        wire[words[index]] = True
                        index += 1
                    else:
                        raise DutyError(f"{path}:{number}: unparsed wire line")
                wires[words[-1]] = wire
            elif keyword == "cell":
                cell = {"type": words[1], "parameters": {}, "connections": {}}
                cells[words[2]] = cell
            elif keyword == "parameter" and cell is not None:
                value = words[-1].split("'")[-1]
                if re.fullmatch(r"-?\d+", value):
                    value = int(value, 2 if "'" in words[-1] else 10)
                cell["parameters"][words[1][1:]] = value
            elif keyword == "connect" and cell is not None:
                cell["connections"][words[1][1:]] = words[2:]
            elif keyword == "connect":
                connects.append(words[1:])
            elif keyword in ("memory", "process"):
                raise DutyError(f"{path}:{number}: {keyword} left in {top}")
            else:
                raise DutyError(f"{path}:{number}: unparsed line")
    if not inside:
        raise DutyError(f"module {top} not found in {path}")

    for cell in cells.values():
        cell["connections"] = {port: parse_sigspec(tokens(" ".join(items)), wires)
                               for port, items in cell["connections"].items()}
    aliases = []
    for items in connects:
        split = split_connect(items)
        left = parse_sigspec(split[0], wires)
        right = parse_sigspec(split[1], wires)
        if len(left) != len(right):
            raise DutyError(f"connect of unequal widths: {' '.join(items)}")
        aliases.extend(zip(left, right))
    return wires, cells, aliases


def split_connect(items):
    """Split the two signals of a module connect statement."""
    items = tokens(" ".join(items))
    depth = 0
    for index, item in enumerate(items):
        depth += (item == "{") - (item == "}")
        if depth == 0:
            end = index + 1
            if end < len(items) and items[end].startswith("["):
                end += 1
            return items[:end], items[end:]
    raise DutyError(f"unparsed connect {' '.join(items)}")


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

class Nets:
    """Bits joined by the module's connect statements."""

    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.join(left, right)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants win, so a tied bit is seen as the constant.
        if isinstance(right, str):
            left, right = right, left
        self.parent[right] = left


def verilog_bit(bit, wires):
    if isinstance(bit, str):
        raise DutyError(f"constant {bit} where a net was expected")
    name, index = bit
    if name.startswith("$"):
        raise DutyError(f"net {name} has no public name in the written netlist")
    wire = wires[name]
    reference = "\\" + name[1:] + " "
    if wire["width"] == 1 and wire["offset"] == 0:
        return reference
    if wire["upto"]:
        index = wire["width"] - 1 - index
    return f"{reference}[{wire['offset'] + index}]"


def plain_bit(bit, wires):
    name, index = bit
    wire = wires[name]
    if wire["width"] == 1 and wire["offset"] == 0:
        return name[1:]
    if wire["upto"]:
        index = wire["width"] - 1 - index
    return f"{name[1:]}[{wire['offset'] + index}]"


def register_names(bits, wires):
    """Names of the registers that a group of flop outputs belongs to, a whole
    wire as its name and a part of one as its bit ranges."""
    by_wire = {}
    for name, index in bits:
        by_wire.setdefault(name, []).append(index)
    names = []
    for name in sorted(by_wire, key=lambda name: (-len(by_wire[name]), name)):
        indexes = sorted(by_wire[name])
        wire = wires[name]
        if len(indexes) == wire["width"]:
            names.append(name[1:])
            continue
        runs = []
        for index in indexes:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        for low, high in runs:
            low, high = low + wire["offset"], high + wire["offset"]
            names.append(f"{name[1:]}[{high}]" if low == high else f"{name[1:]}[{high}:{low}]")
    return names


# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

def find_banks(wires, cells, aliases):
    nets = Nets(aliases)

    gates = {}
    for name, cell in cells.items():
        if cell["type"] == "\\" + GATE_CELL:
            output = nets.find(cell["connections"]["GCLK"][0])
            gates[output] = (name[1:], nets.find(cell["connections"]["CLK"][0]))
    ports = {}
    for name, wire in wires.items():
        if wire["port"] == "input" and wire["width"] == 1:
            ports[nets.find((name, 0))] = name[1:]

    def clock_of(bit):
        net = nets.find(bit)
        if net in ports:
            return ports[net], ports[net], bit
        if net in gates:
            gate, source = gates[net]
            root = clock_of(source)[1]
            return f"{gate}/GCLK", root, bit
        raise DutyError(f"clock {plain_bit(bit, wires)} is neither an input nor a clock gate output")

    banks = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            if re.search(r"ff|latch|\$sr$|\$mem", kind, re.IGNORECASE):
                raise DutyError(f"cell {name[1:]} of type {kind} is not handled")
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        clock, root, clock_bit = clock_of(connections["CLK"][0])
        clock_edge = "posedge" if parameters.get("CLK_POLARITY", 1) else "negedge"
        outputs = connections["Q"]
        if any(isinstance(bit, str) for bit in outputs):
            raise DutyError(f"cell {name[1:]} drives a constant")

        terms = []
        if FLOP_TYPES[kind]:
            enable = connections["EN"][0]
            terms.append((nets.find(enable), enable, parameters["EN_POLARITY"]))
        if FLOP_TYPES[kind] == "EN+SRST":
            reset = connections["SRST"][0]
            terms.append((nets.find(reset), reset, parameters["SRST_POLARITY"]))

        if terms:
            key = (nets.find(clock_bit), clock_edge, tuple((net, polarity) for net, _, polarity in terms))
        else:
            # Flops without an enable form one bank per register.
            key = (nets.find(clock_bit), clock_edge, tuple(sorted({name for name, _ in outputs})))
        bank = banks.setdefault(key, {"clock": clock, "root": root, "edge": clock_edge,
                                      "clock_net": verilog_bit(clock_bit, wires),
                                      "terms": terms, "bits": []})
        bank["bits"].extend(outputs)

    for bank in banks.values():
        bank["names"] = register_names(bank["bits"], wires)
        expression = []
        condition = []
        for _, bit, polarity in bank["terms"]:
            expression.append(("" if polarity else "!") + plain_bit(bit, wires))
            condition.append(("" if polarity else "!") + verilog_bit(bit, wires))
        bank["enable"] = " | ".join(expression) if expression else "no enable"
        bank["condition"] = " || ".join(condition)
    return sorted(banks.values(), key=lambda bank: (-len(bank["bits"]), bank["names"]))


# ----------------------------------------------------------------------------
# Instrumentation
# ----------------------------------------------------------------------------

def counters(banks, roots):
    lines = ["", "  // Load counters"]
    for root in roots:
        lines.append(f"  reg [63:0] cycle_count_{root} = 64'd0;")
        lines.append(f"  always @(posedge \\{root} ) cycle_count_{root} <= cycle_count_{root} + 64'd1;")
    for index, bank in enumerate(banks):
        lines.append(f"  reg [63:0] load_count_{index} = 64'd0;")
        guard = f"if ({bank['condition']}) " if bank["condition"] else ""
        lines.append(f"  always @({bank['edge']} {bank['clock_net']}) "
                     f"{guard}load_count_{index} <= load_count_{index} + 64'd1;")
    lines.append("")
    lines.append("  final begin")
    for root in roots:
        lines.append(f'    $display("{MARKER} cycles {root} %0d", cycle_count_{root});')
    for index in range(len(banks)):
        lines.append(f'    $display("{MARKER} bank {index} %0d", load_count_{index});')
    lines.append("  end")
    lines.append("")
    return lines


def instrument(arguments):
    wires, cells, aliases = read_rtlil(arguments.rtlil, arguments.top)
    banks = find_banks(wires, cells, aliases)
    if not banks:
        raise DutyError("no flip-flops found")
    roots = sorted({bank["root"] for bank in banks})

    with open(arguments.verilog) as handle:
        lines = handle.read().split("\n")
    start = None
    for index, line in enumerate(lines):
        if re.match(rf"module\s+\\?{re.escape(arguments.top)}\s*\(", line):
            start = index
        elif start is not None and line.strip() == "endmodule":
            lines[index:index] = counters(banks, roots)
            break
    else:
        raise DutyError(f"module {arguments.top} not found in {arguments.verilog}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    table = [{key: bank[key] for key in ("clock", "root", "enable", "names")} | {"flops": len(bank["bits"])}
             for bank in banks]
    with open(arguments.banks, "w") as handle:
        json.dump(table, handle, indent=1)
    print(f"{len(banks)} banks, {sum(len(bank['bits']) for bank in banks)} flip-flops")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(arguments):
    with open(arguments.banks) as handle:
        banks = json.load(handle)
    cycles = {}
    loads = {}
    with open(arguments.log) as handle:
        for line in handle:
            if not line.startswith(MARKER):
                continue
            match = re.fullmatch(rf"{MARKER} (cycles|bank) (\w+) (\d+)", line.strip())
            if not match:
                raise DutyError(f"unparsed line: {line.strip()}")
            kind, key, value = match.groups()
            if kind == "cycles":
                cycles[key] = int(value)
            else:
                loads[int(key)] = int(value)

    for root in {bank["root"] for bank in banks}:
        if cycles.get(root, 0) == 0:
            raise DutyError(f"no {root} cycles counted")
    if sorted(loads) != list(range(len(banks))):
        raise DutyError(f"{len(loads)} bank counts read for {len(banks)} banks")

    for index, bank in enumerate(banks):
        bank["loads"] = loads[index]
        total = cycles[bank["root"]]
        if bank["loads"] > total:
            raise DutyError(f"bank {index} loads {bank['loads']} times in {total} {bank['root']} cycles")
        # An ungated flop without enable loads at every edge of its clock,
        # which checks the counters against each other.
        if bank["enable"] == "no enable" and bank["clock"] == bank["root"] and bank["loads"] != total:
            raise DutyError(f"bank {index} has no enable but loads {bank['loads']} times in {total} cycles")
        bank["duty"] = 100.0 * bank["loads"] / total

    rows = []
    for bank in banks:
        names = bank["names"]
        label = " ".join(names[:2]) + (f" (+{len(names) - 2})" if len(names) > 2 else "")
        mark = "*" if bank["flops"] >= arguments.limit else ""
        rows.append([mark, label, str(bank["flops"]), bank["clock"], bank["enable"],
                     str(bank["loads"]), f"{bank['duty']:.2f}"])
    header = ["", "bank", "flops", "clock", "enable", "loads", "duty %"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    right = {2, 5, 6}

    def format_row(row):
        return "  ".join(cell.rjust(widths[column]) if column in right else cell.ljust(widths[column])
                         for column, cell in enumerate(row)).rstrip()

    output = [f"Load-enable duty of {arguments.title}",
              " ".join(f"{root} cycles {count}" for root, count in sorted(cycles.items())),
              f"{len(banks)} banks, {sum(bank['flops'] for bank in banks)} flip-flops, "
              f"* marks banks of {arguments.limit} flip-flops or more",
              "",
              format_row(header),
              format_row(["-" * width for width in widths])]
    output.extend(format_row(row) for row in rows)
    output.append("")
    output.append("Registers of each bank")
    for index, bank in enumerate(banks):
        output.append(f"{index:4d}  " + " ".join(bank["names"]))
    text = "\n".join(output) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text[:text.index("Registers of each bank")], end="")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("sources")
    command.add_argument("design")
    command.add_argument("source")
    command.add_argument("field", choices=["top", "files", "bench", "bench_top"])
    command.set_defaults(run=sources)

    command = commands.add_parser("instrument")
    command.add_argument("rtlil")
    command.add_argument("verilog")
    command.add_argument("--top", required=True)
    command.add_argument("--output", required=True)
    command.add_argument("--banks", required=True)
    command.set_defaults(run=instrument)

    command = commands.add_parser("report")
    command.add_argument("banks")
    command.add_argument("log")
    command.add_argument("--report", required=True)
    command.add_argument("--title", required=True)
    command.add_argument("--limit", type=int, default=16)
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except (DutyError, OSError, KeyError, ValueError) as error:
        print(f"enable_duty: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
