#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
import tomllib

ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PIN_SIDES = [
    ("host_*", "west"),
    ("line_*", "east"),
    ("apb_*", "south"),
    ("fade_active", "south"),
    ("scan_*", "south"),
    ("test_mode", "south"),
    ("clk", "south"),
    ("pclk", "south"),
    ("rst_n", "south"),
    ("presetn", "south"),
]
HALF_OF_PINS = [("host_tx_*", "north"), ("host_rx_*", "south"), ("line_tx_*", "north"), ("line_rx_*", "south")]
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_TOP_LAYERS = {"M8", "M9"}


class Failures:
    def __init__(self):
        self.items = []
        self.passed = []

    def check(self, ok, name, detail):
        (self.passed if ok else self.items).append(f"{name}: {detail}")


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def sections(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(block):
    return [item.strip() for item in block.split(";") if item.strip()]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in box]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu, y / self.dbu + 0.27))
        self.tracks = {}
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks.setdefault((layer, axis), (int(start) / self.dbu, int(count), int(step) / self.dbu))
        self.components = {}
        for item in statements(sections(text, "COMPONENTS")):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if match:
                name, master, _, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                name, master = item.split()[1:3]
                self.components[name] = (master, None, None, None)
        self.pins = {}
        for item in statements(sections(text, "PINS")):
            name = item.split()[1]
            net = re.search(r"\+\s+NET\s+(\S+)", item)
            layer = re.search(r"LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            self.pins[name] = {
                "net": net.group(1) if net else name,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for item in statements(sections(text, "NETS")):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        self.special_layers = {}
        for item in statements(sections(text, "SPECIALNETS")):
            name = item.split()[1]
            self.special_layers[name] = set(re.findall(r"(?:ROUTED|NEW|SHAPE\s+\S+)\s+(M\d+)", item))
            self.special_layers[name] |= set(re.findall(r"\+\s+(?:ROUTED|FIXED)\s+(M\d+)", item))
        self.special_text = sections(text, "SPECIALNETS")
        self.vias = {}
        for item in statements(sections(text, "VIAS")):
            self.vias[item.split()[1]] = item
        self.blockages = []
        for item in statements(sections(text, "BLOCKAGES")):
            layer = re.search(r"-\s+LAYER\s+(\S+)", item)
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                if layer:
                    self.blockages.append((layer.group(1), [int(v) / self.dbu for v in rect]))

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[3] for r in self.rows))


def side_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def match(pattern, name):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def check_outline(design, settings, fail):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    target = float(settings["CORE_ASPECT_RATIO"])
    fail.check(abs(height / width - target) <= 0.005, "aspect ratio", f"{height / width:.4f} (target {target})")


def check_utilization(design, sizes, settings, fail):
    left, bottom, right, top = design.core()
    core_area = (right - left) * (top - bottom)
    area = 0.0
    for master, *_ in design.components.values():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        area += width * height
    target = float(settings["CORE_UTILIZATION"])
    value = 100 * area / core_area
    fail.check(abs(value - target) <= 0.01 * target, "starting utilization", f"{value:.2f}% of the core (target {target}% within 1%)")


def macros(design, sizes):
    found = []
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            if ORIENT.get(orient, orient) in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            found.append((name, master, x, y, x + width, y + height, ORIENT.get(orient, orient)))
    return found


