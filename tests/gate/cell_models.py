#!/usr/bin/env python3
"""Simulation models for the standard cells of a netlist, from the ASAP7 platform's RVT models."""

import argparse
import pathlib
import re
import sys

# Flop outputs switch this long after the clock edge (ns). The cell models have
# no delays, so without it a flop on a later delta of a gated or buffered clock
# would take the new value of its neighbour in the same edge.
CLOCK_TO_OUTPUT = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", required=True, help="folder of the platform's RVT cell models")
parser.add_argument("--skip", nargs="*", default=[], help="masters modelled elsewhere")
parser.add_argument("--output", required=True)
args = parser.parse_args()

modules = {}
primitives = {}
for path in sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*_RVT_*.v")):
    text = path.read_text()
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
        modules.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))

masters = set()
instance = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(")
with open(args.netlist) as netlist:
    for line in netlist:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters.add(match.group(1))

output = ["`timescale 1ns/10ps"]
missing = []
for master in sorted(masters - set(args.skip)):
    match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
    if not match or match.group(1) not in modules:
        missing.append(master)
        continue
    body = modules[match.group(1)].replace(
        f"module {match.group(1)}_ASAP7_75t_R", f"module {master}", 1)
    if re.search(r"\baltos_dff", body):
        body, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ", body, flags=re.M)
        if count == 0:
            missing.append(master + " (no output buffer)")
    output.append(body)
output.extend(primitives.values())

if missing:
    sys.exit("no model for: " + " ".join(missing))
pathlib.Path(args.output).write_text("\n\n".join(output) + "\n")
print(f"{len(masters - set(args.skip))} masters, {len(primitives)} primitives")
