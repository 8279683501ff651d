"""Floorplan and scan checks"""

import os
import re
import sys
from pathlib import Path

import odb

BUILD = Path(os.environ.get("BUILD_DIR", "build")) / "kutno_uwd"
PLACED = Path(os.environ.get("CHECK_DB", BUILD / "3_4_place.odb"))
FLOORPLAN = Path(os.environ.get("CHECK_FLOORPLAN_DB", BUILD / "2_1_floorplan.odb"))
CHAINS = Path(os.environ.get("CHECK_CHAINS", BUILD / "scan_chains.txt"))

UTILIZATION = 0.44
ASPECT = 1.6
TIE_MARGIN = 20.0
SPACING = 60.0
HALO = 10.0
WRAPPERS = {"P0": "u_plan0", "P1": "u_plan1", "Q": "u_outq",
            "H0": "u_hist0", "H1": "u_hist1", "H2": "u_hist2", "H3": "u_hist3"}
NORTH = ["P0", "P1", "H0", "H1"]
SOUTH = ["H2", "H3", "Q"]
PIN_SIDES = [
    (r"smp_.*|sf_strobe", "west"),
    (r"det_.*|desc_.*", "east"),
    (r"s_axil_.*|irq", "north"),
    (r"clk|axi_clk|rst_n|axi_rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "south"),
]
CHAIN_COUNT = 8

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def physical_only(inst):
    name = inst.getMaster().getName()
    return "tapvpwrvgnd" in name or "decap" in name or "fill" in name


# Starting utilization and outline
print(f"floorplan: {FLOORPLAN}")
db, block = load(FLOORPLAN)
core = block.getCoreArea()
core_area = um(core.dx(), block) * um(core.dy(), block)
cell_area = sum(um(i.getMaster().getWidth(), block) * um(i.getMaster().getHeight(), block)
                for i in block.getInsts())
utilization = cell_area / core_area
check(abs(utilization - UTILIZATION) < 0.01,
      f"starting utilization {utilization:.3f} (target {UTILIZATION})")
aspect = core.dx() / core.dy()
check(abs(aspect - ASPECT) < 0.05, f"core aspect {aspect:.3f}:1 (target {ASPECT}:1)")

# Placed design
print(f"placed: {PLACED}")
db, block = load(PLACED)
core = block.getCoreArea()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()
print(f"die {um(die.dx(), block):.2f} x {um(die.dy(), block):.2f} um, "
      f"core {um(core.dx(), block):.2f} x {um(core.dy(), block):.2f} um")

# Find the SRAMs by master
macros = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    for label, wrapper in WRAPPERS.items():
        if inst.getName().startswith(wrapper + "."):
            macros[label] = inst
check(sorted(macros) == sorted(WRAPPERS), f"SRAMs found: {' '.join(sorted(macros))}")

boxes = {label: inst.getBBox() for label, inst in macros.items()}
for label, inst in sorted(macros.items()):
    box = boxes[label]
    inside = (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
              and box.xMax() <= core.xMax() and box.yMax() <= core.yMax())
    check(inside, f"{label} inside the core")
    check(box.xMin() % 5 == 0 and box.yMin() % 5 == 0, f"{label} on the manufacturing grid")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{label} fixed ({inst.getPlacementStatus()})")

    # Orientation turns port 0 toward the band
    expected = "R0" if label in NORTH else "MX"
    check(inst.getOrient() == expected, f"{label} orientation {inst.getOrient()} (expected {expected})")

    # Tie-off margins behind the top (R0) or bottom (MX) edge and the right edge
    if label in NORTH:
        behind = um(core.yMax() - box.yMax(), block)
    else:
        behind = um(box.yMin() - core.yMin(), block)
    right = um(core.xMax() - box.xMax(), block)
    check(behind >= TIE_MARGIN, f"{label} tie-off margin to the core edge behind it {behind:.2f} um")
    check(right >= TIE_MARGIN, f"{label} tie-off margin to the east core edge {right:.2f} um")

    # Pin face on the 6.9 um grid, 0.8 um above a multiple
    top = um(box.yMax(), block)
    offset = (top - 0.8) / 6.9
    check(abs(offset - round(offset)) * 6.9 < 0.006, f"{label} top edge {top:.3f} um on the 6.9 um grid")

# Spacing and overlap between macros
labels = sorted(boxes)
for i, first in enumerate(labels):
    for second in labels[i + 1:]:
        a, b = boxes[first], boxes[second]
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        gap = um(max(gap_x, gap_y), block)
        check(gap >= SPACING, f"{first}-{second} spacing {gap:.2f} um")

# Row order, west to east, and the queue in the south-east corner
for row in (NORTH, SOUTH):
    xs = [boxes[label].xMin() for label in row]
    check(xs == sorted(xs), f"row order {' '.join(row)}")
corner = min(macros, key=lambda label: (core.xMax() - boxes[label].xMax()) + (boxes[label].yMin() - core.yMin()))
check(corner == "Q", f"south-east corner holds {corner}")

# Keep-outs: no logic cell in a halo, and in a tie-off margin only the macro's own tie cells
# and the buffers of the ports beside it
def drives_macro(inst, macro):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if any(load.getInst().getName() == macro.getName() for load in net.getITerms()):
            return True
    return False


def port_buffer(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.getSigType() not in ("POWER", "GROUND") and len(net.getBTerms()) > 0:
            return True
    return False


halos = []
margins = []
for label, box in boxes.items():
    halo = int(HALO * dbu)
    x1, y1, x2, y2 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
    if core.xMax() - box.xMax() < 2 * TIE_MARGIN * dbu:
        x2 = core.xMax()
    halos.append((label, x1, y1, x2, y2))
    if label in NORTH:
        margins.append((label, x1, y2, x2, core.yMax()))
    else:
        margins.append((label, x1, core.yMin(), x2, y1))
intruders = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() or physical_only(inst):
        continue
    ibox = inst.getBBox()
    for label, x1, y1, x2, y2 in halos:
        if ibox.xMin() < x2 and ibox.xMax() > x1 and ibox.yMin() < y2 and ibox.yMax() > y1:
            intruders.setdefault(label, []).append(inst.getName())
    for label, x1, y1, x2, y2 in margins:
        if ibox.xMin() < x2 and ibox.xMax() > x1 and ibox.yMin() < y2 and ibox.yMax() > y1:
            tie = inst.getMaster().getName() == "sky130_fd_sc_hd__conb_1" and drives_macro(inst, macros[label])
            if not tie and not port_buffer(inst):
                intruders.setdefault(label, []).append(inst.getName())
for label in sorted(boxes):
    cells = intruders.get(label, [])
    check(not cells, f"{label} keep-out clear" + (f" ({len(cells)} cells, e.g. {cells[0]})" if cells else ""))

# Pin sides
edges = {"west": die.xMin(), "east": die.xMax(), "south": die.yMin(), "north": die.yMax()}
wrong = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    side = next((s for pattern, s in PIN_SIDES if re.fullmatch(pattern, name)), None)
    if side is None:
        wrong.append(f"{name} has no side")
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            on_side = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                       "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[side]
            if not on_side:
                wrong.append(f"{name} not on the {side} edge")
            if name in ("clk", "axi_clk") and not (boxes["H2"].xMax() < box.xMin() and box.xMax() < boxes["H3"].xMin()):
                wrong.append(f"{name} outside the H2-H3 channel")
check(not wrong, "pin sides" + (f": {wrong[:5]}" if wrong else ""))

# Routing layers: signals and pins on met1 to met4 only
layer_lines = []
for script in sorted(Path("flow").glob("*.tcl")):
    for line in script.read_text().splitlines():
        if line.strip().startswith("set_routing_layers"):
            layer_lines.append((script.name, line.strip()))
check(bool(layer_lines), "flow sets its routing layers")
for script, line in layer_lines:
    check(all(int(t) <= 4 for t in re.findall(r"-met(\d)", line)), f"{script}: {line}")
high = [b.getName() for b in block.getBTerms() for p in b.getBPins() for box in p.getBoxes()
        if box.getTechLayer().getName() == "met5"]
check(not high, "no pin above met4" + (f" ({high[:3]})" if high else ""))
high = [n.getName() for n in block.getNets() for w in n.getSWires() for box in w.getWires()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "met5"]
check(not high, "no supply wire above met4" + (f" ({high[:3]})" if high else ""))

# Scan chains
print(f"chains: {CHAINS}")
chains = []
for line in CHAINS.read_text().splitlines():
    fields = line.split()
    if fields[0] == "chain":
        chains.append({"in": fields[2], "out": fields[3], "elements": []})
    else:
        chains[-1]["elements"].append(fields)
check(len(chains) == CHAIN_COUNT, f"{len(chains)} chains (expected {CHAIN_COUNT})")
lengths = [sum(1 for e in c["elements"] if e[2] == "flop") for c in chains]
check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
scan_flops = {i.getName() for i in block.getInsts()
              if re.match(r"sky130_fd_sc_hd__se?df", i.getMaster().getName())}
chained = [e[0] for c in chains for e in c["elements"] if e[2] == "flop"]
check(len(chained) == len(set(chained)) and set(chained) == scan_flops,
      f"every scan flop in exactly one chain ({len(set(chained))} of {len(scan_flops)})")


def driver_of(net, depth=0):
    """The cell output that drives a net, looking through buffers that repair added."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if re.match(r"sky130_fd_sc_hd__(buf|clkbuf)_", inst.getMaster().getName()) and depth < 20:
                return driver_of(inst.findITerm("A").getNet(), depth + 1)
            return inst.getName()
    for bterm in net.getBTerms():
        return bterm.getName()
    return None


for k, chain in enumerate(chains):
    if not chain["elements"]:
        check(False, f"chain {k} is empty")
        continue
    previous = chain["in"]
    previous_kind = None
    domain = None
    broken = []
    for name, element_domain, kind in chain["elements"]:
        inst = block.findInst(name)
        if inst is None:
            broken.append(f"{name} missing")
            break
        if kind == "flop":
            if domain is not None and element_domain != domain and previous_kind != "lockup":
                broken.append(f"domain change to {name} without a lockup latch")
            domain = element_domain
        pin = "SCD" if kind == "flop" else "D"
        net = inst.findITerm(pin).getNet()
        source = driver_of(net) if net else None
        if source != previous:
            broken.append(f"{name}/{pin} driven by {source}, expected {previous}")
        previous = name
        previous_kind = kind
    out = block.findBTerm(chain["out"])
    if driver_of(out.getNet()) != previous:
        broken.append(f"{chain['out']} not driven by {previous}")

    # The chain must not end on a synchronizer's first stage
    last = block.findInst(chain["elements"][-1][0])
    d_net = last.findITerm("D").getNet()
    if d_net is not None and driver_of(d_net) in ("rst_n", "axi_rst_n"):
        broken.append(f"ends on synchronizer stage {last.getName()}")
    lockups = sum(1 for e in chain["elements"] if e[2] == "lockup")
    check(not broken, f"chain {k}: {lengths[k]} flops, {lockups} lockup latches"
          + (f": {broken[:3]}" if broken else ""))

print(f"floorplan check: {len(failures)} failures")
sys.exit(1 if failures else 0)
