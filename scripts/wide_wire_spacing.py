"""Spacing of other nets' wiring to the wires of nets with a non-default rule

The clock trunks are routed under the rule clock_trunk, whose segments are wider than a layer's
default width. A route that holds such a net's wiring FIXED, and routes other nets beside it, left
a met3 wire of outq_ack 0.23 um from a 0.6 um segment of clk_center_2_net in the B stepping's
touch-up, which the sign-off's deck marks (m3.2) and which the router's own rule check, run on the
same database, did not report. This check reads a final database and, for each net with a
non-default rule, measures the distance from each of its wire segments and patches on met1 to met4
to every segment and patch of every other net on the same layer, against the layer's minimum
spacing from the technology. Via pads are left out, and the wider spacing of segments 3 um wide or
more is not applied. It fails on any pair closer than the spacing, and when it finds no net with a
non-default rule or no layer spacing.

    CHECK_DB=DB openroad -python -exit scripts/wide_wire_spacing.py
"""

import collections
import math
import os
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
import wire_codec  # noqa: E402

LAYERS = ("met1", "met2", "met3", "met4")


def fail(message):
    print(f"wide wire spacing: fail: {message}")
    sys.exit(1)


path = Path(os.environ["CHECK_DB"])
if not path.is_file():
    fail(f"no database {path}")
db = odb.dbDatabase.create()
odb.read_db(db, str(path))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
spacing = {}
for name in LAYERS:
    layer = db.getTech().findLayer(name)
    if layer is None or layer.getSpacing() <= 0:
        fail(f"no minimum spacing for {name}")
    spacing[name] = layer.getSpacing()

# Every signal and clock net's segments and patches, in bins of 5 um, and the rule nets' own
BIN = 5 * dbu
bins = collections.defaultdict(list)
ruled = []
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    for layer, x1, y1, x2, y2 in wire_codec.shapes(wire):
        if layer not in spacing:
            continue
        box = (x1, y1, x2, y2)
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                bins[(layer, bx, by)].append((box, net.getName()))
        if net.getNonDefaultRule() is not None:
            ruled.append((layer, box, net.getName()))
rule_nets = sorted({name for _, _, name in ruled})
if not rule_nets:
    fail("no net with a non-default rule has wiring")

close = set()
for layer, (x1, y1, x2, y2), owner in ruled:
    limit = spacing[layer]
    for bx in range((x1 - limit) // BIN, (x2 + limit) // BIN + 1):
        for by in range((y1 - limit) // BIN, (y2 + limit) // BIN + 1):
            for box, other in bins.get((layer, bx, by), ()):
                if other == owner:
                    continue
                dx = max(0, box[0] - x2, x1 - box[2])
                dy = max(0, box[1] - y2, y1 - box[3])
                distance = math.hypot(dx, dy)
                if distance < limit:
                    close.add((layer, owner, other, distance / dbu, tuple(v / dbu for v in (x1, y1, x2, y2))))

print(f"{path}: {len(rule_nets)} nets with a non-default rule, {len(ruled)} of their shapes on met1 to met4")
for layer, owner, other, distance, box in sorted(close):
    print(f"FAIL  {layer}: {other} {distance:.3f} um from {owner}'s shape at "
          f"({box[0]:.3f}, {box[1]:.3f}) - ({box[2]:.3f}, {box[3]:.3f}), spacing {spacing[layer] / dbu:.3f} um")
verdict = "fail" if close else "pass"
print(f"wide wire spacing: {verdict} {len(close)} shapes of other nets closer than the layer's spacing")
sys.exit(1 if close else 0)
