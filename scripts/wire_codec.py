"""Routed wires of odb nets: decoding, encoding again, and shapes with patches

Shared by the A1 route's wire-type step (flow/a1_wires.py) and the metal-only comparison
(scripts/compare_metal.py).
"""

import odb
D = odb.dbWireDecoder
PATH_OPS = (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE)
RAW_OPCODE_MASK = 0x1F
RAW_RECT = 14


def raw_rects(wire):
    """The offsets of each RECT in the wire's raw data, in order (the decoder's getRect takes
    output arguments that the Python binding cannot pass)."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            rects.append(tuple(wire.getData(index + k) for k in range(4)))
    return rects


def decode(wire):
    """The wire as a list of operations, with junctions by their old ids."""
    rects = iter(raw_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return ops
        if op in PATH_OPS:
            layer = decoder.getLayer()
            junction = decoder.getJunctionValue() if op != D.PATH else None
            ops.append(["path", op, layer, junction, decoder.getWireType(), None])
        elif op == D.RULE:
            if not ops or ops[-1][0] != "path":
                raise RuntimeError("a rule that follows no path")
            ops[-1][5] = decoder.getRule()
        elif op == D.POINT:
            x, y = decoder.getPoint()
            ops.append(["point", decoder.getJunctionId(), x, y, None, decoder.getProperty()])
        elif op == D.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ops.append(["point", decoder.getJunctionId(), x, y, ext, decoder.getProperty()])
        elif op == D.VIA:
            ops.append(["via", decoder.getJunctionId(), decoder.getVia()])
        elif op == D.TECH_VIA:
            ops.append(["tech_via", decoder.getJunctionId(), decoder.getTechVia()])
        elif op == D.RECT:
            ops.append(["rect", next(rects)])
        elif op == D.ITERM:
            ops.append(["iterm", decoder.getITerm()])
        elif op == D.BTERM:
            ops.append(["bterm", decoder.getBTerm()])
        else:
            raise RuntimeError(f"unknown wire opcode {op}")


def encode(wire, ops, wire_type):
    """Encode the operations into the wire again, every path with wire_type."""
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    new_id = {}
    for op in ops:
        kind = op[0]
        if kind == "path":
            _, code, layer, junction, _, rule = op
            rule_args = [rule] if rule is not None else []
            if code == D.PATH:
                encoder.newPath(layer, wire_type, *rule_args)
            elif code == D.JUNCTION:
                encoder.newPath(new_id[junction], wire_type, *rule_args)
            elif code == D.SHORT:
                encoder.newPathShort(new_id[junction], layer, wire_type, *rule_args)
            else:
                encoder.newPathVirtualWire(new_id[junction], layer, wire_type, *rule_args)
        elif kind == "point":
            _, old, x, y, ext, prop = op
            if ext is None and prop:
                raise RuntimeError("a point with a property, which the binding cannot encode unambiguously")
            new_id[old] = encoder.addPoint(x, y) if ext is None else encoder.addPoint(x, y, ext, prop)
        elif kind == "via":
            new_id[op[1]] = encoder.addVia(op[2])
        elif kind == "tech_via":
            new_id[op[1]] = encoder.addTechVia(op[2])
        elif kind == "rect":
            encoder.addRect(*op[1])
        elif kind == "iterm":
            encoder.addITerm(op[1])
        else:
            encoder.addBTerm(op[1])
    encoder.end()


def shapes(wire, ops=None):
    """The wire's shapes as a sorted list of (layer, or the two layers of a via, and box), patches
    included; ops, where given, is the wire's decode() already read."""
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    found = []
    while iterator.getNextPath(path):
        while iterator.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()} via"
            else:
                name = shape.getTechLayer().getName()
            found.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found + patches(ops if ops is not None else decode(wire)))


def patches(ops):
    """The RECT patches of a decoded wire, which the path iterator leaves out, as (layer, box): each
    is an offset box from the last point, on the layer that the path is on there."""
    found = []
    layer = None
    x = y = None
    for op in ops:
        kind = op[0]
        if kind == "path":
            layer = op[2]
        elif kind == "point":
            x, y = op[2], op[3]
        elif kind in ("via", "tech_via"):
            via = op[2]
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif kind == "rect":
            dx1, dy1, dx2, dy2 = op[1]
            found.append((layer.getName(), x + dx1, y + dy1, x + dx2, y + dy2))
    return found


def wire_type(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            return None
        if op in PATH_OPS:
            return decoder.getWireType()


