#!/usr/bin/env python3
"""Trace the combinational fan-in of the stream handshake outputs in a flat Yosys JSON netlist."""
import argparse
import json
import sys

HANDSHAKES = ["host_tx_tready", "host_rx_tvalid", "line_tx_valid", "line_rx_ready"]
CLEAN_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}

parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True)
parser.add_argument("--clock", default="clk")
parser.add_argument("--clock-gate", default="ICGx1_ASAP7_75t_L")
parser.add_argument("--outputs", nargs="+", default=HANDSHAKES)
args = parser.parse_args()

try:
    with open(args.json) as handle:
        modules = json.load(handle)["modules"]
    top = next(m for m in modules.values() if int(m["attributes"].get("top", "0"), 2))
except (OSError, ValueError, KeyError, StopIteration) as error:
    print(f"ERROR cannot read a top module from {args.json}: {error}")
    sys.exit(1)

# names and drivers
names = {}
ranked = sorted(top["netnames"].items(), key=lambda item: (item[1]["hide_name"], item[0] in top["ports"], len(item[0])))
for name, net in ranked:
    for index, bit in enumerate(net["bits"]):
        label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
        names.setdefault(bit, label)

drivers = {}
for name, port in top["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            drivers[bit] = ("port", name)
for name, cell in top["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for index, bit in enumerate(bits):
                drivers[bit] = (name, pin, index)


def fanin(cell, index):
    """Input bits that output bit index of a combinational cell depends on."""
    pins = cell["connections"]
    if cell["type"] in BITWISE:
        bits = [pins[pin][min(index, len(pins[pin]) - 1)] for pin in ("A", "B") if pins.get(pin)]
        if "S" in pins:
            bits += pins["S"] if cell["type"] == "$mux" else [pins["S"][index]]
        return bits
    return [bit for pin, bits in pins.items() if cell["port_directions"][pin] == "input" for bit in bits]


def clock_root(bit):
    """Follow a clock bit back through clock gates to the net that drives it."""
    while True:
        source = drivers.get(bit)
        if source and source[0] != "port" and top["cells"][source[0]]["type"] == args.clock_gate:
            bit = top["cells"][source[0]]["connections"]["CLK"][0]
            continue
        return source, bit


def check(output):
    port = top["ports"].get(output)
    if port is None or port["direction"] != "output":
        return [f"no output port {output}"], []
    problems, flops = set(), set()
    seen, stack = set(), list(port["bits"])
    while stack:
        bit = stack.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        source = drivers.get(bit)
        if source is None:
            problems.add(f"undriven net {names.get(bit, bit)}")
            continue
        if source[0] == "port":
            problems.add(f"input port {source[1]}")
            continue
        cell = top["cells"][source[0]]
        kind = cell["type"]
        label = names.get(bit, source[0])
        if kind in ASYNC_FLOPS:
            problems.add(f"asynchronous set or reset ({kind}) on {label}")
        elif kind in LATCHES:
            problems.add(f"latch ({kind}) {label}")
        elif kind in CLEAN_FLOPS:
            clock = cell["connections"]["CLK"][0]
            root, root_bit = clock_root(clock)
            if root != ("port", args.clock):
                origin = f"port {root[1]}" if root and root[0] == "port" else f"net {names.get(root_bit, root_bit)}"
                problems.add(f"flop {label} on clock {names.get(clock, clock)} from {origin}")
            elif cell["parameters"]["CLK_POLARITY"].lstrip("0") != "1":
                problems.add(f"flop {label} on the falling edge of {args.clock}")
            else:
                flops.add(label)
        elif kind.startswith("$") and not kind.startswith(("$_", "$mem", "$ff", "$any", "$all", "$initstate")):
            stack.extend(fanin(cell, source[2]))
        else:
            problems.add(f"cell {source[0]} of type {kind}")
    return sorted(problems), sorted(flops)


failed = False
for output in args.outputs:
    problems, flops = check(output)
    if problems:
        failed = True
        print(f"FAIL {output}: " + "; ".join(problems))
    else:
        print(f"PASS {output}: flops " + " ".join(flops))
sys.exit(1 if failed else 0)
