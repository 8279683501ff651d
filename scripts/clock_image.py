"""Clock tree picture"""

import os
import re
import struct
import zlib
from pathlib import Path

import numpy as np
import odb

build = Path(os.environ.get("BUILD_DIR", "build")) / "kutno_uwd"
database = Path(os.environ.get("IMAGE_DB", build / "4_1_cts.odb"))
image = Path(os.environ.get("IMAGE_PNG", build / "reports" / "clock_tree.png"))
scale = 2.0

# Colours by depth below the port, root first
LEVELS = [(230, 25, 75), (245, 130, 48), (0, 130, 200), (60, 180, 75), (145, 30, 180), (128, 128, 128)]
CLOCKS = ["clk", "axi_clk"]
MACRO = (225, 225, 225)
SINK = (200, 200, 200)
REPEATER = re.compile(r"__(clkbuf|buf|clkinv|inv|sdlclkp|dlclkp)_")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# Colour the sinks by their arrival at the slow corner, if a table of arrivals is given
# The table comes from scripts/clock_report.tcl (ARRIVALS); blue is early and red is late.
arrivals = {}
if "ARRIVALS" in os.environ:
    with open(os.environ["ARRIVALS"]) as table:
        next(table)
        for line in table:
            clock_name, corner, kind, pin, time = line.strip().split(",")
            if corner == "slow" and kind != "gate":
                arrivals[pin.rsplit("/", 1)[0]] = float(time)
    if not arrivals:
        raise SystemExit("no slow-corner arrivals in the table")
    earliest, latest = min(arrivals.values()), max(arrivals.values())
    print(f"sink arrivals {earliest:.3f} to {latest:.3f} ns")


def sink_colour(inst):
    time = arrivals.get(inst.getName().replace("\\", ""))
    if time is None:
        return SINK
    fraction = (time - earliest) / max(latest - earliest, 1e-9)
    return (int(255 * fraction), 40, int(255 * (1 - fraction)))


print(f"reading {database}")
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / dbu / scale) + 1
height = int(die.dy() / dbu / scale) + 1
pixels = np.full((height, width, 3), 255, dtype=np.uint8)


def to_pixel(x, y):
    column = min(width - 1, max(0, int((x - die.xMin()) / dbu / scale)))
    row = min(height - 1, max(0, height - 1 - int((y - die.yMin()) / dbu / scale)))
    return row, column


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def draw_line(start, end, colour):
    (row1, column1), (row2, column2) = to_pixel(*start), to_pixel(*end)
    steps = max(abs(row2 - row1), abs(column2 - column1), 1) + 1
    rows = np.linspace(row1, row2, steps).round().astype(int)
    columns = np.linspace(column1, column2, steps).round().astype(int)
    pixels[rows, columns] = colour


def draw_mark(point, colour, size):
    row, column = to_pixel(*point)
    pixels[max(0, row - size):row + size + 1, max(0, column - size):column + size + 1] = colour


# Shade the macros
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        top, left = to_pixel(box.xMin(), box.yMax())
        bottom, right = to_pixel(box.xMax(), box.yMin())
        pixels[top:bottom, left:right] = MACRO

# Walk each clock from its port, one level of drivers at a time
# Buffers, inverters and clock gates drive on. Each is joined to its driver by a straight line,
# and the registers and macro pins are dots.
for clock_name in CLOCKS:
    port = block.findBTerm(clock_name)
    if port is None:
        raise SystemExit(f"no clock port {clock_name}")
    box = port.getBBox()
    front = [(port.getNet(), ((box.xMin() + box.xMax()) // 2, box.yMax()))]
    depth = 0
    drivers = 0
    sinks = 0
    while front:
        colour = LEVELS[min(depth, len(LEVELS) - 1)]
        following = []
        for net, source in front:
            for iterm in net.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                output = None
                if REPEATER.search(inst.getMaster().getName()):
                    for other in inst.getITerms():
                        if other.getIoType() == "OUTPUT" and other.getNet() is not None:
                            output = other.getNet()
                if output is None:
                    draw_mark(centre(inst), sink_colour(inst), 1 if arrivals else 0)
                    sinks += 1
                    continue
                draw_line(source, centre(inst), colour)
                following.append((output, centre(inst)))
                drivers += 1
        for _, point in following:
            draw_mark(point, LEVELS[min(depth, len(LEVELS) - 1)], 2)
        front = following
        depth += 1
    print(f"{clock_name}: {drivers} drivers over {depth - 1} levels, {sinks} sinks")

image.parent.mkdir(parents=True, exist_ok=True)
write_png(image, pixels)
print(f"wrote {image}")
