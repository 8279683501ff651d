"""A bad input for the A1 route's end check (flow/a1_check.tcl): a copy of a routed database with one
short drawn into it

The first met1 segment of the net VICTIM is copied, as a path of its own, into the wire of the net
AGGRESSOR, so that the two nets overlap on met1 there, as two nets did in run A1-9. The check must fail
on the copy.

    openroad -python -exit scripts/short_injection.py IN_DB OUT_DB AGGRESSOR VICTIM
"""

import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
from wire_codec import decode, encode, wire_type  # noqa: E402


def main():
    in_db, out_db, aggressor_name, victim_name = sys.argv[1:5]
    tech = Tech()
    design = Design(tech)
    design.readDb(in_db)
    block = design.getBlock()
    aggressor = block.findNet(aggressor_name)
    victim = block.findNet(victim_name)
    if aggressor is None or victim is None or aggressor.getWire() is None or victim.getWire() is None:
        raise RuntimeError(f"{aggressor_name} and {victim_name} must both be routed nets of {in_db}")
    # The victim's first met1 segment as two points of its decoded wire
    ops = decode(victim.getWire())
    layer = None
    points = []
    segment = None
    for op in ops:
        if op[0] == "path":
            layer = op[2]
            points = []
        elif op[0] == "point":
            points.append((op[2], op[3]))
            if layer is not None and layer.getName() == "met1" and len(points) >= 2 and points[-1] != points[-2]:
                segment = (layer, points[-2], points[-1])
                break
        elif op[0] in ("via", "tech_via"):
            via = op[2]
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
            points = points[-1:]
    if segment is None:
        raise RuntimeError(f"{victim_name} has no met1 segment")
    met1, start, end = segment
    aggressor_ops = decode(aggressor.getWire())
    kind = wire_type(aggressor.getWire())
    aggressor_ops.append(["path", odb.dbWireDecoder.PATH, met1, None, kind, None])
    aggressor_ops.append(["point", None, start[0], start[1], None, 0])
    aggressor_ops.append(["point", None, end[0], end[1], None, 0])
    encode(aggressor.getWire(), aggressor_ops, kind)
    print(f"short drawn: {aggressor_name} on met1 from {start} to {end}, over {victim_name}")
    design.writeDb(out_db)
    print(f"saved {out_db}")


main()
