#!/usr/bin/env python3
"""Print the cell, flop and area totals of a Yosys stat report."""
import re
import sys

text = open(sys.argv[1]).read()
top = text[text.rfind("=== design hierarchy ==="):] if "=== design hierarchy ===" in text else text
cells = re.findall(r"^\s+(\d+)\s+[\d.]*\s*cells$", top, re.M) or re.findall(r"Number of cells:\s+(\d+)", top)
kinds = re.findall(r"^\s+(\d+)\s+[\d.E+-]*\s*(\w+_ASAP7_75t_\w+|fakeram\w+)$", top, re.M)
if not kinds:
    kinds = [(count, name) for name, count in re.findall(r"^\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\d+)$", top, re.M)]
counts = {}
for count, name in kinds:
    counts[name] = counts.get(name, 0) + int(count)
flops = sum(n for name, n in counts.items() if name.startswith(("DFF", "SDF", "ASYNC")))
gates = sum(n for name, n in counts.items() if name.startswith("ICG"))
macros = sum(n for name, n in counts.items() if name.startswith("fakeram"))
area = re.findall(r"Chip area for (?:top )?module '\\?walpole_arq'[^:]*:\s+([\d.]+)", text)
print(f"synthesis: {sum(counts.values())} cells, {flops} flops, {gates} clock gates, {macros} macros"
      + (f", {float(area[-1]):.0f} um2" if area else ""))