def check_macros(design, sizes, settings, fail):
    found = macros(design, sizes)
    middle = (design.die[1] + design.die[3]) / 2
    channel = float(settings["CHANNEL_WIDTH_UM"])
    banks = [m for m in found if m[1] == "fakeram7_256x256"]
    descriptors = [m for m in found if m[1] == "fakeram7_256x32"]
    fail.check(len(banks) == 16 and len(descriptors) == 4, "macro count",
               f"{len(banks)} banks and {len(descriptors)} descriptor macros")
    for name, master, x1, y1, x2, y2, orient in found:
        inside = design.die[0] <= x1 and x2 <= design.die[2] and design.die[1] <= y1 and y2 <= design.die[3]
        fail.check(inside, "macro inside die", name)
        half = "north" if y1 >= middle else "south" if y2 <= middle else "across"
        wanted = "north" if name.startswith("u_tx_buffer") else "south"
        fail.check(half == wanted, "macro half", f"{name} lies {half}, wanted {wanted}")
    for index, first in enumerate(found):
        for second in found[index + 1:]:
            overlap = first[2] < second[4] and second[2] < first[4] and first[3] < second[5] and second[3] < first[5]
            fail.check(not overlap, "macro overlap", f"{first[0]} and {second[0]}")
    for name, master, x1, y1, x2, y2, orient in banks:
        if orient == "MY":
            partner = [b for b in banks if b[6] == "R0" and abs(b[3] - y1) < 0.01 and abs(b[2] - x2 - channel) < 0.5]
            fail.check(len(partner) == 1, "facing pair", f"{name} (MY) has {len(partner)} R0 bank across a {channel} um channel")
        elif orient == "R0":
            partner = [b for b in banks if b[6] == "MY" and abs(b[3] - y1) < 0.01 and abs(x1 - b[4] - channel) < 0.5]
            fail.check(len(partner) == 1, "facing pair", f"{name} (R0) has {len(partner)} MY bank across a {channel} um channel")
        else:
            fail.check(False, "bank orientation", f"{name} is {orient}, wanted MY or R0")
    for name, master, x1, y1, x2, y2, orient in descriptors:
        same_half = [b for b in banks if b[0].split("/")[0] == name.split("/")[0]]
        east_end = all(x1 >= b[4] for b in same_half)
        fail.check(east_end and orient == "MY", "descriptor macro", f"{name} at the east end: {east_end}, orientation {orient}")


def check_halos(design, sizes, settings, fail):
    halo = float(settings["MACRO_HALO_UM"])
    boxes = [(m[2] - halo, m[3] - halo, m[4] + halo, m[5] + halo, m[0]) for m in macros(design, sizes)]
    inside = []
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith("fakeram") or x is None:
            continue
        width, height = sizes[master]
        for x1, y1, x2, y2, macro in boxes:
            if x < x2 - 1e-6 and x + width > x1 + 1e-6 and y < y2 - 1e-6 and y + height > y1 + 1e-6:
                inside.append(f"{name} in the halo of {macro}")
                break
    fail.check(not inside, "macro halo", f"{len(inside)} cells inside a {halo} um halo" + (f", first {inside[0]}" if inside else ""))


