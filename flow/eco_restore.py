"""Wiring of the held nets that the B ECO's route left without wiring, copied from the held input

The B ECO routes with the kept clock wiring held FIXED (flow/a1_wires.py hold). In run E14 the
antenna rounds' detailed routes left six held clock nets without wiring in the database
(clk_leaf_216_net, clk_leaf_36_net, clk_leaf_323_net, clk_leaf_326_net, clk_leaf_343_net,
axi_clk_root_net); one more detailed route in the same session did not route them, although their
guides were there, so the router still held their metal as fixed and routed round it. Each net that
is FIXED in the held input and has no wiring in the routed database gets the held wiring again,
shape for shape (layer rules included), and is named; any other net without wiring stops the step.

    openroad -python -exit flow/eco_restore.py ROUTED_DB HELD_DB OUT_DB
"""

import sys
import time
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from wire_codec import decode, encode, shapes, wire_type  # noqa: E402


def restore_held(block, tech, held_path):
    """Copy the wiring of each net that is FIXED in the held database and has none in block."""
    held_db = odb.dbDatabase.create()
    odb.read_db(held_db, held_path)
    held_block = held_db.getChip().getBlock()
    restored = []
    for held_net in held_block.getNets():
        held_wire = held_net.getWire()
        if held_net.isSpecial() or held_wire is None or wire_type(held_wire) != "FIXED":
            continue
        net = block.findNet(held_net.getName())
        if net is None:
            raise RuntimeError(f"held net {held_net.getName()} is not in the routed database")
        if net.getWire() is not None:
            continue
        ops = []
        for op in decode(held_wire):
            kind = op[0]
            if kind == "path":
                layer = tech.findLayer(op[2].getName())
                rule = op[5]
                if rule is not None:
                    ndr_name = rule.getNonDefaultRule().getName()
                    ndr = block.findNonDefaultRule(ndr_name) or tech.findNonDefaultRule(ndr_name)
                    if ndr is None:
                        raise RuntimeError(f"net {net.getName()}: rule {ndr_name} is not in the routed database")
                    rule = ndr.getLayerRule(layer)
                ops.append(["path", op[1], layer, op[3], op[4], rule])
            elif kind == "via":
                via = block.findVia(op[2].getName())
                if via is None:
                    raise RuntimeError(f"net {net.getName()}: via {op[2].getName()} is not in the routed database")
                ops.append(["via", op[1], via])
            elif kind == "tech_via":
                ops.append(["tech_via", op[1], tech.findVia(op[2].getName())])
            elif kind == "iterm":
                held_iterm = op[1]
                inst = block.findInst(held_iterm.getInst().getName())
                ops.append(["iterm", inst.findITerm(held_iterm.getMTerm().getName())])
            elif kind == "bterm":
                ops.append(["bterm", block.findBTerm(op[1].getName())])
            else:
                ops.append(op)
        wire = odb.dbWire.create(net)
        encode(wire, ops, "FIXED")
        net.setWireType("FIXED")
        if shapes(wire) != shapes(held_wire):
            raise RuntimeError(f"net {net.getName()}: the copied wiring differs from the held one")
        restored.append(net.getName())
    return restored


def main():
    routed_path, held_path, out_path = sys.argv[1:4]
    started = time.time()
    tech = Tech()
    design = Design(tech)
    design.readDb(routed_path)
    block = design.getBlock()
    restored = restore_held(block, tech.getDB().getTech(), held_path)
    print(f"restore: wiring of {len(restored)} held nets copied from {held_path}: {' '.join(restored)}")
    if not block.designIsRouted(True):
        raise RuntimeError("nets with two pins or more are without wiring (ODB-0232 names them)")
    design.writeDb(out_path)
    print(f"saved {out_path} in {time.time() - started:.0f} s")


main()
