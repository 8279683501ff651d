#!/usr/bin/env python3
"""Run-time SRAM views"""

import argparse
import os
import re
from pathlib import Path

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.MULTILINE)
INPUT_PIN = re.compile(r"(\n(\s*)DIRECTION INPUT ;\n)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.MULTILINE)
RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")

# Ring openings at the two corners of the port-0 edge
# The kit's layout has no met4 between that edge and the ring's ends there, only the abstract's seal.
# Opening it lets a met4 stub from the block grid reach the end of each ring column.
CORNER_WIDTH = 7.1
CORNER_HEIGHT = 4.76


def strip_pin_limit(text):
    # The address and mask buses carry a 0.04 ns limit that no driver meets at ss.
    result, count = PIN_LIMIT.subn("", text)
    if count == 0:
        raise SystemExit("no 0.04 ns pin limit found; the kit view has changed")
    return result, count


def add_antenna_area(text):
    # The kit LEF states no gate area, so antenna repair would not see these pins.
    result, count = INPUT_PIN.subn(r"\1\2ANTENNAGATEAREA 0.06 ;\n", text)
    if count == 0:
        raise SystemExit("no input pin found in the LEF")
    return result, count


def subtract(rect, hole):
    # Split a rectangle into the parts that lie outside a hole
    x1, y1, x2, y2 = rect
    h1, h2, h3, h4 = hole
    if h1 >= x2 or h3 <= x1 or h2 >= y2 or h4 <= y1:
        return [rect]
    parts = []
    if y1 < h2:
        parts.append((x1, y1, x2, h2))
    if h4 < y2:
        parts.append((x1, h4, x2, y2))
    top = min(y2, h4)
    bottom = max(y1, h2)
    if x1 < h1:
        parts.append((x1, bottom, h1, top))
    if h3 < x2:
        parts.append((h3, bottom, x2, top))
    return parts


def open_ring_corners(text):
    width, _ = (float(value) for value in SIZE.search(text).groups())
    holes = [
        (0.0, 0.0, CORNER_WIDTH, CORNER_HEIGHT),
        (round(width - CORNER_WIDTH, 3), 0.0, width, CORNER_HEIGHT),
    ]
    start = text.index("\n   OBS\n")
    lines = text[start:].split("\n")
    layer = None
    removed = 0
    result = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        match = RECT.match(line)
        if layer != "met4" or match is None:
            result.append(line)
            continue
        indent = match.group(1)
        rect = tuple(float(value) for value in match.groups()[1:])
        parts = [rect]
        for hole in holes:
            parts = [piece for part in parts for piece in subtract(part, hole)]
        if parts == [rect]:
            result.append(line)
            continue
        removed += 1
        for x1, y1, x2, y2 in parts:
            result.append(f"{indent}RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    if removed == 0:
        raise SystemExit("no met4 obstruction found at the ring corners; the kit view has changed")
    return text[:start] + "\n".join(result), removed


def check_corners_free(text):
    # No signal pin may lie in an opened corner
    width, _ = (float(value) for value in SIZE.search(text).groups())
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        if name in ("vccd1", "vssd1"):
            continue
        layer = None
        for line in body.split("\n"):
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            match = RECT.match(line)
            if layer != "met4" or match is None:
                continue
            x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
            if y1 < CORNER_HEIGHT + 0.3 and (x1 < CORNER_WIDTH + 0.3 or x2 > width - CORNER_WIDTH - 0.3):
                raise SystemExit(f"pin {name} lies in an opened ring corner")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_sram_macros"))
    args = parser.parse_args()
    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        liberty = kit / "lib" / f"{macro}_TT_1p8V_25C.lib"
        text, count = strip_pin_limit(liberty.read_text())
        (out / liberty.name).write_text(text)
        print(f"{liberty.name}: removed {count} pin transition limits")

        lef = kit / "lef" / f"{macro}.lef"
        text, count = add_antenna_area(lef.read_text())
        check_corners_free(text)
        text, removed = open_ring_corners(text)
        (out / lef.name).write_text(text)
        print(f"{lef.name}: gate area on {count} input pins, {removed} met4 obstructions cut at the ring corners")


if __name__ == "__main__":
    main()
