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
parser.add_argument("--hold", nargs="*", default=["test_mode=0"], help="inputs held by case analysis, as PORT=VALUE")
parser.add_argument("--power-resets", nargs="+", default=["rst_n", "presetn"])
args = parser.parse_args()
held = {}
for item in args.hold:
    port, _, value = item.partition("=")
    held[port] = int(value)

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


def port_of(bit):
    source = drivers.get(bit)
    return source[1] if source and source[0] == "port" else None


def evaluate(bit, values):
    """Value of a bit from the power resets and held inputs alone, or None where anything else drives it."""
    if isinstance(bit, str):
        return int(bit) if bit in ("0", "1") else None
    source = drivers.get(bit)
    if source is None:
        return None
    if source[0] == "port":
        return values.get(source[1], held.get(source[1]))
    cell = top["cells"][source[0]]
    kind = cell["type"]
    pins = cell["connections"]
    index = source[2]

    def pin(name):
        bits = pins[name]
        return evaluate(bits[min(index, len(bits) - 1)], values)

    if kind in ("$not", "$logic_not"):
        value = pin("A")
        return None if value is None else 1 - value
    if kind in ("$pos", "$buf"):
        return pin("A")
    if kind in ("$and", "$or", "$xor", "$xnor", "$logic_and", "$logic_or"):
        a, b = pin("A"), pin("B")
        if kind in ("$and", "$logic_and") and 0 in (a, b):
            return 0
        if kind in ("$or", "$logic_or") and 1 in (a, b):
            return 1
        if a is None or b is None:
            return None
        return {"$and": a & b, "$logic_and": a & b, "$or": a | b, "$logic_or": a | b,
                "$xor": a ^ b, "$xnor": 1 - (a ^ b)}[kind]
    if kind == "$mux":
        select = evaluate(pins["S"][0], values)
        return None if select is None else pin("B" if select else "A")
    return None


def power_only(bit, polarity):
    """True when an asynchronous control is active exactly while every power reset is low."""
    for combination in range(1 << len(args.power_resets)):
        values = {name: (combination >> place) & 1 for place, name in enumerate(args.power_resets)}
        value = evaluate(bit, values)
        if value is None:
            return False
        if (value == polarity) != (combination == 0):
            return False
    return True


ASYNC_PINS = {"$adff": ("ARST", "ARST_POLARITY"), "$adffe": ("ARST", "ARST_POLARITY"),
              "$aldff": ("ALOAD", "ALOAD_POLARITY"), "$aldffe": ("ALOAD", "ALOAD_POLARITY")}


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
        if top["cells"][source[0]]["type"] == "$mux":
            select = top["cells"][source[0]]["connections"]["S"][0]
            if port_of(select) in held:
                side = "B" if held[port_of(select)] else "A"
                stack.append(top["cells"][source[0]]["connections"][side][source[2]])
                continue
        cell = top["cells"][source[0]]
        kind = cell["type"]
        label = names.get(bit, source[0])
        if kind in ASYNC_FLOPS:
            control = ASYNC_PINS.get(kind)
            if control is None or not power_only(cell["connections"][control[0]][0],
                                                 int(str(cell["parameters"][control[1]]), 2)):
                problems.add(f"asynchronous set or reset ({kind}) on {label}, not only while "
                             + " and ".join(args.power_resets) + " are low")
            else:
                clock = cell["connections"]["CLK"][0]
                root, root_bit = clock_root(clock)
                if root != ("port", args.clock):
                    problems.add(f"power-on gate {label} on clock {names.get(clock, clock)}")
                else:
                    flops.add(f"{label} (power-on)")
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
