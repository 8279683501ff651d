#!/usr/bin/env python3
"""Scan shift check"""

import argparse
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb" / "gate"))
import gate_sim  # noqa: E402

CHAIN_COUNT = 8
TAIL_CYCLES = 64
SNAPSHOTS = 16
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
ENTRY = re.compile(r"^\s+(\S+) (\S+) (flop|lockup)$")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        entry = ENTRY.match(line)
        if header:
            index, port_in, port_out, length = (int(field) for field in header.groups())
            chains.append({"index": index, "port_in": port_in, "port_out": port_out,
                           "length": length, "cells": []})
        elif entry and chains:
            chains[-1]["cells"].append({"name": entry.group(1), "domain": entry.group(2), "kind": entry.group(3)})
        else:
            raise gate_sim.RunError(f"{path}:{number}: unreadable line: {line}")
    return chains


def write_chains(chains, path):
    with open(path, "w") as listing:
        for chain in chains:
            listing.write(f"chain {chain['index']} scan_in[{chain['port_in']}] scan_out[{chain['port_out']}] {chain['length']}\n")
            for cell in chain["cells"]:
                listing.write(f"  {cell['name']} {cell['domain']} {cell['kind']}\n")


def expected_cells(chain, bits, edges):
    # After a given edge flop i from scan_in holds the bit shifted in i+1 cycles earlier
    # A lockup latch is open in the low phase, so it shows the flop ahead of it.
    expected = []
    position = 0
    for cell in chain["cells"]:
        if cell["kind"] == "flop":
            expected.append(bits[edges - 1 - position])
            position += 1
        else:
            expected.append(expected[-1] if expected else None)
    return expected


def plant_fault(chains, kind, index, bits, cycles):
    # Break the list, not the netlist, as a wrong or stale chain list would
    chain = next((chain for chain in chains if chain["index"] == index), None)
    if chain is None:
        raise gate_sim.RunError(f"no chain {index} to plant a fault in")
    expected = expected_cells(chain, bits[index], cycles)
    middle = len(chain["cells"]) // 2
    if kind == "swap":
        for i in range(middle, len(chain["cells"]) - 1):
            first, second = chain["cells"][i], chain["cells"][i + 1]
            if first["kind"] == second["kind"] == "flop" and expected[i] != expected[i + 1]:
                chain["cells"][i], chain["cells"][i + 1] = second, first
                return f"swapped {first['name']} and {second['name']} in chain {index}"
        raise gate_sim.RunError("no pair of neighbouring flops to swap")
    removed = chain["cells"].pop(middle)
    chain["length"] -= 1
    return f"dropped {removed['name']} from chain {index}, listed length {chain['length']}"


def verilog_name(name):
    # OpenROAD escapes brackets in its names, write_verilog does not
    return "\\" + name.replace("\\", "") + " "


