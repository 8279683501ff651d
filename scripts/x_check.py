#!/usr/bin/env python3
"""Four-state reset check"""

import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tb" / "gate"))
import gate_sim  # noqa: E402

# Control outputs start, accept or refuse a transfer or raise an event at the neighbour on their own,
# so an unknown value there corrupts the neighbour's state, while data outputs are read only under a valid.
CONTROL = re.compile(r"(valid|ready)$|^irq$")

OUTPUT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
INSTANCE = re.compile(r"^ (sky130_\w+) (\\\S+ |\S+) \((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
REPORT = re.compile(r"^output (\S+) samples (\d+) unknown (\d+) first_unknown_ns (\S+) not_low (\d+) not_high (\d+)$")


def top_outputs(netlist_text):
    start = netlist_text.index("module kutno_uwd")
    module = netlist_text[start:netlist_text.index("endmodule", start)]
    return [name for _, _, name in OUTPUT.findall(module)]


def plant_lost_reset(netlist_text, port):
    # Find the flop behind the port's output buffers
    instances = []
    driver_of = {}
    for found in INSTANCE.finditer(netlist_text):
        pins = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        instances.append((found, pins))
        for pin in ("X", "Y", "Q", "Q_N", "GCLK"):
            if pin in pins:
                driver_of[pins[pin]] = len(instances) - 1
    net = port
    for _ in range(16):
        if net not in driver_of:
            raise gate_sim.RunError(f"no cell drives {net}")
        found, pins = instances[driver_of[net]]
        if "CLK" in pins and "Q" in pins:
            break
        if not BUFFER.search(found.group(1)):
            raise gate_sim.RunError(f"{port} comes from {found.group(1)}, not from a flop through buffers")
        net = pins["A"]
    else:
        raise gate_sim.RunError(f"no flop found behind {port}")

    # Tie its reset off and let it hold its power-up value
    text = found.group(0)
    text = re.sub(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", text)
    text = re.sub(r"\.D\([^()]*\)", ".D(" + pins["Q"] + " )", text)
    name = found.group(2).strip()
    return netlist_text[:found.start()] + text + netlist_text[found.end():], f"{found.group(1)} {name}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="build/kutno_uwd/6_final.odb",
                        help="OpenROAD database or Verilog netlist")
    parser.add_argument("--work", default="build/gate/x_check", help="folder for the netlist, bench and logs")
    parser.add_argument("--plant", metavar="PORT",
                        help="take the reset off the flop that drives PORT and make it hold, which must fail")
    arguments = parser.parse_args()
    started = time.monotonic()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # Get the netlist and sort its outputs
    netlist = gate_sim.netlist_from(arguments.design, work)
    netlist_text = netlist.read_text()
    outputs = top_outputs(netlist_text)
    control = [name for name in outputs if CONTROL.search(name)]
    print(f"control outputs: {' '.join(control)}")
    print(f"other outputs: {' '.join(name for name in outputs if name not in control)}")
    if not control:
        raise gate_sim.RunError("no control output found in the netlist's ports")

    if arguments.plant:
        netlist_text, flop = plant_lost_reset(netlist_text, arguments.plant)
        netlist = work / "netlist_planted.v"
        netlist.write_text(netlist_text)
        print(f"planted fault: {flop} drives {arguments.plant} and has lost its reset", flush=True)

    # Build and run the bench
    image = gate_sim.compile_bench(gate_sim.BENCH_DIR / "x_check_tb.sv", "x_check_tb", netlist, work)
    lines = gate_sim.simulate(image, [], work, echo=lambda line: line.startswith(("phase", "both", "x check", "BENCH")))
    if not any(line.startswith("x check done") for line in lines) or any("BENCH FAIL" in line for line in lines):
        raise gate_sim.RunError("the bench did not finish its reset sequence")
    reports = {}
    for line in lines:
        found = REPORT.match(line)
        if found:
            reports[found.group(1)] = [found.group(2), found.group(3), found.group(4), found.group(5), found.group(6)]

    # Judge the control outputs and list the rest
    print(f"{'output':<16} {'kind':<8} {'samples':>7} {'unknown':>7} {'first unknown (ns)':>18} "
          f"{'not low':>7} {'not high':>8}  result")
    passed = 0
    for name in outputs:
        kind = "control" if name in control else "data"
        if name not in reports:
            print(f"{name:<16} {kind:<8} not watched by the bench  {'FAIL' if kind == 'control' else ''}")
            continue
        samples, unknown, first_unknown, not_low, not_high = reports[name]
        first_unknown = "" if float(first_unknown) < 0 else first_unknown
        ok = int(samples) > 0 and int(unknown) == 0 and int(not_low) == 0 and int(not_high) == 0
        if kind == "control":
            passed += ok
            result = "pass" if ok else "FAIL"
        else:
            result = "known" if int(unknown) == 0 else "unknown"
        print(f"{name:<16} {kind:<8} {samples:>7} {unknown:>7} {first_unknown:>18} {not_low:>7} {not_high:>8}  {result}")

    print("samples are taken in the middle of each clk cycle from the point where both resets have acted; "
          "not low and not high count samples against the reset rules")
    print(f"run time {time.monotonic() - started:.0f} s")
    print(f"x check: {passed} of {len(control)} control outputs pass")
    return 0 if passed == len(control) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.RunError as error:
        print(f"FAIL {error}")
        print("x check: cannot run")
        sys.exit(2)
