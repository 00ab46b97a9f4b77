import argparse
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser(description="Draw the block, cells coloured by unit, with clock wires once routed.")
parser.add_argument("odb_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--clock-wires", action="store_true", help="draw the routed clock nets")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb_file)
block = design.getBlock()

# UNIT COLOURS
colours = {
    "tx": (214, 96, 77),
    "rx": (67, 147, 195),
    "csr": (120, 180, 90),
    "dma_north": (150, 90, 190),
    "dma_south": (150, 90, 190),
}
other = (170, 170, 170)
macro_colour = (60, 60, 60)
physical_colour = (235, 235, 235)
spare_colour = (240, 170, 0)

die = block.getDieArea()
scale = arguments.width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    image[y0:y1, x0:x1] = colour


core = block.getCoreArea()
paint(core, (250, 250, 250))

# CELLS, THEN MACROS ON TOP
# Spare cells, their ties included, are drawn in a colour of their own.
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        continue
    if instance.getName().startswith("spare_"):
        colour = spare_colour
    elif master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW"):
        colour = physical_colour
    else:
        unit = instance.getName().split(".")[0].lstrip("\\")
        colour = colours.get(unit, other)
    paint(instance.getBBox(), colour)

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        paint(instance.getBBox(), macro_colour)

# CLOCK WIRES
if arguments.clock_wires:
    drawn = 0
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                if not segment.shape.isVia():
                    paint(segment.shape.getBox(), (20, 20, 20))
                    drawn += 1
    if drawn == 0:
        raise SystemExit("layout_picture.py: no routed clock wire found")

# PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
header = struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png_file, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
