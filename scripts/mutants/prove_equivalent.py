#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "mutants"
GATE_MODEL = ROOT / "tb" / "models" / "sky130_fd_sc_hd__sdlclkp_1.v"
UNITS = ["uwd_intake", "uwd_diff_product", "uwd_delay_line", "uwd_correlator", "uwd_threshold",
         "uwd_plan_gate", "uwd_estimator", "uwd_output_queue", "uwd_axil_regs",
         "uwd_sram_512x32", "uwd_sram_256x32"]


class Undecided(Exception):
    pass


def log(tag, text):
    sys.stdout.write(f"[{tag}] {text}\n")
    sys.stdout.flush()


def replace_once(text, find, replace, where):
    count = text.count(find)
    if count != 1:
        raise Undecided(f"edit in {where} matches {count} places, expected exactly one")
    return text.replace(find, replace)


def make_rtl(folder, mutant, side):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder)

    for edit in mutant.get("both", []):
        path = folder / edit["file"]
        path.write_text(replace_once(path.read_text(), edit["find"], edit["replace"], edit["file"]))
    if side == "gold":
        return

    # Copy a module when the mutation sits in one instance of a shared module
    for copy in mutant.get("copy", []):
        path = folder / copy["file"]
        text = path.read_text()
        found = re.search(rf"^module {copy['module']} \(.*?^endmodule\n", text, re.S | re.M)
        if not found:
            raise Undecided(f"module {copy['module']} not found in {copy['file']}")
        body = found.group(0).replace(f"module {copy['module']} (", f"module {copy['name']} (", 1)
        body = replace_once(body, copy["find"], copy["replace"], copy["name"])
        path.write_text(text + "\n" + body)

    for edit in mutant.get("edit", []):
        path = folder / edit["file"]
        path.write_text(replace_once(path.read_text(), edit["find"], edit["replace"], edit["file"]))


def yosys(work, name, script, tag):
    (work / f"{name}.ys").write_text(script)
    start = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.log"), "-s", str(work / f"{name}.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    log(tag, f"yosys {name} exit {result.returncode} after {time.time() - start:.0f} s")
    return result.returncode


def elaborate(tag, rtl, files, cut, work):
    sources = " ".join(str(rtl / Path(f).name) for f in files)
    blackboxes = " ".join(f"--blackboxed-module {unit}" for unit in cut)
    cut_cells = " ".join(f"t:{unit}" for unit in cut)
    return f"""
read_verilog -lib {HERE / 'formal_ports.v'}
read_slang --top uwd_formal_top --no-implicit-memories --single-unit --compat vcs --ignore-timing --ignore-assertions --unroll-limit 100000 {blackboxes} {sources} {HERE / 'formal_macros.sv'} {GATE_MODEL} {HERE / 'formal_top.sv'}
hierarchy -top uwd_formal_top
proc
flatten
opt_clean
expose -evert t:uwd_formal_port_* {cut_cells}
formalff -declockgate
opt_clean
async2sync
setundef -zero
opt_clean
rename uwd_formal_top {tag}
write_rtlil {work / (tag + '.il')}
design -reset
"""


def rtlil_ports(path, module):
    ports = []
    current = None
    for line in path.read_text().splitlines():
        found = re.match(r"module \\(\S+)", line)
        if found:
            current = found.group(1)
        found = re.match(r"\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)", line)
        if found and current == module:
            ports.append((found.group(3), found.group(2), int(found.group(1) or 1)))
    return ports


