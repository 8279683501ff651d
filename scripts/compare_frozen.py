"""Frozen-design comparison of the ECO"""

import collections
import os
import re
import sys
from pathlib import Path

import odb

BUILD = Path(os.environ.get("BUILD_DIR", "build"))
BASE = Path(os.environ.get("BASE_DB", BUILD / "kutno_uwd" / "6_final.odb"))
ECO = Path(os.environ.get("ECO_DB", BUILD / "kutno_uwd-eco" / "final" / "6_final.odb"))

MOVED_PCT = 2.0
HOLD_PCT = 8.0
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    if not path.is_file():
        print(f"FAIL  no database {path}")
        print("frozen design: fail")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def physical_only(inst):
    master = inst.getMaster()
    return master.getType() in PHYSICAL or master.getName().startswith("sky130_fd_sc_hd__decap_")


def place(inst):
    return (*inst.getLocation(), inst.getOrient())


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def area_um2(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def some(names, count=5):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


print(f"base: {BASE}")
base = load(BASE)
print(f"ECO: {ECO}")
eco = load(ECO)
dbu = base.getDbUnitsPerMicron()

# Compare the outline
check(box(base.getDieArea()) == box(eco.getDieArea()) and box(base.getCoreArea()) == box(eco.getCoreArea()),
      "die and core unchanged")


# Compare the pins by name, shape and layer
def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            shapes += [(shape.getTechLayer().getName(), box(shape)) for shape in bpin.getBoxes()]
        found[bterm.getName()] = (bterm.getIoType(), sorted(shapes))
    return found


base_pins, eco_pins = pins(base), pins(eco)
changed_pins = [name for name in base_pins.keys() | eco_pins.keys() if base_pins.get(name) != eco_pins.get(name)]
check(not changed_pins, f"{len(base_pins)} pins, {len(changed_pins)} changed" + (f": {some(changed_pins)}" if changed_pins else ""))

# Match the instances
base_insts = {inst.getName(): inst for inst in base.getInsts() if not physical_only(inst)}
eco_insts = {inst.getName(): inst for inst in eco.getInsts() if not physical_only(inst)}
kept = base_insts.keys() & eco_insts.keys()
removed = base_insts.keys() - eco_insts.keys()
added = eco_insts.keys() - base_insts.keys()
resized = {name for name in kept if base_insts[name].getMaster().getName() != eco_insts[name].getMaster().getName()}
moved = {name for name in kept if place(base_insts[name]) != place(eco_insts[name])}

# Check the macros and the sequential cells
macros = [name for name in kept if base_insts[name].getMaster().isBlock()]
macros_changed = [name for name in macros if name in moved or name in resized]
check(not macros_changed and len(macros) == 7, f"{len(macros)} macros, {len(macros_changed)} moved")
sequential = [name for name in base_insts if base_insts[name].getMaster().isSequential()]
sequential_changed = [name for name in sequential if name not in kept or name in moved or name in resized]
check(not sequential_changed,
      f"{len(sequential)} flip-flops, latches and clock gates, {len(sequential_changed)} moved, resized or removed"
      + (f": {some(sequential_changed)}" if sequential_changed else ""))


# Compare the clock trees
# A tree net is one the tree builder marked as a clock; its driver and every load must stay.
def clock_nets(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() == "CLOCK":
            loads = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
            nets[net.getName()] = (loads, sorted(bterm.getName() for bterm in net.getBTerms()))
    return nets


base_clocks = clock_nets(base)
tree_cells = {iterm.getInst().getName() for net in base.getNets() if net.getSigType() == "CLOCK"
              for iterm in net.getITerms() if iterm.isOutputSignal()}
sinks = {load.rsplit("/", 1)[0] for loads, _ in base_clocks.values() for load in loads} - tree_cells
eco_nets = {net.getName(): net for net in eco.getNets()}
nets_changed = []
for name, (loads, ports) in base_clocks.items():
    net = eco_nets.get(name)
    eco_loads = net and sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    eco_ports = net and sorted(bterm.getName() for bterm in net.getBTerms())
    if (eco_loads, eco_ports) != (loads, ports):
        nets_changed.append(name)
cells_changed = [name for name in tree_cells if name not in kept or name in moved or name in resized]
sinks_changed = [name for name in sinks if name not in kept or name in moved]
check(not nets_changed and not cells_changed and not sinks_changed,
      f"clock trees: {len(base_clocks)} nets, {len(tree_cells)} cells, {len(sinks)} sinks; "
      f"{len(nets_changed)} nets, {len(cells_changed)} cells and {len(sinks_changed)} sinks changed"
      + (f": {some(nets_changed + cells_changed + sinks_changed)}" if nets_changed or cells_changed or sinks_changed else ""))

# Count what the ECO added, resized and moved
check(not removed, f"{len(removed)} cells removed" + (f": {some(removed)}" if removed else ""))
by_master = collections.Counter(eco_insts[name].getMaster().getName() for name in added)
print(f"      {len(added)} cells added: " + ", ".join(f"{count} {master}" for master, count in by_master.most_common()))
print(f"      {len(resized)} cells resized")
moved_pct = 100.0 * len(moved) / len(base_insts)
check(moved_pct <= MOVED_PCT, f"{len(moved)} of {len(base_insts)} cells moved, {moved_pct:.3f}% (at most {MOVED_PCT}%)")

# Check the hold buffers' share of the standard-cell area
# repair_timing names each hold buffer hold<N>, in the base and in the ECO alike.
cells = [inst for inst in eco_insts.values() if not inst.getMaster().isBlock()]
cell_area = sum(area_um2(inst, dbu) for inst in cells)
hold = [inst for inst in cells if re.fullmatch(r"hold\d+", inst.getName())]
hold_area = sum(area_um2(inst, dbu) for inst in hold)
hold_added = sum(area_um2(inst, dbu) for inst in hold if inst.getName() in added)
hold_pct = 100.0 * hold_area / cell_area
check(hold_pct <= HOLD_PCT,
      f"{len(hold)} hold buffers, {hold_area:.1f} um2 ({hold_added:.1f} um2 added by the ECO), "
      f"{hold_pct:.2f}% of {cell_area:.1f} um2 of standard cells (at most {HOLD_PCT}%)")

print(f"frozen design: {'fail' if failures else 'pass'} cells_added {len(added)} cells_resized {len(resized)} "
      f"cells_moved {len(moved)} moved_pct {moved_pct:.3f} hold_pct {hold_pct:.2f}")
sys.exit(1 if failures else 0)
