#!/usr/bin/env python3
"""Hold the ECO's final DEF to the base's SRAM macros, reserved M7 tracks and die area."""
import argparse
import bisect
import os
import re
import sys
import time
from collections import Counter

from check_floorplan import sections, statements

SECTION_START = re.compile(r"^([A-Z]+)\s+(\d+)\s*;")
BASE_SECTIONS = ("VIAS", "COMPONENTS", "BLOCKAGES")
RECT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
PATH_START = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Lef:
    def __init__(self, paths):
        self.classes = {}
        self.layer_types = {}
        self.layer_rules = {}
        self.vias = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        block = None
        name = None
        layer = None
        for line in open(path):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if block is None:
                if fields[0] in ("MACRO", "VIA", "LAYER") and len(fields) >= 2 and ";" not in fields:
                    block, name = fields[0], fields[1]
                    if block == "MACRO":
                        self.classes[name] = None
                    elif block == "VIA":
                        self.vias[name] = {"layers": [], "rects": []}
                    else:
                        self.layer_rules[name] = {}
                    layer = None
                continue
            if fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                block = None
            elif block == "MACRO" and fields[0] == "CLASS" and self.classes[name] is None:
                self.classes[name] = fields[1]
            elif block == "LAYER" and fields[0] == "TYPE" and name not in self.layer_types:
                self.layer_types[name] = fields[1]
            elif block == "LAYER" and fields[0] in ("WIDTH", "SPACING") and len(fields) == 3:
                self.layer_rules[name].setdefault(fields[0], float(fields[1]))
            elif block == "VIA" and fields[0] == "LAYER":
                layer = fields[1]
                self.vias[name]["layers"].append(layer)
            elif block == "VIA" and fields[0] == "RECT":
                corners = [float(v) for v in fields[1:5]]
                self.vias[name]["rects"].append((layer, corners))


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, ok, name, detail):
        self.lines.append(f"{'ok  ' if ok else 'FAIL'}  {name}: {detail}")
        self.failed += not ok


def read_def(path, start_nets=None):
    """Header statements and the sections named in BASE_SECTIONS, streamed.

    At the NETS section, start_nets gets the sections read so far and returns
    the function that takes each net statement. Without it the file is left
    there, because the routing is most of a final DEF.
    """
    header = {"DIEAREA": [], "TRACKS": [], "UNITS": []}
    texts = {}
    counts = {"NETS": None, "nets read": 0}
    section = None
    lines = []
    pending = []
    nets = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = SECTION_START.match(line)
                if match and match.group(1) in BASE_SECTIONS + ("NETS",):
                    section = match.group(1)
                    lines = [line]
                    if section == "NETS":
                        counts["NETS"] = int(match.group(2))
                        if start_nets is None:
                            break
                        nets = start_nets(header, texts)
                    continue
                keyword = line.split(maxsplit=1)[0] if line.strip() else ""
                if keyword in header:
                    header[keyword].append(" ".join(line.split()).rstrip(" ;"))
                if start_nets is None and all(name in texts for name in BASE_SECTIONS):
                    break
                continue
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                    continue
                pending.append(line.strip())
                if line.rstrip().endswith(";"):
                    nets(" ".join(pending))
                    counts["nets read"] += 1
                    pending = []
            elif line.startswith(f"END {section}"):
                lines.append(line)
                texts[section] = "".join(lines)
                section = None
            else:
                lines.append(line)
    if pending:
        counts["unterminated"] = " ".join(pending)[:60]
    return header, texts, counts


def section_items(texts, name, problems):
    if name not in texts:
        problems.append(f"no {name} section")
        return []
    header = re.match(rf"{name}\s+(\d+)", texts[name])
    items = statements(sections(texts[name], name))
    if int(header.group(1)) != len(items):
        problems.append(f"{name} lists {len(items)} of {header.group(1)} items")
    return items


