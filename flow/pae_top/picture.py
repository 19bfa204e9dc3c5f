import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["PICTURE_ODB"])
block = design.getBlock()

width = 1200
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale) + 1
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)


def fill(box, colour, frame=None, grow=0):
    x0, x1 = int(box.xMin() * scale) - grow, max(int(box.xMax() * scale), int(box.xMin() * scale) + 1) + grow
    y0, y1 = int(box.yMin() * scale) - grow, max(int(box.yMax() * scale), int(box.yMin() * scale) + 1) + grow
    x0, y0 = max(x0, 0), max(y0, 0)
    image[height - y1:height - y0, x0:x1] = colour
    if frame:
        image[height - y1:height - y0, [x0, x1 - 1]] = frame
        image[[height - y1, height - y0 - 1], x0:x1] = frame


# die, rows, keep-outs, partitions, cells and pins
fill(die, (245, 245, 245), (60, 60, 60))
for row in block.getRows():
    fill(row.getBBox(), (225, 232, 240))
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (245, 190, 110))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), (150, 180, 210), (40, 70, 110))
    elif not master.getName().startswith("TAPCELL"):
        fill(inst.getBBox(), (40, 110, 60))
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        for box in pin.getBoxes():
            fill(box, (200, 30, 30), grow=1)

rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
with open(os.environ["PICTURE_PNG"], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))
