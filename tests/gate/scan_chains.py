#!/usr/bin/env python3
"""Trace the scan chains of a gate netlist and hold them to the stitch report."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stitch", required=True, help="scan_chains.txt of the placement")
parser.add_argument("--table", required=True, help="chain table written for the bench")
parser.add_argument("--include", required=True, help="Verilog include with the expected chains")
args = parser.parse_args()


def plain(name):
    return name.replace("\\", "").strip()


# netlist: every pin connection and assign
loads = defaultdict(list)
cells = {}
aliases = defaultdict(list)
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
with open(args.netlist) as netlist:
    text = netlist.read()
body = text[text.index(");") + 2:]
for item in body.split(";"):
    item = item.strip()
    if not item or item.startswith(("input", "output", "wire", "endmodule")):
        continue
    if item.startswith("assign"):
        match = re.fullmatch(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)", item)
        if not match:
            sys.exit(f"unparsed assign: {item[:80]}")
        aliases[plain(match.group(2))].append(plain(match.group(1)))
        continue
    match = statement.match(item)
    if not match:
        sys.exit(f"unparsed statement: {item[:80]}")
    master, name = match.group(1), plain(match.group(2))
    pins = {p: plain(n) for p, n in pin.findall(match.group(3))}
    cells[name] = (master, pins)
    for p, net in pins.items():
        if p not in ("Y", "QN", "Q", "GCLK", "rd_out") and not p.startswith("rd_out"):
            loads[net].append((name, p))


def endpoints(net, inverted, seen):
    """Scan inputs and scan_out ports reached from a net through buffers, inverters and assigns."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    port = re.fullmatch(r"scan_out\[(\d+)\]", net)
    if port:
        found.append(("port", int(port.group(1)), inverted))
    for alias in aliases.get(net, []):
        found += endpoints(alias, inverted, seen)
    for name, p in loads.get(net, []):
        master = cells[name][0]
        if master.startswith("SDFH") and p == "SI":
            found.append(("flop", name, inverted))
        elif re.match(r"(BUF|HB|INV)", master) and p == "A":
            flip = inverted ^ master.startswith("INV")
            found += endpoints(cells[name][1]["Y"], flip, seen)
    return found


# stitch report
expected = defaultdict(list)
clocks = {}
lengths = {}
with open(args.stitch) as report:
    for line in report:
        words = line.split()
        if words[:1] == ["chain"] and words[2] == "clock" and words[4] == "length":
            clocks[int(words[1])] = words[3]
            lengths[int(words[1])] = int(words[5])
        elif words[:1] == ["cell"]:
            expected[int(words[1])].append(plain(words[2]))
        elif words:
            sys.exit(f"unparsed stitch line: {line.strip()}")
if sorted(clocks) != list(range(16)):
    sys.exit(f"the stitch report lists chains {sorted(clocks)}, not 0 to 15")
for index in clocks:
    if lengths[index] != len(expected[index]):
        sys.exit(f"stitch report: chain {index} has length {lengths[index]} but lists {len(expected[index])} cells")

failures = 0
rows = []
for index in sorted(clocks):
    net = f"scan_in[{index}]"
    order = []
    inversions = 0
    problem = ""
    while True:
        found = endpoints(net, False, set())
        if len(found) != 1:
            problem = f"{len(found)} scan loads after {len(order)} cells"
            break
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if target != index:
                problem = f"reaches scan_out[{target}]"
            break
        if target in order:
            problem = f"loops at {target}"
            break
        order.append(target)
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None:
            problem = f"{target} has no QN"
            break
    if not problem and order != expected[index]:
        problem = f"{len(order)} cells, the stitch report lists {len(expected[index])} in another order" \
            if len(order) == len(expected[index]) else f"{len(order)} cells, the stitch report lists {len(expected[index])}"
    if not problem and inversions % 2 != len(order) % 2:
        problem = f"{inversions} inversions on {len(order)} cells"
    failures += bool(problem)
    rows.append((index, clocks[index], len(order), inversions % 2, problem))

with open(args.table, "w") as table:
    for index, clock, length, invert, problem in rows:
        table.write(f"chain {index} clock {clock} length {length} invert {invert} {problem or 'traced'}\n")
with open(args.include, "w") as include:
    include.write("initial begin\n")
    for index, clock, length, invert, problem in rows:
        include.write(f"  chain_length[{index}] = {length};\n  chain_invert[{index}] = {invert};\n")
    include.write("end\n")

for index, clock, length, invert, problem in rows:
    print(f"chain {index:2d} {clock:4s} length {length:5d} invert {invert} {problem or 'traced'}")
print(f"TRACE {'FAIL' if failures else 'PASS'}: {failures} of {len(rows)} chains differ from the stitch report")
sys.exit(1 if failures else 0)
