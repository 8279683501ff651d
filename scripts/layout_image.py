"""Layout picture"""

import os
import re
import struct
import zlib
from pathlib import Path

import numpy as np
import odb

build = Path(os.environ.get("BUILD_DIR", "build")) / "kutno_uwd"
database = Path(os.environ.get("IMAGE_DB", build / "3_4_place.odb"))
image = Path(os.environ.get("IMAGE_PNG", build / "reports" / "placed.png"))
scale = 2.0

# Colours by unit, in the order of the data flow
UNITS = [
    ("u_intake", (230, 25, 75)), ("u_diff_product", (245, 130, 48)),
    ("u_delay_line", (255, 200, 0)), ("u_correlator", (60, 180, 75)),
    ("u_threshold", (0, 130, 200)), ("u_plan_gate", (145, 30, 180)),
    ("u_estimator", (70, 240, 240)), ("u_output_queue", (240, 50, 230)),
    ("u_axil_regs", (128, 128, 0)), ("u_hist", (170, 110, 40)),
    ("u_plan", (170, 110, 40)), ("u_outq", (170, 110, 40)), ("spare_", (0, 0, 150)),
]
OTHER = (190, 190, 190)
CLOCK = (0, 0, 0)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


print(f"reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / scale) + 1
height = int(die.dy() / dbu / scale) + 1
pixels = np.full((height, width, 3), 255, dtype=np.uint8)


def box_pixels(box):
    x1 = int((box.xMin() - die.xMin()) / dbu / scale)
    x2 = max(x1 + 1, int((box.xMax() - die.xMin()) / dbu / scale))
    y1 = height - max(1, int((box.yMax() - die.yMin()) / dbu / scale))
    y2 = height - int((box.yMin() - die.yMin()) / dbu / scale)
    return slice(max(y1, 0), y2), slice(x1, x2)


# Draw the core, then the macros
core = block.getCoreArea()
pixels[box_pixels(core)] = (235, 235, 235)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        rows, columns = box_pixels(inst.getBBox())
        pixels[rows, columns] = (90, 90, 90)
        pixels[rows.start:rows.start + 3, columns] = (20, 20, 20)

# Draw the cells coloured by unit
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or re.search(r"tapvpwrvgnd|decap|fill", master.getName()):
        continue
    name = inst.getName()
    unit, colour = next(((p, c) for p, c in UNITS if name.startswith(p)), ("other", OTHER))
    if master.getName().startswith("sky130_fd_sc_hd__clkbuf"):
        unit, colour = "clock tree", CLOCK
    counts[unit] = counts.get(unit, 0) + 1
    pixels[box_pixels(inst.getBBox())] = colour

# Mark the pins
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in ("met2", "met3"):
                rows, columns = box_pixels(box)
                pixels[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = (220, 0, 0)

image.parent.mkdir(parents=True, exist_ok=True)
write_png(image, pixels)
for unit, colour in UNITS + [("other", OTHER), ("clock tree", CLOCK)]:
    if unit in counts:
        print(f"  {unit:16s} rgb{colour} {counts[unit]} cells")
print(f"image: {image} ({width} x {height} px, {scale} um a pixel)")
