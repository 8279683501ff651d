#!/usr/bin/env python3
"""Print the pin-span and insertion-delay tables of the integration notes from a hand-off folder.

The tables in doc/integration.rst are pasted from this script's output, so that their figures are
those of the hand-off views that they name. It reads the abstract LEF and the insertion table
written by flow/handoff.tcl, and fails on a pin that no group takes, a group with no pin, or a
malformed line.

    python3 scripts/integration_tables.py build/handoff/kutno_uwd
"""
import csv
import re
import sys
from pathlib import Path

# Rows of the pin table: edge, the ports of the row as written in the notes, and the port names
# (bus bits stripped) that belong to it
GROUPS = [
    ("West", "``smp_i``, ``smp_q`` (interleaved)", {"smp_i", "smp_q"}),
    ("West", "``smp_valid``, ``smp_ready``, ``smp_carrier``", {"smp_valid", "smp_ready", "smp_carrier"}),
    ("West", "``sf_strobe``", {"sf_strobe"}),
    ("East", "``desc_data``", {"desc_data"}),
    ("East", "``desc_ready``, ``desc_valid``", {"desc_ready", "desc_valid"}),
    ("East", "``det_carrier``, ``det_valid``", {"det_carrier", "det_valid"}),
    ("North", "``s_axil_*``, ``irq`` (interleaved)", None),
    ("South", "``scan_in``", {"scan_in"}),
    ("South", "``scan_en``", {"scan_en"}),
    ("South", "``scan_out``", {"scan_out"}),
    ("South", "``axi_rst_n``, ``test_mode``, ``rst_n``", {"axi_rst_n", "test_mode", "rst_n"}),
    ("South", "``axi_clk``, ``clk``", {"axi_clk", "clk"}),
]
SUPPLIES = {"VPWR", "VGND", "vccd1", "vssd1"}


def group_of(base):
    for index, (_, _, names) in enumerate(GROUPS):
        if names is None:
            if base.startswith("s_axil_") or base == "irq":
                return index
        elif base in names:
            return index
    raise SystemExit(f"integration_tables: no group takes port {base}")


def read_lef(path):
    """Return the die size and, for each signal pin, its name, layer and first rectangle."""
    size = None
    pins = []
    pin = layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and len(words) == 2:
            pin, layer = words[1], None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and layer:
            coords = [float(w) for w in words[1:5]]
            pins.append((pin, layer, coords))
            pin = None
        elif pin and words[0] == "END" and len(words) == 2 and words[1] == pin:
            raise SystemExit(f"integration_tables: pin {pin} has no rectangle")
    if size is None:
        raise SystemExit(f"integration_tables: no SIZE in {path}")
    return size, pins


def pin_table(lef):
    (width, height), pins = read_lef(lef)
    rows = {}
    for name, layer, (x0, y0, x1, y1) in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        if base in SUPPLIES:
            continue
        if x0 <= 0.0:
            edge, pos = "West", (y0 + y1) / 2
        elif x1 >= width:
            edge, pos = "East", (y0 + y1) / 2
        elif y0 <= 0.0:
            edge, pos = "South", (x0 + x1) / 2
        elif y1 >= height:
            edge, pos = "North", (x0 + x1) / 2
        else:
            raise SystemExit(f"integration_tables: pin {name} is on no edge")
        index = group_of(base)
        if GROUPS[index][0] != edge:
            raise SystemExit(f"integration_tables: pin {name} is on the {edge} edge, not the {GROUPS[index][0]}")
        rows.setdefault(index, []).append((pos, layer))
    out = [".. list-table::", "   :header-rows: 1", "   :widths: 10 44 10 12 24", "",
           "   * - Edge", "     - Ports", "     - Layer", "     - Pins", "     - Position (um)"]
    for index, (edge, ports, _) in enumerate(GROUPS):
        if index not in rows:
            raise SystemExit(f"integration_tables: no pin for the row {ports}")
        positions = sorted(p for p, _ in rows[index])
        layers = sorted({l for _, l in rows[index]})
        span = f"{positions[0]:.1f}" if len(positions) == 1 else f"{positions[0]:.1f} to {positions[-1]:.1f}"
        out += [f"   * - {edge}", f"     - {ports}", f"     - {', '.join(layers)}",
                f"     - {len(positions)}", f"     - {span}"]
    return out


def insertion_table(csv_path, title):
    names = {"registers": "registers", "srams": "SRAMs"}
    out = [f".. list-table:: {title}", "   :header-rows: 1", "   :widths: 14 18 16 10 14 14 14", "",
           "   * - Clock", "     - Corner", "     - Sinks", "     - Count", "     - Min (ns)",
           "     - Mean (ns)", "     - Max (ns)"]
    with open(csv_path) as f:
        rows = list(csv.DictReader(f))
    if not rows:
        raise SystemExit(f"integration_tables: {csv_path} has no rows")
    for row in rows:
        try:
            count = int(row["count"])
            figures = [float(row[k]) for k in ("min_ns", "mean_ns", "max_ns")]
            sinks = names[row["sinks"]]
        except (KeyError, ValueError, TypeError) as err:
            raise SystemExit(f"integration_tables: bad row {row}: {err}")
        out += [f"   * - ``{row['clock']}``", f"     - {row['corner']}", f"     - {sinks}",
                f"     - {count:,}"] + [f"     - {v:.3f}" for v in figures]
    return out


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: integration_tables.py HANDOFF_DIR [TITLE]")
    folder = Path(sys.argv[1])
    title = sys.argv[2] if len(sys.argv) == 3 else "Hand-off table"
    print("\n".join(pin_table(folder / "kutno_uwd.lef")))
    print()
    print("\n".join(insertion_table(folder / "kutno_uwd_insertion.csv", title)))


if __name__ == "__main__":
    main()