def read_macros(texts, lef, problems):
    macros = {}
    unknown = Counter()
    for item in section_items(texts, "COMPONENTS", problems):
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            problems.append(f"unreadable component '{item[:60]}'")
            continue
        name, master = fields[1], fields[2]
        if master not in lef.classes:
            unknown[master] += 1
            continue
        if lef.classes[master] != "BLOCK":
            continue
        place = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if place:
            status, x, y, orient = place.groups()
            macros[name] = (master, status, (int(x), int(y)), orient)
        elif re.search(r"\+\s+UNPLACED\b", item):
            macros[name] = (master, "UNPLACED", None, None)
        else:
            problems.append(f"no placement for macro {name}")
    for master, count in unknown.items():
        problems.append(f"{count} components of {master}, which no LEF given defines")
    return macros


def read_blockages(texts, problems):
    """Routing blockages on M7 as (layer options, shape) pairs."""
    found = Counter()
    for item in section_items(texts, "BLOCKAGES", problems):
        match = re.match(r"-\s+LAYER\s+(\S+)\s*(.*?)\s*((?:RECT|POLYGON)\b.*)$", item, re.S)
        if not match:
            if not re.match(r"-\s+PLACEMENT\b", item):
                problems.append(f"unreadable blockage '{item[:60]}'")
            continue
        layer, options, shapes = match.groups()
        if layer != "M7":
            continue
        options = " ".join(options.split())
        for shape in re.findall(r"(?:RECT|POLYGON)[^A-Z]*", shapes):
            shape = " ".join(shape.split())
            if not re.fullmatch(r"RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)|POLYGON( \( -?\d+ -?\d+ \))+", shape):
                problems.append(f"unreadable blockage shape '{shape[:60]}'")
            found[(options, shape)] += 1
        if not re.fullmatch(r"(?:(?:RECT|POLYGON)[^A-Z]*)+", shapes):
            problems.append(f"unreadable blockage '{item[:60]}'")
    return found


def blockage_text(key):
    options, shape = key
    return " ".join(["M7", options, shape]).replace("  ", " ")


def full_height(blockages, die):
    count = 0
    for (options, shape), number in blockages.items():
        values = [int(v) for v in re.findall(r"-?\d+", shape)]
        if shape.startswith("RECT") and len(values) == 4 and min(values[1], values[3]) <= die[1] \
                and max(values[1], values[3]) >= die[3]:
            count += number
    return count


