#!/usr/bin/env python3
"""Walpole-ARQ: V1 cuts of signal nets too close, corner to corner, to another V1 cut.

The kit's layout rules ask 23 nm between the corners of two V1 cuts that both
carry a 5 nm M2 end-cap (every VIA12 does); the router's technology LEF knows
only the 18 nm cut spacing, so it can set a pin's via diagonally beside a cut
of the supply grid's V1 arrays or of another net.  This script reads the
routed DEF and the technology LEF and lists the signal nets with such a cut,
one line per net, and with --boxes the cut of each net that is too close, so
that the final stage can route those nets again with that spot blocked.

It reads cuts of the LEF's fixed vias and of the DEF's generated via arrays
(VIARULE with CUTSIZE, CUTSPACING and ROWCOL, no ORIGIN, OFFSET or PATTERN);
any other form stops the script with an error, since a cut that it cannot
place would be missed.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

CUT_LAYER = "V1"
CORNER_NM = 23.0


def fail(message):
    sys.exit("via_corners: " + message)


def lef_vias(path):
    """Fixed vias of the technology LEF: name -> cut rectangles in um."""
    vias = {}
    name = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name, layer = words[1], None
                vias[name] = []
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name and words[0] == "RECT" and layer == CUT_LAYER:
                vias[name].append(tuple(float(w) for w in words[1:5]))
    return {n: r for n, r in vias.items() if r}


def lef_macros(paths):
    """Cells of the LEFs: name -> (width, height, V1 rectangles of pins and OBS in um)."""
    macros = {}
    for path in paths:
        name = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, layer = words[1], None
                    macros[name] = [0.0, 0.0, []]
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    macros[name][0], macros[name][1] = float(words[1]), float(words[3])
                elif words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif words[0] in ("PORT", "OBS", "END"):
                    layer = None
                elif words[0] == "RECT" and layer == CUT_LAYER:
                    macros[name][2].append(tuple(float(w) for w in words[1:5]))
                elif words[0] in ("POLYGON", "VIA") and layer == CUT_LAYER:
                    fail(f"cell {name} has a {CUT_LAYER} {words[0].lower()} that this script does not read")
    return macros


def cell_cuts(text, dbu, macros):
    """V1 rectangles inside the placed cells, in DEF units."""
    m = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not m:
        fail("the DEF has no COMPONENTS section")
    cuts = []
    for entry in m.group(1).split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name, cell = words[1], words[2]
        if cell not in macros:
            fail(f"cell {cell} of {name} is in no LEF")
        width, height, rects = macros[cell]
        if not rects:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue    # an unplaced cell has no layout
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        w, h = width * dbu, height * dbu
        for a, b, c, d in rects:
            a, b, c, d = a * dbu, b * dbu, c * dbu, d * dbu
            if orient == "N":
                box = (a, b, c, d)
            elif orient == "FS":
                box = (a, h - d, c, h - b)
            elif orient == "FN":
                box = (w - c, b, w - a, d)
            elif orient == "S":
                box = (w - c, h - d, w - a, h - b)
            else:
                fail(f"cell {name} has orientation {orient}, which this script does not place")
            cuts.append((name, (x + box[0], y + box[1], x + box[2], y + box[3])))
    return cuts


def def_units(text):
    m = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not m:
        fail("the DEF has no UNITS line")
    return int(m.group(1))


def def_vias(text, dbu):
    """Generated vias of the DEF's VIAS section with cuts on V1."""
    vias, names = {}, set()
    m = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not m:
        return vias, names
    for entry in m.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        names.add(name)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if not layers or layers.group(2) != CUT_LAYER:
            continue
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", entry):
            fail(f"via {name} has an origin, offset or pattern that this script does not place")
        try:
            cx, cy = (int(v) for v in re.search(r"\+ CUTSIZE (\d+) (\d+)", entry).groups())
            sx, sy = (int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", entry).groups())
            rows, cols = (int(v) for v in re.search(r"\+ ROWCOL (\d+) (\d+)", entry).groups())
        except AttributeError:
            fail(f"via {name} on {CUT_LAYER} is not a cut array that this script reads")
        width = cols * cx + (cols - 1) * sx
        height = rows * cy + (rows - 1) * sy
        # an array: left and bottom edge of the first cut, pitch, count
        vias[name] = ("array", -width / 2, -height / 2, cx, cy, cx + sx, cy + sy, cols, rows)
    return vias, names


def route_vias(section, dbu, special):
    """Yields (net, x, y, via) for every via placed in a NETS or SPECIALNETS section."""
    for entry in section.split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        net = words[1]
        i = 2
        x = y = None
        routing = False
        while i < len(words):
            w = words[i]
            if w in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                routing = True
                x = y = None
                i += 2
                continue
            if not routing:
                i += 1
                continue
            if w == "(":
                j = words.index(")", i)
                coords = words[i + 1:j]
                if len(coords) < 2:
                    fail(f"unread point in net {net}")
                x = x if coords[0] == "*" else int(coords[0])
                y = y if coords[1] == "*" else int(coords[1])
                i = j + 1
                continue
            if w == "RECT":
                j = words.index(")", i)
                i = j + 1
                continue
            if w == "VIRTUAL":
                j = words.index(")", i)
                coords = words[i + 2:j]
                x = x if coords[0] == "*" else int(coords[0])
                y = y if coords[1] == "*" else int(coords[1])
                i = j + 1
                continue
            if w == "+":
                # + SHAPE x, + STYLE n, + MASK n and net properties after the routes
                if i + 1 < len(words) and words[i + 1] in ("SHAPE", "STYLE", "MASK", "WIDTH"):
                    i += 3
                    continue
                if i + 1 < len(words) and words[i + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    i += 1
                    continue
                routing = False
                i += 1
                continue
            if w in ("MASK", "STYLE", "TAPERRULE"):
                i += 2
                continue
            if w in ("N", "S", "E", "W", "FN", "FS", "FE", "FW", "TAPER"):
                i += 1
                continue
            if re.fullmatch(r"-?\d+", w):
                # a route's width in SPECIALNETS, or a point's extension
                i += 1
                continue
            if x is None or y is None:
                fail(f"via {w} without a point in net {net}")
            yield net, x, y, w
            i += 1


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--lef", required=True, help="technology LEF with the fixed vias")
    ap.add_argument("--cell-lef", nargs="+", required=True, help="LEFs of the cells and macros")
    ap.add_argument("--out", required=True, help="signal nets with a cut too close, one per line")
    ap.add_argument("--boxes", help="the cut of each, in um: net x0 y0 x1 y1 distance_nm")
    args = ap.parse_args()

    fixed = lef_vias(args.lef)
    if not any(fixed.values()):
        fail(f"no via with a {CUT_LAYER} cut in {args.lef}")
    text = open(args.def_path).read()
    dbu = def_units(text)
    generated, def_names = def_vias(text, dbu)

    def cuts_of(name, x, y):
        if name in generated:
            _, x0, y0, cx, cy, px, py, cols, rows = generated[name]
            return ("array", x + x0, y + y0, cx, cy, px, py, cols, rows)
        if name in fixed:
            return [(x + a * dbu, y + b * dbu, x + c * dbu, y + d * dbu) for a, b, c, d in fixed[name]]
        return None

    known = set(fixed) | set(generated)
    lef_all = set()
    with open(args.lef) as handle:
        for line in handle:
            m = re.match(r"\s*VIA\s+(\S+)", line)
            if m:
                lef_all.add(m.group(1))

    signal = []          # (net, box)
    arrays_by_row = defaultdict(list)   # bucket of the array's y -> arrays
    others = []          # supply cuts that are not arrays
    bucket_nm = 200
    sections = [("NETS", False), ("SPECIALNETS", True)]
    read_vias = 0
    for section, special in sections:
        m = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not m:
            fail(f"the DEF has no {section} section")
        for net, x, y, via in route_vias(m.group(1), dbu, special):
            if via not in known:
                if via in lef_all or via in def_names:
                    continue        # a via without a V1 cut
                fail(f"unknown via {via} in net {net}")
            read_vias += 1
            cut = cuts_of(via, x, y)
            if isinstance(cut, tuple):
                _, x0, y0, cx, cy, px, py, cols, rows = cut
                for r in range(rows):
                    yb = y0 + r * py
                    for b in range(int(yb // bucket_nm) - 1, int((yb + cy) // bucket_nm) + 2):
                        arrays_by_row[b].append((net, x0, yb, cx, cy, px, cols))
            else:
                for box in cut:
                    if special:
                        others.append((net, box))
                    else:
                        signal.append((net, box))
    if not signal:
        fail("no signal net has a V1 cut")
    macros = lef_macros(args.cell_lef)
    inside = cell_cuts(text, dbu, macros)
    if not inside:
        fail("no placed cell has a V1 shape")
    others.extend(inside)

    grid = defaultdict(list)
    for k, (net, box) in enumerate(signal + others):
        grid[(int(box[0] // bucket_nm), int(box[1] // bucket_nm))].append(k)
    every = signal + others

    def corner(a, b):
        gx = max(b[0] - a[2], a[0] - b[2])
        gy = max(b[1] - a[3], a[1] - b[3])
        if gx > 0 and gy > 0:
            return math.hypot(gx, gy)
        return None

    limit = CORNER_NM * dbu / 1000.0
    found = {}
    for k, (net, box) in enumerate(signal):
        near = []
        bx, by = int(box[0] // bucket_nm), int(box[1] // bucket_nm)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.extend(grid.get((bx + dx, by + dy), ()))
        for j in near:
            if j == k:
                continue
            d = corner(box, every[j][1])
            if d is not None and d < limit:
                found.setdefault(net, (box, d))
        for anet, x0, yb, cx, cy, px, cols in arrays_by_row.get(by, ()):
            # the array's cuts nearest to this cut, left and right
            n = int((box[0] - x0) // px)
            for c in (n - 1, n, n + 1, n + 2):
                if 0 <= c < cols:
                    other = (x0 + c * px, yb, x0 + c * px + cx, yb + cy)
                    d = corner(box, other)
                    if d is not None and d < limit:
                        found.setdefault(net, (box, d))

    with open(args.out, "w") as handle:
        for net in sorted(found):
            handle.write(net + "\n")
    if args.boxes:
        with open(args.boxes, "w") as handle:
            for net in sorted(found):
                box, d = found[net]
                handle.write("%s %.4f %.4f %.4f %.4f %.1f\n" % (
                    net, box[0] / dbu, box[1] / dbu, box[2] / dbu, box[3] / dbu, d * 1000.0 / dbu))
    print(f"via_corners: {len(signal)} signal V1 cuts read, {read_vias} V1 vias in all, "
          f"{len(inside)} V1 shapes in cells, "
          f"{len(found)} signal nets with a cut under {CORNER_NM:g} nm corner to corner")


if __name__ == "__main__":
    main()
