"""Wire type of the kept nets in the A1 route: FIXED while the change is routed, ROUTED after it

The detailed router rips up any routed net that takes part in a marker, the kept clock trunks with
their non-default spacing among them (run A1-1 rewired 71 kept nets). A net whose wiring is FIXED it
reads as fixed metal: it routes round it and never rips it up. odb has no call that changes the
wire type of a routed wire, so each wire is decoded and encoded again with the new type, and its
shapes are compared before and after; any difference stops the stage.

    openroad -python -exit flow/a1_wires.py hold IN_DB OUT_DB TOUCHED_NETS
        every routed signal net not named in TOUCHED_NETS becomes FIXED; with TOUCHED_NETS "-",
        every routed signal net (between two rounds of the route)
    openroad -python -exit flow/a1_wires.py release IN_DB OUT_DB DEF NETLIST
        every FIXED signal net becomes ROUTED again, as in the A stepping; the DEF and the netlist
        (without physical cells) are written beside the database
"""

import sys
import time
from pathlib import Path

from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from wire_codec import decode, encode, shapes, wire_type  # noqa: E402


def retype(net, new_type):
    wire = net.getWire()
    ops = decode(wire)
    before = shapes(wire, ops)
    encode(wire, ops, new_type)
    net.setWireType(new_type)
    after = shapes(wire)
    if before != after:
        raise RuntimeError(f"net {net.getName()}: {len(before)} shapes became {len(after)}, or moved")
    if wire_type(wire) != new_type:
        raise RuntimeError(f"net {net.getName()}: wire type is {wire_type(wire)}, not {new_type}")


def main():
    mode, in_db, out_db = sys.argv[1:4]
    started = time.time()
    tech = Tech()
    design = Design(tech)
    design.readDb(in_db)
    block = design.getBlock()
    if mode == "hold":
        touched = set() if sys.argv[4] == "-" else set(open(sys.argv[4]).read().split())
        missing = [name for name in touched if block.findNet(name) is None]
        if missing:
            raise RuntimeError(f"{len(missing)} touched nets are not in {in_db}: {missing[:5]}")
        chosen = [net for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is not None and net.getName() not in touched
                  and wire_type(net.getWire()) != "FIXED"]
        new_type = "FIXED"
    elif mode == "release":
        chosen = [net for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is not None and wire_type(net.getWire()) == "FIXED"]
        new_type = "ROUTED"
    else:
        raise RuntimeError(f"unknown mode {mode}")
    for net in chosen:
        retype(net, new_type)
    if mode == "release":
        left = [net.getName() for net in block.getNets() if not net.isSpecial() and net.getWireType() == "FIXED"]
        if left:
            raise RuntimeError(f"{len(left)} nets are still marked FIXED: {left[:5]}")
    print(f"{mode}: {len(chosen)} nets made {new_type}, shapes unchanged, in {time.time() - started:.0f} s")
    design.writeDb(out_db)
    if mode == "release":
        design.evalTclString(f"write_def {sys.argv[4]}")
        design.evalTclString("write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 "
                             f"sky130_fd_sc_hd__decap_*}} {sys.argv[5]}")
    print(f"saved {out_db}")


main()