def die_box(header, problems):
    if len(header["DIEAREA"]) != 1:
        problems.append(f"{len(header['DIEAREA'])} DIEAREA statements")
        return None
    points = [int(v) for v in re.findall(r"-?\d+", header["DIEAREA"][0])]
    if len(points) < 4 or len(points) % 2:
        problems.append(f"unreadable '{header['DIEAREA'][0]}'")
        return None
    xs, ys = points[0::2], points[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def compare_macros(base, eco, count, report):
    by_master = Counter(master for master, *_ in eco.values())
    split = ", ".join(f"{number} {master}" for master, number in sorted(by_master.items()))
    report.check(len(base) == count and len(eco) == count, "macro count",
                 f"{len(base)} in the base and {len(eco)} in the ECO ({split or 'none'}), {count} wanted")

    changes = []
    for name in sorted(set(base) - set(eco)):
        changes.append(f"{name} missing in the ECO")
    for name in sorted(set(eco) - set(base)):
        changes.append(f"{name} added in the ECO")
    for name in sorted(set(base) & set(eco)):
        (master, status, at, orient), (new_master, new_status, new_at, new_orient) = base[name], eco[name]
        if new_master != master:
            changes.append(f"{name} changed from {master} to {new_master}")
        if new_at != at:
            changes.append(f"{name} moved from {at} to {new_at}")
        if new_orient != orient:
            changes.append(f"{name} turned from {orient} to {new_orient}")
        if new_status != status:
            changes.append(f"{name} went from {status} to {new_status}")
    more = f" and {len(changes) - 3} more" if len(changes) > 3 else ""
    report.check(not changes, "macro placement",
                 f"{len(base)} macros compared, " + (", ".join(changes[:3]) + more if changes else "no difference"))

    loose = [f"{name} {macros[name][1]} in the {side}" for side, macros in (("base", base), ("ECO", eco))
             for name in sorted(macros) if macros[name][1] != "FIXED"]
    report.check(not loose, "macros fixed", f"{len(loose)} not FIXED" + (f", first {loose[0]}" if loose else ""))


def compare_blockages(base, eco, base_die, eco_die, report):
    lost = base - eco
    added = eco - base
    detail = f"{sum(base.values())} in the base and {sum(eco.values())} in the ECO"
    if lost:
        detail += f", {sum(lost.values())} missing in the ECO, first {blockage_text(min(lost))}"
    if added:
        detail += f", {sum(added.values())} new in the ECO, first {blockage_text(min(added))}"
    report.check(bool(base) and not lost and not added, "M7 blockages", detail)

    tall_base = full_height(base, base_die) if base_die else 0
    tall_eco = full_height(eco, eco_die) if eco_die else 0
    report.check(tall_base > 0 and tall_eco == tall_base, "reserved M7 tracks",
                 f"{tall_base} full-height M7 blockages in the base and {tall_eco} in the ECO")


class WireCheck:
    """Every regular-net shape on M7 against the reserved tracks' blockages.

    A shape fails when it comes within the M7 spacing of a blockage, so a
    wire on a reserved track or on its edge is caught as well as one that
    would short to the chip's bus later.
    """

    def __init__(self, lef, dbu, blockages, via_text, problems):
        self.problems = problems
        rules = lef.layer_rules.get("M7", {})
        self.half = round(rules.get("WIDTH", 0) * dbu / 2)
        self.spacing = round(rules.get("SPACING", 0) * dbu)
        if not self.half or not self.spacing:
            problems.append("M7 width or spacing missing from the LEFs")
        self.routing = {name for name, kind in lef.layer_types.items() if kind == "ROUTING"}
        self.vias = {}
        for name, via in lef.vias.items():
            layers = [layer for layer in via["layers"] if layer in self.routing]
            rects = [[round(v * dbu) for v in corners] for layer, corners in via["rects"] if layer == "M7"]
            self.vias[name] = (layers, rects)
        for item in statements(via_text):
            self.read_def_via(item)
        self.m7_vias = sorted(name for name, (layers, _) in self.vias.items() if "M7" in layers)

        self.rects = []
        for options, shape in blockages:
            corners = re.findall(r"-?\d+", shape)
            xs, ys = [int(v) for v in corners[0::2]], [int(v) for v in corners[1::2]]
            self.rects.append((min(xs), min(ys), max(xs), max(ys)))
        self.rects.sort()
        self.starts = [rect[0] for rect in self.rects]
        self.widest = max((rect[2] - rect[0] for rect in self.rects), default=0)
        self.nets = 0
        self.shapes = 0
        self.hits = []

    def read_def_via(self, item):
        name = item.split()[1]
        rects = re.findall(r"RECT\s+(\S+)\s*" + RECT, item)
        if rects:
            layers = sorted({rect[0] for rect in rects if rect[0] in self.routing})
            m7 = [[int(v) for v in rect[1:]] for rect in rects if rect[0] == "M7"]
            self.vias[name] = (layers, m7)
            return
        layers = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        if not layers:
            self.problems.append(f"unreadable via '{item[:60]}'")
            return
        bottom, _, top = layers.groups()
        if "M7" not in (bottom, top):
            self.vias[name] = ([bottom, top], [])
            return

        # M7 extent of a via rule, from its cut array and the M7 enclosure
        cut = re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", item)
        spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", item)
        enclosure = re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", item)
        if not (cut and spacing and enclosure) or re.search(r"\+\s+(ORIGIN|OFFSET|PATTERN)\b", item):
            self.problems.append(f"via {name} on M7 has a form that is not read here")
            return
        rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
        width = columns * int(cut.group(1)) + (columns - 1) * int(spacing.group(1))
        height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
        extra_x, extra_y = (int(v) for v in (enclosure.groups()[:2] if bottom == "M7" else enclosure.groups()[2:]))
        half_x, half_y = width // 2 + extra_x, height // 2 + extra_y
        self.vias[name] = ([bottom, top], [[-half_x, -half_y, half_x, half_y]])

    def net(self, text):
        if "M7" not in text and not any(name in text for name in self.m7_vias):
            return
        self.nets += 1
        name = text.split()[1] if text.startswith("-") else text[:40]
        try:
            self.walk(re.findall(r"[()]|[^\s()]+", text), name)
        except (ValueError, IndexError):
            self.problems.append(f"unreadable routing in net {name}")

    def walk(self, tokens, name):
        index = 0
        layer = None
        point = None
        routing = False
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                routing = index + 1 < len(tokens) and tokens[index + 1] in PATH_START - {"NEW"}
                if index + 1 < len(tokens) and tokens[index + 1] in ("NONDEFAULTRULE", "SUBNET", "VPIN"):
                    self.problems.append(f"net {name} has a {tokens[index + 1]} that is not read here")
                index += 1 if routing else 2
                if routing:
                    layer, point = tokens[index + 1], None
                    index += 2
                continue
            if not routing:
                index += 1
                continue
            if token == "NEW":
                layer, point = tokens[index + 1], None
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                new = self.point(values, point, name)
                if point is not None and new is not None and layer == "M7":
                    self.wire(point, new, name)
                point = new
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if point is None or len(values) != 4 or not all(re.fullmatch(r"-?\d+", v) for v in values):
                    self.problems.append(f"unreadable patch in net {name}")
                elif layer == "M7":
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    self.shape((point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2), name)
                index += 7
            elif token == "VIRTUAL":
                close = tokens.index(")", index)
                point = self.point(tokens[index + 2:close], point, name)
                index = close + 1
            elif token == "MASK":
                index += 2
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE"):
                self.problems.append(f"net {name} has a {token} that is not read here")
                index += 2
            elif token == ";":
                index += 1
            else:
                index = self.via(tokens, index, layer, point, name)
                if token in self.vias:
                    layers = self.vias[token][0]
                    layer = next((other for other in layers if other != layer), layer)

    def point(self, values, previous, name):
        if len(values) not in (2, 3) or (previous is None and "*" in values[:2]):
            self.problems.append(f"unreadable point ( {' '.join(values)} ) in net {name}")
            return previous
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        return x, y

    def via(self, tokens, index, layer, point, name):
        token = tokens[index]
        if token not in self.vias or point is None:
            self.problems.append(f"unreadable '{token}' in net {name}")
            return index + 1
        turned = index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS
        orient = tokens[index + 1] if turned else "N"
        for x1, y1, x2, y2 in self.vias[token][1]:
            corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
            self.shape((point[0] + min(c[0] for c in corners), point[1] + min(c[1] for c in corners),
                        point[0] + max(c[0] for c in corners), point[1] + max(c[1] for c in corners)), name)
        return index + (2 if turned else 1)

    def wire(self, start, end, name):
        half = self.half
        self.shape((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                    max(start[0], end[0]) + half, max(start[1], end[1]) + half), name)

    def shape(self, rect, name):
        self.shapes += 1
        x1, y1, x2, y2 = rect[0] - self.spacing, rect[1] - self.spacing, rect[2] + self.spacing, rect[3] + self.spacing
        first = bisect.bisect_left(self.starts, x1 - self.widest)
        last = bisect.bisect_right(self.starts, x2)
        for bx1, by1, bx2, by2 in self.rects[first:last]:
            if x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2:
                self.hits.append(f"net {name} at ( {rect[0]} {rect[1]} ) ( {rect[2]} {rect[3]} )")
                return


def turn(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF of the signed-off base")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, standard-cell and macro LEFs")
    parser.add_argument("--macro-count", type=int, default=20)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    started = time.time()

    missing = [path for path in [args.base, args.eco] + args.lef if not os.path.isfile(path)]
    if missing:
        lines = [f"FAIL  inputs: {path} is missing" for path in missing] + ["FAIL"]
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        sys.exit("\n".join(lines))

    lef = Lef(args.lef)
    report = Report()
    problems = {"base": [], "ECO": []}

    base_header, base_texts, _ = read_def(args.base)
    base_die = die_box(base_header, problems["base"])
    base_macros = read_macros(base_texts, lef, problems["base"])
    base_blockages = read_blockages(base_texts, problems["base"])

    # The wire check needs the ECO's blockages and vias, which come before its nets.
    eco = {}

    def start_nets(header, texts):
        eco["macros"] = read_macros(texts, lef, problems["ECO"])
        eco["blockages"] = read_blockages(texts, problems["ECO"])
        units = re.search(r"DISTANCE MICRONS (\d+)", " ".join(header["UNITS"]))
        if not units:
            problems["ECO"].append("no UNITS DISTANCE MICRONS")
        vias = sections(texts["VIAS"], "VIAS") if "VIAS" in texts else ""
        eco["wires"] = WireCheck(lef, int(units.group(1)) if units else 1000, eco["blockages"], vias, problems["ECO"])
        return eco["wires"].net

    eco_header, eco_texts, counts = read_def(args.eco, start_nets)
    eco_die = die_box(eco_header, problems["ECO"])
    if counts["NETS"] is None:
        problems["ECO"].append("no NETS section")
        start_nets(eco_header, eco_texts)
    elif counts["nets read"] != counts["NETS"]:
        problems["ECO"].append(f"NETS lists {counts['nets read']} of {counts['NETS']} nets")
    if "unterminated" in counts:
        problems["ECO"].append(f"unterminated net '{counts['unterminated']}'")
    eco_macros, eco_blockages, wires = eco["macros"], eco["blockages"], eco["wires"]

    compare_macros(base_macros, eco_macros, args.macro_count, report)
    compare_blockages(base_blockages, eco_blockages, base_die, eco_die, report)

    base_tracks = [line for line in base_header["TRACKS"] if line.endswith(" LAYER M7")]
    eco_tracks = [line for line in eco_header["TRACKS"] if line.endswith(" LAYER M7")]
    report.check(bool(base_tracks) and base_tracks == eco_tracks, "M7 track grid",
                 f"base {' and '.join(base_tracks) or 'none'}" + ("" if base_tracks == eco_tracks else
                                                                    f", ECO {' and '.join(eco_tracks) or 'none'}"))

    report.check(wires.nets > 0 and not wires.hits, "M7 wires off reserved tracks",
                 f"{len(wires.hits)} of {wires.shapes} M7 shapes in {wires.nets} nets closer than the M7 spacing "
                 f"({wires.spacing} DEF units) to a reserved track" + (f", first {wires.hits[0]}" if wires.hits else ""))

    base_area, eco_area = base_header["DIEAREA"], eco_header["DIEAREA"]
    report.check(bool(base_area) and base_area == eco_area, "die area",
                 f"base {' and '.join(base_area) or 'none'}" + ("" if base_area == eco_area else
                                                                  f", ECO {' and '.join(eco_area) or 'none'}"))

    for side, found in problems.items():
        more = f" and {len(found) - 3} more" if len(found) > 3 else ""
        report.check(not found, f"{side} DEF read", ", ".join(found[:3]) + more if found else "every statement read")

    lines = [f"base {args.base}", f"ECO  {args.eco}", ""] + report.lines
    lines.append(f"run time {time.time() - started:.0f} s")
    lines.append("FAIL" if report.failed else "PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
