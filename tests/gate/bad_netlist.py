#!/usr/bin/env python3
"""Netlist with one scan chain broken or inverted, for the negative scan cases."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stitch", required=True)
parser.add_argument("--chain", type=int, required=True)
parser.add_argument("--position", type=int, required=True)
parser.add_argument("--mode", choices=["break", "invert"], required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

cells = []
with open(args.stitch) as report:
    for line in report:
        words = line.split()
        if words[:2] == ["cell", str(args.chain)]:
            cells.append(words[2].replace("\\", ""))
if args.position >= len(cells):
    sys.exit(f"chain {args.chain} has {len(cells)} cells")
name = cells[args.position]

text = open(args.netlist).read()
start = re.search(r"^ SDFH\w+ \\?" + re.escape(name) + r"\s+\(", text, re.M)
if not start:
    sys.exit(f"{name} not found in the netlist")
end = text.index(";", start.end())
cell = text[start.start():end]
scan_input = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", cell)
if not scan_input:
    sys.exit(f"{name} has no SI connection")

# A break feeds the cell from scan_in, so the chain loses every cell ahead of
# it. An inversion puts an inverter in front of the cell.
if args.mode == "break":
    new_net = f"scan_in[{args.chain}]"
    extra = ""
else:
    new_net = "gate_bad_net"
    extra = f" INVx1_ASAP7_75t_R gate_bad_inverter (.A({scan_input.group(1)}),\n    .Y(gate_bad_net));\n"
cell = cell[:scan_input.start()] + f".SI({new_net})" + cell[scan_input.end():]
text = text[:start.start()] + cell + text[end:]
if extra:
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + "\n wire gate_bad_net;" + text[first_wire:]
    text = text.replace("\nendmodule", "\n" + extra + "endmodule", 1)
open(args.output, "w").write(text)
print(f"chain {args.chain} {args.mode} at cell {args.position} ({name})")