def proof_top(ports):
    def name(text):
        return "\\" + text + " "

    names = {port[0] for port in ports}
    pairs = sorted(p for p in ports if p[1] == "output" and p[0].endswith("_gold") and p[0][:-5] + "_gate" in names)
    inputs = [p for p in ports if p[1] == "input"]
    lines = ["module proof_top(" + ", ".join(name(p[0]) for p in inputs)
             + "".join(f", differ{k}" for k in range(len(pairs))) + ");"]
    lines += [f"  output differ{k};" for k in range(len(pairs))]
    for port, direction, width in ports:
        lines.append(f"  {'input' if direction == 'input' else 'wire'} [{width - 1}:0] {name(port)};")
    lines.append("  eq u_eq (" + ", ".join(f".{name(p)}({name(p)})" for p, d, w in ports) + ");")

    # Compare each output pair
    for k, (port, direction, width) in enumerate(pairs):
        base = port[:-5]
        lines.append(f"  assign differ{k} = |({name(port)} ^ {name(base + '_gate')});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", [p[0][:-5] for p in pairs]


def abc(work, name, commands, tag):
    start = time.time()
    result = subprocess.run(["yosys-abc", "-c", f"read_aiger {work / 'proof.aig'}; strash; {commands}"],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    (work / f"{name}.log").write_text(text)
    log(tag, f"abc {name} after {time.time() - start:.0f} s")
    return text


def prove(mutant, files, work, args):
    tag = mutant["id"]
    work.mkdir(parents=True, exist_ok=True)
    keep = mutant["keep"]
    unknown = [unit for unit in keep if unit not in UNITS]
    if unknown:
        raise Undecided(f"unknown units {unknown}")
    cut = [unit for unit in UNITS if unit not in keep]

    # Build the original and the mutant
    log(tag, f"mutant: {mutant['change']}")
    make_rtl(work / "rtl_gold", mutant, "gold")
    make_rtl(work / "rtl_gate", mutant, "gate")
    script = elaborate("gold", work / "rtl_gold", files, cut, work) + elaborate("gate", work / "rtl_gate", files, cut, work)
    if yosys(work, "elaborate", script, tag):
        raise Undecided("elaboration failed")

    # Leave out of the name matching every wire that the mutated signal reaches
    script = f"""read_rtlil {work / 'gate.il'}
insbuf
select -write {work / 'reach.txt'} w:{mutant['origin']} %co* w:* %i
"""
    if yosys(work, "reach", script, tag):
        raise Undecided("reach failed")
    reached = [line.split("/", 1)[1] for line in (work / "reach.txt").read_text().split() if "/" in line]
    if mutant["origin"] not in reached:
        raise Undecided(f"origin {mutant['origin']} not found")
    (work / "unmatched.txt").write_text("".join(n + "\n" for n in reached if not n.startswith("$")))
    log(tag, f"{len(reached)} wires reached from {mutant['origin']}")

    # Merge the copies outside that reach, proving every merged pair
    script = f"""read_rtlil {work / 'gold.il'}
read_rtlil {work / 'gate.il'}
equiv_make -blacklist {work / 'unmatched.txt'} gold gate eq
hierarchy -top eq
equiv_simple -short -seq 1
equiv_simple -seq 1
equiv_induct -seq 1
tee -o {work / 'equiv_status.txt'} equiv_status
equiv_status -assert
equiv_remove
opt_clean
write_rtlil {work / 'eq.il'}
"""
    if yosys(work, "merge", script, tag):
        raise Undecided("the copies outside the reach of the mutation were not proved equal")

    # Compare the outputs that the mutation reaches
    text, compared = proof_top(rtlil_ports(work / "eq.il", "eq"))
    (work / "proof_top.v").write_text(text)
    log(tag, f"compared: {', '.join(compared) if compared else 'none'}")
    if not compared:
        return "equivalent", "no output is reached"
    script = f"""read_rtlil {work / 'eq.il'}
read_verilog {work / 'proof_top.v'}
hierarchy -top proof_top
flatten
formalff -clk2ff
dffunmap
setundef -zero -init
techmap
opt -fast
aigmap
setundef -zero
opt_clean
write_aiger -zinit {work / 'proof.aig'}
"""
    if yosys(work, "aiger", script, tag):
        raise Undecided("AIGER export failed")

    # Search for a difference first, then prove
    text = abc(work, "bmc", f"bmc3 -F {args.depth} -T {args.bmc_seconds}", tag)
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if found:
        return "different", f"{compared[int(found.group(1))]} differs in cycle {found.group(2)}"
    text = abc(work, "pdr", f"scleanup; lcorr; scorr -F 2; print_stats; pdr -T {args.seconds}", tag)
    found = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if found:
        return "different", f"{compared[int(found.group(1))]} differs in cycle {found.group(2)}"
    if "Property proved" in text:
        return "equivalent", "PDR found an inductive invariant"
    if re.search(r"lat =\s+0 ", text):
        text = abc(work, "cec", "scleanup; lcorr; scorr -F 2; dprove", tag)
        if "UNSATISFIABLE" in text or "Networks are equivalent" in text:
            return "equivalent", "register correspondence left a combinational check, which holds"
    raise Undecided("the prover reached its limit")


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent, or confirm a difference")
    parser.add_argument("--list", default=str(HERE / "mutants.toml"))
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--depth", type=int, default=30)
    parser.add_argument("--bmc-seconds", type=int, default=90)
    parser.add_argument("--seconds", type=int, default=1200)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    mutants = tomllib.loads(Path(args.list).read_text())["mutant"]
    if args.only:
        mutants = [m for m in mutants if m["id"] in args.only]
    if not mutants:
        print("no mutant selected")
        return 1
    work = Path(args.work)

    def run(mutant):
        try:
            verdict, detail = prove(mutant, design["files"], work / mutant["id"], args)
        except Undecided as reason:
            verdict, detail = "undecided", str(reason)
        return mutant, verdict, detail

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, mutants))

    # Report against the recorded expectation
    passed = failed = 0
    print()
    for mutant, verdict, detail in results:
        ok = verdict == mutant["expect"]
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  mutant {mutant['id']:12} {verdict:10} (expected {mutant['expect']}): {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