def check_pins(design, fail):
    middle = (design.die[1] + design.die[3]) / 2
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            wrong.append(f"{name} is not placed")
            continue
        side = side_of(pin["at"], design.die)
        for pattern, wanted in PIN_SIDES:
            if match(pattern, re.sub(r"\[\d+\]$", "", name)):
                if side != wanted:
                    wrong.append(f"{name} on the {side} edge, wanted {wanted}")
                break
        else:
            wrong.append(f"{name} has no assigned edge")
        for pattern, half in HALF_OF_PINS:
            if match(pattern, name) and (pin["at"][1] > middle) != (half == "north"):
                wrong.append(f"{name} in the wrong half, wanted {half}")
        if pin["layer"] not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {pin['layer']}")
    fail.check(not wrong, "pin sides", f"{len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))


def check_layers(design, settings, limits, fail):
    routing = limits.get("routing", {})
    top = routing.get("top_layer", "M7")
    fail.check(settings.get("MAX_ROUTING_LAYER") == top, "signal layers",
               f"flow routes signals up to {settings.get('MAX_ROUTING_LAYER')}, limit {top}")
    fail.check(settings.get("MIN_CLK_ROUTING_LAYER", "M4") in SIGNAL_LAYERS, "clock layers",
               f"clocks from {settings.get('MIN_CLK_ROUTING_LAYER')}")
    power = set(settings.get("POWER_LAYERS", "").split())
    fail.check(SUPPLY_TOP_LAYERS <= power, "supply layers in settings", f"{sorted(power)}")
    for net in ("VDD", "VSS"):
        used = design.special_layers.get(net, set())
        fail.check(SUPPLY_TOP_LAYERS <= used, "supply mesh", f"{net} uses {sorted(used)}")
        pins = [p for p in design.pins.values() if p["net"] == net]
        fail.check(bool(pins) and all(p["layer"] == routing.get("top_supply_layer", "M9") for p in pins),
                   "supply pins", f"{net} has {len(pins)} pins on {sorted({p['layer'] for p in pins})}")


def via_m7_extent(definition, dbu):
    """Half width in x of a via's M7 shape, from its rule or rectangles."""
    if " M7 " not in f" {definition} ".replace("+", " "):
        return None
    rects = re.findall(r"RECT\s+M7\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", definition)
    if rects:
        return max(max(abs(int(r[0])), abs(int(r[2]))) for r in rects) / dbu
    cut = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", definition)
    spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", definition)
    layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", definition)
    enclosure = re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", definition)
    rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", definition)
    columns = int(rowcol.group(2)) if rowcol else 1
    width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
    bottom, top = (int(enclosure.group(1)), int(enclosure.group(3))) if enclosure else (0, 0)
    extra = bottom if layers.group(1) == "M7" else top
    return (width / 2 + extra) / dbu


def check_reserved_tracks(design, settings, fail):
    every = int(settings["M7_RESERVED_EVERY"])
    start, count, step = design.tracks[("M7", "X")]
    blocked = sorted({round((rect[0] + rect[2]) / 2, 3) for layer, rect in design.blockages if layer == "M7"
                      and rect[1] <= design.die[1] + 1e-6 and rect[3] >= design.die[3] - 1e-6})
    tracks = [round(start + index * step, 3) for index in range(count)]
    phase = [index % every for index, x in enumerate(tracks) if x in blocked]
    expected = (count - phase[0] + every - 1) // every if phase else 0
    fail.check(bool(phase) and len(set(phase)) == 1 and len(blocked) >= expected, "reserved M7 tracks",
               f"{len(blocked)} full-height M7 blockages, one track in {every} of {count}")
    reserved = [x for index, x in enumerate(tracks) if phase and index % every == phase[0]]

    # supply shapes on M7 keep the layer's spacing (32 nm) to a bus wire (32 nm wide) on a reserved track
    clearance = 0.016 + 0.032
    hits = []
    examined = 0
    for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", design.special_text):
        via, x = match.group(3), int(match.group(1)) / design.dbu
        if via not in design.vias:
            continue
        half = via_m7_extent(design.vias[via], design.dbu)
        if half is None:
            continue
        examined += 1
        index = bisect_nearest(reserved, x)
        if index is not None and abs(reserved[index] - x) < half + clearance - 1e-6:
            hits.append(f"{via} at x {x:.3f}")
    fail.check(examined > 0 and not hits, "supply vias off reserved tracks",
               f"{len(hits)} of {examined} M7 via shapes too close" + (f", first {hits[0]}" if hits else ""))


def bisect_nearest(values, x):
    if not values:
        return None
    import bisect
    index = bisect.bisect_left(values, x)
    candidates = [i for i in (index - 1, index) if 0 <= i < len(values)]
    return min(candidates, key=lambda i: abs(values[i] - x))


def check_chains(design, settings, fail):
    pins_of_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of_net.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def driver(net):
        for inst, pin in pins_of_net.get(net, []):
            if inst != "PIN" and pin in ("GCLK", "Y", "QN", "Q"):
                return inst, design.components[inst][0]
        return None, None

    roots = {}

    def clock_root(net, depth=0):
        if net in roots:
            return roots[net]
        root = ""
        ports = [pin for inst, pin in pins_of_net.get(net, []) if inst == "PIN"]
        if ports:
            root = ports[0]
        elif depth < 50:
            inst, master = driver(net)
            if inst and master.startswith("ICG"):
                root = clock_root(net_of.get((inst, "CLK")), depth + 1)
            elif inst and re.match(r"(BUF|INV|CKINV|HB)", master):
                root = clock_root(net_of.get((inst, "A")), depth + 1)
        roots[net] = root
        return root

    def clock_of(inst):
        return clock_root(net_of.get((inst, "CLK")))

    def reach(net):
        """SI pins and ports that a net reaches directly or through repair buffers."""
        loads, ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in pins_of_net.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    loads.append(inst)
                elif pin == "A" and re.match(r"(BUF|HB)", design.components[inst][0]):
                    queue.append(net_of.get((inst, "Y")))
        return loads, ports

    scan_flops = [name for name, c in design.components.items() if c[0].startswith("SDFH")]
    expected = int(settings["SCAN_CHAINS"])
    pclk_chains = int(settings["SCAN_CHAINS_PCLK"])
    lengths = {}
    seen = set()
    problems = []
    for index in range(expected):
        start = design.pins.get(f"scan_in[{index}]")
        if start is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        net = start["net"]
        cells = []
        while True:
            loads, ports = reach(net)
            if len(loads) != 1:
                break
            cell = loads[0]
            if cell in seen:
                problems.append(f"chain {index} loops at {cell}")
                break
            seen.add(cell)
            cells.append(cell)
            net = net_of.get((cell, "QN"))
        ends = [pin for pin in reach(net)[1] if pin.startswith("scan_out")]
        if ends != [f"scan_out[{index}]"]:
            problems.append(f"chain {index} ends at {ends or 'no port'}")
        clocks = {clock_of(cell) for cell in cells}
        wanted = "pclk" if index >= expected - pclk_chains else "clk"
        if clocks != {wanted}:
            problems.append(f"chain {index} is clocked by {sorted(clocks)}, wanted {wanted}")
        if cells:
            last = cells[-1]
            for inst, pin in pins_of_net.get(net_of.get((last, "D")), []):
                if inst != "PIN" and pin in ("QN", "Q") and design.components[inst][0].startswith(("SDFH", "DFF")) \
                        and clock_of(inst) != clock_of(last):
                    problems.append(f"chain {index} ends on the synchronizer stage {last}")
        lengths[index] = len(cells)
    fail.check(len(lengths) == expected and not problems, "scan chains",
               f"{len(lengths)} of {expected} traced" + (f", {problems[0]}" if problems else ""))
    fail.check(len(seen) == len(scan_flops), "scan coverage", f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    core_lengths = [lengths[i] for i in lengths if i < expected - pclk_chains]
    if core_lengths and min(core_lengths) > 0:
        spread = max(core_lengths) / min(core_lengths) - 1
        fail.check(spread <= 0.10, "chain balance", f"clk chains {min(core_lengths)} to {max(core_lengths)} flops ({100 * spread:.1f}%)")
    else:
        fail.check(False, "chain balance", "no clk chain traced")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    sizes = read_lef_sizes(args.lef)
    floorplan = Def(args.floorplan_def)
    placed = Def(args.placed_def)
    fail = Failures()

    check_outline(placed, settings, fail)
    check_utilization(floorplan, sizes, settings, fail)
    check_macros(placed, sizes, settings, fail)
    check_halos(placed, sizes, settings, fail)
    check_pins(placed, fail)
    check_layers(placed, settings, limits, fail)
    check_reserved_tracks(placed, settings, fail)
    lengths = check_chains(placed, settings, fail)

    lines = [f"ok    {item}" for item in fail.passed] + [f"FAIL  {item}" for item in fail.items]
    lines.append("chain lengths " + " ".join(str(lengths[i]) for i in sorted(lengths)))
    lines.append(f"{len(fail.passed)} passed, {len(fail.items)} failed")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if fail.items else 0)


if __name__ == "__main__":
    main()
