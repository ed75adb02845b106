"""Draw a placed or routed block as cell density, macros and port registers to a PNG.

openroad -python -exit -no_init -threads 2 flow/layout_image.py --db F.odb|F.def --png F [--width N]
"""
import argparse
import struct
import zlib

import numpy
from openroad import Design, Tech

PORT_GROUPS = (
    ("host_tx", (240, 128, 0)),
    ("host_rx", (150, 60, 190)),
    ("line_tx", (220, 30, 40)),
    ("line_rx", (30, 160, 60)),
    ("fade", (230, 190, 0)),
)
OTHER_PIN = (70, 70, 70)
OUTLINE = (60, 60, 60)
MACRO_FILL = (150, 178, 220)
MACRO_EDGE = (40, 70, 130)
SUPPLY = ("POWER", "GROUND")

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="OpenROAD database, or a DEF read with the flow's LEFs")
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--blur", type=float, default=1.5, help="density averaging radius in um")
args = parser.parse_args()

tech = Tech()
design = Design(tech)


# Design.evalTclString returns a Tcl error as its result, so each command is caught here.
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} picture_result") != "0":
        raise RuntimeError(f"{command}: {design.evalTclString('set picture_result')}")
    return design.evalTclString("set picture_result")


tcl("source flow/common.tcl")
tcl("read_libraries")
if args.db.endswith(".def"):
    tcl("read_physical_views")
    tcl(f"read_def {args.db}")
else:
    design.readDb(args.db)
block = design.getBlock()

# port registers
# Clock gates on a ready path are endpoints of the query too and are left out.
query = r"""
set found {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {![regexp {^(host_|line_|fade_)} $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[regexp {^(.*)/[A-Z]+$} [get_full_name $pin] -> inst]} {
      lappend found "$name $inst"
    }
  }
}
join $found "\n"
"""
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
group_of = {}
for line in tcl(query).splitlines():
    port, name = line.split()
    inst = instances.get(name)
    if inst is None or not design.isSequential(inst.getMaster()):
        continue
    for group, _ in PORT_GROUPS:
        if port.startswith(group + "_") and name not in group_of:
            group_of[name] = group

# raster
die = block.getDieArea()
core = block.getCoreArea()
scale = args.width / die.dx()
width = args.width
height = round(die.dy() * scale)
um = block.getDbUnitsPerMicron()


def pixel_box(box, grow=0):
    left = int((box.xMin() - die.xMin()) * scale) - grow
    right = int((box.xMax() - die.xMin()) * scale) + 1 + grow
    top = height - int((box.yMax() - die.yMin()) * scale) - 1 - grow
    bottom = height - int((box.yMin() - die.yMin()) * scale) + grow
    return max(top, 0), min(bottom, height), max(left, 0), min(right, width)


def pixel_point(x, y):
    column = min(int((x - die.xMin()) * scale), width - 1)
    row = min(height - 1 - int((y - die.yMin()) * scale), height - 1)
    return row, column


# standard-cell density
# Cell area lands on the pixel of the cell's centre, and both it and the free
# area are averaged over the blur radius, so the ratio is the local utilization.
cell_area = numpy.zeros((height, width))
free_area = numpy.zeros((height, width))
top, bottom, left, right = pixel_box(core)
free_area[top:bottom, left:right] = 1.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
        top, bottom, left, right = pixel_box(box)
        free_area[top:bottom, left:right] = 0.0
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    row, column = pixel_point((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    cell_area[row, column] += box.getDX() * box.getDY()
pixel_area = (1 / scale) ** 2
free_area *= pixel_area


def box_sum(values, radius):
    size = 2 * radius + 1
    for _ in range(2):
        total = numpy.cumsum(numpy.pad(values, ((radius + 1, radius), (0, 0))), axis=0)
        values = (total[size:] - total[:-size]).T
    return values


radius = max(1, round(args.blur * um * scale))
# Two box passes give a smooth tent in place of a hard-edged average.
cell_sum = box_sum(box_sum(cell_area, radius), radius)
free_sum = box_sum(box_sum(free_area, radius), radius)
density = numpy.where(free_sum > 0.05 * free_sum.max(), cell_sum / numpy.maximum(free_sum, 1e-9), 0.0)
density = numpy.clip(density, 0.0, 1.0)

image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
shade = (255 - 215 * density).astype(numpy.uint8)
inside = free_area > 0
for channel in range(3):
    image[..., channel] = numpy.where(inside, shade, 255)

# macros and their signal pins
for inst in macros:
    top, bottom, left, right = pixel_box(inst.getBBox())
    image[top:bottom, left:right] = MACRO_FILL
    image[top:bottom, left] = MACRO_EDGE
    image[top:bottom, right - 1] = MACRO_EDGE
    image[top, left:right] = MACRO_EDGE
    image[bottom - 1, left:right] = MACRO_EDGE
    for term in inst.getITerms():
        if term.getSigType() not in SUPPLY:
            top, bottom, left, right = pixel_box(term.getBBox(), grow=1)
            image[top:bottom, left:right] = MACRO_EDGE

# port registers
colours = dict(PORT_GROUPS)
for name, group in group_of.items():
    top, bottom, left, right = pixel_box(instances[name].getBBox(), grow=1)
    image[top:bottom, left:right] = colours[group]

# outline and pins
image[0, :] = image[-1, :] = OUTLINE
image[:, 0] = image[:, -1] = OUTLINE
for term in block.getBTerms():
    if term.getSigType() in SUPPLY:
        continue
    colour = OTHER_PIN
    for group, group_colour in PORT_GROUPS:
        if term.getName().startswith(group + "_"):
            colour = group_colour
    for pin in term.getBPins():
        for box in pin.getBoxes():
            top, bottom, left, right = pixel_box(box, grow=1)
            image[top:bottom, left:right] = colour


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
notes = {"Software": "flow/layout_image.py", "Source": args.db}
with open(args.png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    for key, value in notes.items():
        handle.write(chunk(b"tEXt", key.encode() + b"\0" + value.encode()))
    handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    handle.write(chunk(b"IEND", b""))

counts = {group: list(group_of.values()).count(group) for group, _ in PORT_GROUPS}
print(f"{args.png}: {width} x {height} px, {len(macros)} macros, port registers "
      + ", ".join(f"{group} {count}" for group, count in counts.items()))
