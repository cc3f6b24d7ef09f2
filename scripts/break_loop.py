#!/usr/bin/env python3
# ============================================================================
# break_loop.py    Netlist copy with a flop in one accumulator loop
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain(text):
    return text.replace("\\", "").replace(" ", "").replace("\n", "")


parser = argparse.ArgumentParser(description="Copy a netlist and move the loads of one accumulator bit behind a new flop.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--bit", default="g_lane[0].u_lane.acc_re[3]")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# Target flop, by instance name or by its Q net
target = None
for match in INSTANCE.finditer(text):
    cell, name, body = match.groups()
    pins = dict(CONNECTION.findall(body))
    if "Q" not in pins or "CLK" not in pins:
        continue
    instance = re.sub(r"\$.*", "", plain(name)).replace("_reg[", "[")
    if instance == arguments.bit or plain(pins["Q"]) == arguments.bit:
        target = (match, pins)
        break
if target is None:
    sys.exit(f"break_loop: no flop found for {arguments.bit}")

match, pins = target
q_net = pins["Q"].strip()
clock = pins["CLK"].strip()
print(f"break_loop: {arguments.bit} is {match.group(2)} ({match.group(1)}), Q net {q_net}")

# Move every load of the Q net to the new flop's output
start, end = match.span()
pattern = re.compile(r"(?<![\w\\])" + re.escape(q_net) + r"(?=[\s,)}])")
head, flop, tail = text[:start], text[start:end], text[end:]
head, count_head = pattern.subn(lambda _: "loop_break_q", head)
tail, count_tail = pattern.subn(lambda _: "loop_break_q", tail)
moved = count_head + count_tail

# Declarations of the Q net itself stay
head = re.sub(r"(\b(?:wire|output)\b[^;]*?)loop_break_q", lambda m: m.group(1) + q_net, head)
inserted = (f"  wire loop_break_q;\n"
            f"  sg13g2_dfrbpq_1 loop_break_reg (\n"
            f"    .CLK({clock} ),\n"
            f"    .D({q_net} ),\n"
            f"    .Q(loop_break_q),\n"
            f"    .RESET_B(1'b1)\n"
            f"  );\n")
tail = re.sub(r"\bendmodule\b", lambda _: inserted + "endmodule", tail, count=1)

with open(arguments.output, "w") as handle:
    handle.write(head + flop + tail)
print(f"break_loop: {moved} loads moved behind loop_break_reg, written {arguments.output}")
