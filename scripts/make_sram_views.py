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
        (out / lef.name).write_text(text)
        print(f"{lef.name}: gate area on {count} input pins")


if __name__ == "__main__":
    main()
