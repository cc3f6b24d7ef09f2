#!/usr/bin/env python3
# ==============================================================================
# module_cells.py    Cell count of a flat netlist by module
# ==============================================================================

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^(g_lane\[\d+\]\.u_\w+|u_sram_\w+|u_\w+)\.")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def module_of(name):
    match = MODULE.match(name.lstrip("\\"))
    if not match:
        return "top"
    found = match.group(1)
    return re.sub(r"^g_lane\[\d+\]\.", "g_lane[*].", found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", default="^sg13g2_(fill|decap|antenna)|^RM_IHPSG13")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    start = text.find(f"module {arguments.top}")
    if start < 0:
        sys.exit(f"module_cells: no module {arguments.top} in {arguments.netlist}")
    body = text[start:text.find("endmodule", start)]

    skip = re.compile(arguments.skip)
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire") or skip.search(master):
            continue
        inputs = []
        for pin, net in CONNECTION.findall(pins):
            if not net:
                continue
            if pin in OUTPUTS or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                drivers[net] = name
            else:
                inputs.append(net)
        cells[name] = (master, inputs)
    if not cells:
        sys.exit("module_cells: no cells read")

    # Named registers, latches, clock gates and tie cells carry their module
    # in their name. Every other cell takes the module of the nearest such
    # cell that it feeds, found breadth first backwards from all at once.
    owner = {}
    queue = collections.deque()
    for name, (master, inputs) in cells.items():
        named = not re.match(r"^_\d+_", name)
        if named and re.search(r"dfrbp|dllrq|slgcp|tiehi|tielo", master):
            owner[name] = module_of(name)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            driver = drivers.get(net)
            if driver in cells and driver not in owner:
                owner[driver] = owner[name]
                queue.append(driver)

    counts = collections.Counter()
    for name in cells:
        counts[owner.get(name, "(no register)")] += 1
    print(f"{'module':<28} {'cells':>8}")
    for module, count in sorted(counts.items()):
        print(f"{module:<28} {count:>8}")
    print(f"{'total':<28} {sum(counts.values()):>8}")


if __name__ == "__main__":
    main()
