"""Gate-level simulation runs"""

import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH_DIR = ROOT / "tb" / "gate"
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
CELL_MODELS = PDK / "sky130_fd_sc_hd" / "verilog"
SRAM_MODELS = PDK / "sky130_sram_macros" / "verilog"
SRAM_MASTERS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


class RunError(Exception):
    pass


def require_file(path, what):
    if not Path(path).is_file():
        raise RunError(f"{what} not found: {path}")


def require_tool(name):
    if shutil.which(name) is None:
        raise RunError(f"{name} not found on PATH")


def run_logged(command, log, environment=None, echo=None):
    # Print the lines that echo accepts and keep every line in the log
    started = time.monotonic()
    lines = []
    with open(log, "w") as log_file, subprocess.Popen(
            command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
            env=environment) as process:
        for line in process.stdout:
            log_file.write(line)
            lines.append(line.rstrip("\n"))
            if echo is not None and echo(line):
                print("  " + line.rstrip("\n"), flush=True)
    if process.returncode != 0:
        tail = "\n".join("  " + line for line in lines[-15:])
        raise RunError(f"{command[0]} exited with {process.returncode}, see {log}\n{tail}")
    return lines, time.monotonic() - started


def netlist_from(design, work):
    # Take a Verilog netlist as it is, or write one from an OpenROAD database
    design = Path(design)
    require_file(design, "design")
    if design.suffix in (".v", ".vg"):
        print(f"netlist: {design}", flush=True)
        return design
    require_tool("openroad")
    netlist = work / "netlist.v"
    environment = dict(os.environ, GATE_DATABASE=str(design.resolve()), GATE_NETLIST=str(netlist.resolve()))
    print(f"writing the netlist of {design}", flush=True)
    command = ["openroad", "-no_init", "-exit", "-threads", "1", str(BENCH_DIR / "write_netlist.tcl")]
    _, seconds = run_logged(command, work / "write_netlist.log", environment,
                            echo=lambda line: line.startswith("netlist"))
    require_file(netlist, "written netlist")
    print(f"netlist written in {seconds:.0f} s", flush=True)
    return netlist


def sram_models(work):
    # Adapt the kit's OpenRAM models for Icarus
    # Icarus 13 rejects the memory's use in a $display ahead of its declaration, so the declaration
    # moves to the top. VERBOSE drops to 0 to keep the log free of one line per access.
    declaration = re.compile(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", re.MULTILINE)
    models = []
    for master in SRAM_MASTERS:
        source = SRAM_MODELS / f"{master}.v"
        require_file(source, "SRAM model")
        text = source.read_text()
        found = declaration.search(text)
        last_parameter = re.search(r"^\s*parameter T_HOLD[^\n]*\n", text, re.MULTILINE)
        if found is None or last_parameter is None or "parameter VERBOSE = 1 ;" not in text:
            raise RunError(f"the kit's SRAM model has changed: {source}")
        text = text[:last_parameter.end()] + found.group(0) + text[last_parameter.end():found.start()] + text[found.end():]
        text = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
        model = work / f"{master}.v"
        model.write_text(text)
        models.append(model)
    return models


def compile_bench(bench, top, netlist, work, include_dirs=()):
    # Build the bench with the kit's functional cell models
    # Unit delay on the sequential cells only keeps every flop's output change behind the clock
    # edge however many buffers the clock tree has, since combinational cells have no delay.
    require_tool("iverilog")
    require_tool("vvp")
    cell_files = [CELL_MODELS / "primitives.v", CELL_MODELS / "sky130_fd_sc_hd.v"]
    for path in cell_files:
        require_file(path, "cell model")
    output = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", top, "-o", str(output)]
    for directory in include_dirs:
        command += ["-I", str(directory)]
    command += [str(bench), str(netlist)] + [str(path) for path in cell_files] + [str(path) for path in sram_models(work)]
    print(f"compiling {Path(bench).name} with iverilog", flush=True)
    _, seconds = run_logged(command, work / "compile.log", echo=lambda line: "error" in line)
    print(f"compiled in {seconds:.0f} s", flush=True)
    return output


def simulate(image, plusargs, work, echo):
    print("simulating with vvp", flush=True)
    lines, seconds = run_logged(["vvp", "-n", str(image)] + plusargs, work / "simulate.log", echo=echo)
    print(f"simulated in {seconds:.0f} s", flush=True)
    return lines
