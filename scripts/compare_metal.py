"""Metal-only comparison of the A1 stepping"""

import collections
import os
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wire_codec import shapes as wire_shapes  # noqa: E402

BUILD = Path(os.environ.get("BUILD_DIR", "build"))
BASE = Path(os.environ.get("BASE_DB", BUILD / "kutno_uwd" / "6_final.odb"))
CHANGED = Path(os.environ.get("A1_DB", BUILD / "kutno_uwd-a1" / "final" / "6_final.odb"))
REROUTED = Path(os.environ.get("A1_REROUTED", BUILD / "kutno_uwd-a1" / "reports" / "rerouted_nets.txt"))

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not path.is_file():
        print(f"FAIL  no database {path}")
        print("metal-only change: fail")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def shapes(net):
    """Each layer's wire segments, patches and vias of a net, as sorted boxes."""
    layers = collections.defaultdict(list)
    wire = net.getWire()
    if wire is None:
        return {}
    for shape in wire_shapes(wire):
        layers[shape[0]].append(shape[1:])
    return {layer: sorted(boxes) for layer, boxes in layers.items()}


base = load(BASE)
changed = load(CHANGED)

# Cells
# Every cell of the base, fill and taps too, stands with the same master, place and orientation.
base_cells = {i.getName(): (i.getMaster().getName(), i.getLocation(), i.getOrient()) for i in base.getInsts()}
changed_cells = {i.getName(): (i.getMaster().getName(), i.getLocation(), i.getOrient()) for i in changed.getInsts()}
added = sorted(set(changed_cells) - set(base_cells))
removed = sorted(set(base_cells) - set(changed_cells))
differ = sorted(n for n in set(base_cells) & set(changed_cells) if base_cells[n] != changed_cells[n])
check(not added, f"{len(added)} cells added" + (f" ({added[:3]})" if added else ""))
check(not removed, f"{len(removed)} cells removed" + (f" ({removed[:3]})" if removed else ""))
check(not differ, f"{len(differ)} cells moved, turned or resized of {len(base_cells)}" + (f" ({differ[:3]})" if differ else ""))

# Wires
# Only the nets that the route stage lists as rerouted may have new wires.
rerouted = set(REROUTED.read_text().split()) if REROUTED.is_file() else None
check(rerouted is not None, f"rerouted net list {REROUTED}")
rerouted = rerouted or set()
base_nets = {n.getName(): n for n in base.getNets()}
changed_layers = collections.Counter()
new_wires = []
for net in changed.getNets():
    old = base_nets.get(net.getName())
    before = shapes(old) if old is not None else {}
    after = shapes(net)
    if before == after:
        continue
    new_wires.append(net.getName())
    for layer in set(before) | set(after):
        if before.get(layer) != after.get(layer):
            changed_layers[layer] += 1
changed_names = {n.getName() for n in changed.getNets()}
gone = sorted(set(base_nets) - changed_names)
check(all(re.fullmatch(r"spare_\d+_(hi|lo)", n) for n in gone),
      f"{len(gone)} nets removed, each a spare tie net left without a load" + (f" ({gone[:5]})" if gone else ""))
for name in gone:
    for layer in shapes(base_nets[name]):
        changed_layers[layer] += 1
outside = sorted(set(new_wires) - rerouted)
print("nets with new wires outside the list: " + " ".join(outside))
check(not outside, f"{len(new_wires)} nets with new wires, {len(outside)} of them not listed as rerouted"
      + (f" ({outside[:5]})" if outside else ""))

# Supply wires
# The power grid is special wiring, so its shapes are compared apart.
def special(block):
    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer().getName() if box.getTechLayer() else "via"
                found.append((net.getName(), layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


check(special(base) == special(changed), "supply and special wiring unchanged")

print("layers with changed shapes: " + ", ".join(f"{layer} ({count} nets)" for layer, count in sorted(changed_layers.items())))
print(f"metal-only change: {'fail' if failures else 'pass'} nets_rerouted {len(new_wires)} cells_added {len(added)}"
      f" cells_removed {len(removed)} cells_changed {len(differ)}")
sys.exit(1 if failures else 0)