def write_snapshot_task(chains, path):
    with open(path, "w") as task:
        task.write("task automatic chain_snapshot(input int edges);\n")
        for chain in chains:
            task.write(f"    $write(\"snapshot {chain['index']} %0d \", edges);\n")
            for cell in chain["cells"]:
                task.write(f"    $write(\"%b\", dut.{verilog_name(cell['name'])}.Q);\n")
            task.write("    $write(\"\\n\");\n")
        task.write("endtask\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/kutno_uwd/6_final.odb",
                        help="OpenROAD database or Verilog netlist")
    parser.add_argument("--chains", default="build/kutno_uwd/scan_chains.txt", help="chain list of the scan stitch")
    parser.add_argument("--work", default="build/gate/scan_shift", help="folder for the netlist, bench files and logs")
    parser.add_argument("--plant", choices=["swap", "drop"],
                        help="check a chain list with two flops swapped or one flop dropped, which must fail")
    parser.add_argument("--plant-chain", type=int, default=7)
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read and check the chain list
    gate_sim.require_file(arguments.chains, "chain list")
    chains = read_chains(arguments.chains)
    print(f"chain list: {arguments.chains}, {len(chains)} chains", flush=True)
    if not chains:
        raise gate_sim.RunError("the chain list is empty")
    problems = []
    if sorted(chain["index"] for chain in chains) != list(range(CHAIN_COUNT)):
        problems.append(f"the list does not hold chains 0 to {CHAIN_COUNT - 1}")
    if sorted(chain["port_in"] for chain in chains) != list(range(CHAIN_COUNT)) or \
            sorted(chain["port_out"] for chain in chains) != list(range(CHAIN_COUNT)):
        problems.append("the list does not use every scan port once")

    # Draw a random pattern for each chain
    cycles = max(chain["length"] for chain in chains) + TAIL_CYCLES
    bits = {}
    for chain in chains:
        generator = random.Random(1000 + chain["index"])
        bits[chain["index"]] = [generator.getrandbits(1) for _ in range(cycles)]

    if arguments.plant:
        print("planted fault: " + plant_fault(chains, arguments.plant, arguments.plant_chain, bits, cycles), flush=True)
        write_chains(chains, work / "scan_chains_planted.txt")

    for chain in chains:
        flops = sum(cell["kind"] == "flop" for cell in chain["cells"])
        if flops != chain["length"]:
            problems.append(f"chain {chain['index']} lists {flops} flops under a length of {chain['length']}")
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        raise gate_sim.RunError("the chain list is inconsistent")

    # Write the stimulus and the snapshot task
    with open(work / "stimulus.mem", "w") as stimulus:
        for n in range(cycles):
            word = ["0"] * CHAIN_COUNT
            for chain in chains:
                word[CHAIN_COUNT - 1 - chain["port_in"]] = str(bits[chain["index"]][n])
            stimulus.write("".join(word) + "\n")
    write_snapshot_task(chains, work / "chain_snapshot.svh")

    # Build and run the bench
    netlist = gate_sim.netlist_from(arguments.design, work)
    image = gate_sim.compile_bench(gate_sim.BENCH_DIR / "scan_shift_tb.sv", "scan_shift_tb", netlist, work,
                                   include_dirs=[work])
    plusargs = [f"+cycles={cycles}", f"+snapshots={SNAPSHOTS}", f"+stimulus={(work / 'stimulus.mem').resolve()}"]
    lines = gate_sim.simulate(image, plusargs, work, echo=lambda line: line.startswith(("shift", "BENCH")))
    observed = {}
    snapshots = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "observed":
            observed[int(fields[1])] = fields[2]
        if len(fields) == 4 and fields[0] == "snapshot":
            snapshots[int(fields[1]), int(fields[2])] = fields[3]
    if "shift done" not in lines:
        raise gate_sim.RunError("the bench did not finish")

    # Compare scan_out and every listed cell
    print(f"{'chain':>5} {'length':>6} {'lockups':>7} {'pattern head':>12} {'first out':>9} "
          f"{'scan_out':>9} {'cells in place':>14}  result")
    passed = 0
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        length = chain["length"]
        stream = bits[chain["index"]]
        out = observed.get(chain["port_out"], "")
        known = [n for n, bit in enumerate(out) if bit in "01"]
        first_out = known[0] + 1 if known else 0
        window = range(length - 1, cycles)
        out_matches = sum(n < len(out) and out[n] == str(stream[n + 1 - length]) for n in window)

        # A cell is in place when it holds the expected bit in every snapshot
        misplaced = set()
        for edges in range(cycles - SNAPSHOTS + 1, cycles + 1):
            cells = snapshots.get((chain["index"], edges), "")
            for i, bit in enumerate(expected_cells(chain, stream, edges)):
                if i >= len(cells) or cells[i] != str(bit):
                    misplaced.add(i)
        in_place = len(chain["cells"]) - len(misplaced)

        lockups = sum(cell["kind"] == "lockup" for cell in chain["cells"])
        head = "0x%08x" % int("".join(str(bit) for bit in stream[:32]), 2)
        ok = first_out == length and out_matches == len(window) and not misplaced
        passed += ok
        print(f"{chain['index']:>5} {length:>6} {lockups:>7} {head:>12} {first_out:>9} "
              f"{out_matches:>4}/{len(window):<4} {in_place:>6}/{len(chain['cells']):<7}  {'pass' if ok else 'FAIL'}")
        for i in sorted(misplaced)[:4]:
            print(f"      wrong bits at position {i}, {chain['cells'][i]['name']}")

    print(f"pattern: {cycles} random bits a chain, the first in at the left of the head; first out counts the "
          f"shift cycles until scan_out leaves X; cells are read after each of the last {SNAPSHOTS} shifts")
    print(f"run time {time.monotonic() - started:.0f} s")
    print(f"scan shift: {passed} of {len(chains)} chains pass")
    return 0 if passed == len(chains) == CHAIN_COUNT else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.RunError as error:
        print(f"FAIL {error}")
        print("scan shift: cannot run")
        sys.exit(2)
