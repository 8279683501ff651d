"""QUEUE_PEAK on spare cells, A1 stepping"""

import os
import random
import re
import sys
from pathlib import Path

import odb

BUILD = Path(os.environ.get("BUILD_DIR", "build"))
BASE_DB = Path(os.environ.get("BASE_DB", BUILD / "kutno_uwd" / "6_final.odb"))
OUT_DIR = Path(os.environ.get("A1_DIR", BUILD / "kutno_uwd-a1"))
LIBERTY = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
WIDTH = 8
PATTERNS = 64
MASK = (1 << PATTERNS) - 1


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# Read the base
db = odb.dbDatabase.create()
odb.read_db(db, str(BASE_DB))
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
print(f"read {BASE_DB}: {len(block.getInsts())} cells")


def location(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def find_flop(pattern):
    found = [i for i in block.getInsts() if re.fullmatch(pattern, i.getName().replace("\\", ""))]
    if len(found) != 1:
        fail(f"{len(found)} cells match {pattern}")
    return found[0]


def pin_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        fail(f"{inst.getName()}/{pin} has no net")
    return iterm.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


# Read the cell functions
functions = {}
text = LIBERTY.read_text()
for chunk in re.split(r'\n\s*cell \(', text)[1:]:
    name = re.match(r'\s*"?([\w]+)"?\)', chunk).group(1)
    if re.search(r'\n\s*(ff|latch|statetable) \(', chunk) or name.endswith(("conb_1", "diode_2")):
        continue
    for pin, body in re.findall(r'\n\s*pin \("?(\w+)"?\) \{(.*?)\n\s*\}', chunk, re.S):
        match = re.search(r'direction : "output"', body) and re.search(r'\n\s*function : "([^"]+)"', body)
        if match:
            functions.setdefault(name, {})[pin] = match.group(1)


def evaluate(expression, values):
    code = expression.replace("!", "~")
    code = re.sub(r"\b([A-Z][A-Z0-9_]*)\b", lambda m: f"values['{m.group(1)}']", code)
    return eval(code) & MASK


# Find the nets of the queue level
# The level is push_count - pop_count, formed by gates whose names synthesis chose. The forward
# cone of the two counters is simulated on random counts, and each level bit is taken from the net
# that carries it, in either polarity, nearest the counters.
random.seed(1)
push = [random.getrandbits(8) for _ in range(PATTERNS)]
pop = [random.getrandbits(8) for _ in range(PATTERNS)]


def bits(words, index):
    return sum(((w >> index) & 1) << k for k, w in enumerate(words))


push_nets = [pin_net(find_flop(rf"u_output_queue\.push_count\[{index}\]\S*"), "Q") for index in range(WIDTH)]
pop_nets = [pin_net(find_flop(rf"u_output_queue\.pop_count\[{index}\]\S*"), "Q") for index in range(WIDTH)]
values = {}
for index in range(WIDTH):
    values[push_nets[index].getId()] = bits(push, index)
    values[pop_nets[index].getId()] = bits(pop, index)
level = [bits([(p - n) & 0xFF for p, n in zip(push, pop)], index) for index in range(WIDTH)]

nets_by_id = {net.getId(): net for net in block.getNets()}
depth = {i: 0 for i in values}
for inst in block.getInsts():
    if inst.getMaster().getName() == "sky130_fd_sc_hd__conb_1":
        for pin, value in (("HI", MASK), ("LO", 0)):
            net = inst.findITerm(pin).getNet()
            if net is not None:
                values[net.getId()] = value
                depth[net.getId()] = 0
pending = [nets_by_id[i] for i in values]
while pending:
    net = pending.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not iterm.isInputSignal() or master not in functions:
            continue
        inputs = {}
        for term in inst.getITerms():
            if term.isInputSignal():
                source = term.getNet()
                if source is None or source.getId() not in values:
                    break
                inputs[term.getMTerm().getName()] = values[source.getId()]
        else:
            for pin, expression in functions[master].items():
                out = inst.findITerm(pin).getNet()
                if out is not None and out.getId() not in values:
                    values[out.getId()] = evaluate(expression, inputs)
                    depth[out.getId()] = depth[net.getId()] + 1
                    pending.append(out)

# A bit found only inverted is tapped by an inverter in place of a buffer. Bit 1 may be carried by
# no net, since synthesis can fold it into the gates that read it (the A stepping of run R11); it
# is then built on spares from the counters and bit 0 (see below). Any other bit that no net
# carries stops the stage.
level_nets = []
tap_kinds = []
for index in range(WIDTH):
    for kind, wanted in (("buf", level[index]), ("inv", MASK ^ level[index])):
        matches = [(depth[i], nets_by_id[i].getName(), i) for i, v in values.items() if v == wanted]
        if matches:
            break
    else:
        if index == 1:
            level_nets.append(None)
            tap_kinds.append("inv")
            print("queue level bit 1: no net carries it; built on spares")
            continue
        fail(f"no net carries queue level bit {index}")
    level_nets.append(nets_by_id[min(matches)[2]])
    tap_kinds.append(kind)
    print(f"queue level bit {index}: net {level_nets[-1].getName()}{' inverted' if kind == 'inv' else ''},"
          f" {len(matches)} nets carry it")

# Level bit 1 from the counters
# level[1] = push[1] ^ pop[1] ^ borrow, where the borrow out of bit 0 is !push[0] & pop[0], which is
# pop[0] & level[0]. Three spares give it inverted: an o21ai with both A inputs on pop[0] as a NAND
# (!borrow), an xnor2 of push[1] and pop[1], and an xnor2 of the two, which is !level[1]; the level
# tap is then an inverter. The gates are checked on the random counts before they are used.
level_bit_gates = []
if level_nets[1] is None:
    if tap_kinds[0] != "buf":
        fail("queue level bit 1 is built from bit 0, which no net carries in true polarity")
    borrow_n = MASK ^ (values[pop_nets[0].getId()] & values[level_nets[0].getId()])
    same_1 = MASK ^ (values[push_nets[1].getId()] ^ values[pop_nets[1].getId()])
    if MASK ^ (same_1 ^ borrow_n) != MASK ^ level[1]:
        fail("the spare gates for queue level bit 1 do not give it on the random counts")
    level_bit_gates = [
        ("level_borrow_n", "o21ai", {"A1": pop_nets[0], "A2": pop_nets[0], "B1": level_nets[0]}, "a1_level_borrow_n"),
        ("level_same_1", "xnor2", {"A": push_nets[1], "B": pop_nets[1]}, "a1_level_same_1"),
        ("level_1_n", "xnor2", {"A": "a1_level_same_1", "B": "a1_level_borrow_n"}, "a1_level_1_n"),
    ]
    level_nets[1] = "a1_level_1_n"
    print("queue level bit 1: built as !level[1] on net a1_level_1_n from the counters' bits 0 and 1"
          " and bit 0's net, checked on the random counts")

# Find the other frozen nets
# The clear_seen flop samples the toggle directly or through the hold buffers that repair put on the
# crossing (dlygate or buf cells, one after another).
clear_toggle = pin_net(find_flop(r"u_axil_regs\.cmd_clear_tgl\S*"), "Q")
clear_seen = None
front = [clear_toggle]
while front and clear_seen is None:
    net = front.pop()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal():
            continue
        if re.search(r"clear_seen", inst.getName()) and iterm.getMTerm().getName() == "D":
            clear_seen = pin_net(inst, "Q")
        elif re.fullmatch(r"sky130_fd_sc_hd__(dlygate4sd\d|buf)_\d+", inst.getMaster().getName()):
            front.append(pin_net(inst, "X"))
if clear_seen is None:
    fail("no clear_seen flop samples cmd_clear_tgl")
print(f"counter clear: {clear_toggle.getName()} against {clear_seen.getName()}")
core_reset = pin_net(find_flop(r"u_output_queue\.push_count\[0\]\S*"), "RESET_B")
read_go = pin_net(find_flop(r"u_axil_regs\.outq_addr\[0\]\S*"), "DE")
address = [pin_net(find_flop(rf"u_axil_regs\.ar_word\[{index}\]\S*"), "Q") for index in range(10)]
read_flops = [find_flop(rf"u_axil_regs\.s_axil_rdata\[{index}\]\S*") for index in range(WIDTH)]
if any(f.findITerm("DE") is None for f in read_flops) or read_go.getName() == "":
    fail("the read data flops have no enable")
print(f"core reset {core_reset.getName()}, read_go {read_go.getName()}")

# The change as gates of the spare types
# Each entry: name, kind, inputs (pin to net), output pin, output net. A net is a frozen dbNet, the
# name of a new net, or HI for the tie of the spare's own cluster.
gates = []


def gate(name, kind, inputs, output, pull=False):
    gates.append({"name": name, "kind": kind, "inputs": inputs, "output": output, "pull": pull})


for name, kind, inputs, output in level_bit_gates:
    gate(name, kind, inputs, output, pull=True)
for i in range(WIDTH):
    gate(f"level_tap[{i}]", tap_kinds[i], {"A": level_nets[i]}, f"a1_level_tap_{i}", pull=True)
gate("clear_n", "xnor2", {"A": clear_toggle, "B": clear_seen}, "a1_clear_n", pull=True)
for i in range(WIDTH):
    gate(f"peak[{i}]", "ff_clk", {"D": f"a1_peak_next_{i}", "RESET_B": core_reset}, f"a1_peak_{i}")
for i in range(WIDTH):
    gate(f"equal[{i}]", "xnor2", {"A": f"a1_level_tap_{i}", "B": f"a1_peak_{i}"}, f"a1_equal_{i}")
for i in range(WIDTH):
    lower = "HI" if i == 0 else f"a1_not_greater_{i - 1}"
    gate(f"not_greater[{i}]", "mux2", {"A0": f"a1_peak_{i}", "A1": lower, "S": f"a1_equal_{i}"},
         f"a1_not_greater_{i}")
gate("load", "o21ai", {"A1": "a1_clear_n", "A2": "a1_clear_n", "B1": f"a1_not_greater_{WIDTH - 1}"}, "a1_load")
for i in range(WIDTH):
    gate(f"peak_next[{i}]", "mux2", {"A0": f"a1_peak_{i}", "A1": f"a1_level_tap_{i}", "S": "a1_load"},
         f"a1_peak_next_{i}")
for i in range(WIDTH):
    gate(f"peak_send[{i}]", "buf", {"A": f"a1_peak_{i}"}, f"a1_peak_send_{i}")

# Decode a read of word 0x010 in the register region
gate("address_10", "nor2", {"A": address[0], "B": address[1]}, "a1_address_10", pull=True)
gate("address_32", "nor2", {"A": address[2], "B": address[3]}, "a1_address_32", pull=True)
gate("address_65", "nor2", {"A": address[5], "B": address[6]}, "a1_address_65", pull=True)
gate("address_87", "nor2", {"A": address[7], "B": address[8]}, "a1_address_87", pull=True)
gate("low_n", "o21ai", {"A1": "a1_address_10", "A2": "a1_address_10", "B1": "a1_address_32"}, "a1_low_n")
gate("high_n", "o21ai", {"A1": "a1_address_65", "A2": "a1_address_65", "B1": "a1_address_87"}, "a1_high_n")
gate("read_go_tap", "buf", {"A": read_go}, "a1_read_go", pull=True)
gate("go_n", "o21ai", {"A1": address[4], "A2": address[4], "B1": "a1_read_go"}, "a1_go_n", pull=True)
gate("zeros", "nor2", {"A": "a1_low_n", "B": "a1_high_n"}, "a1_zeros")
gate("go", "nor2", {"A": "a1_go_n", "B": address[9]}, "a1_go", pull=True)
gate("select_n", "o21ai", {"A1": "a1_zeros", "A2": "a1_zeros", "B1": "a1_go"}, "a1_select_n")
gate("select", "inv", {"A": "a1_select_n"}, "a1_select")
old_data = [pin_net(f, "D") for f in read_flops]
for i in range(WIDTH):
    gate(f"read_n[{i}]", "a21oi", {"A1": "a1_select", "A2": f"a1_peak_send_{i}", "B1": old_data[i]}, f"a1_read_n_{i}")
    gate(f"read[{i}]", "inv", {"A": f"a1_read_n_{i}"}, f"a1_read_{i}")

# Spares by kind
spares = {}
pattern = re.compile(r"spare_(\d+)_(ff_clk|ff_axi_clk|[a-z0-9]+)_(\d+)")
for inst in block.getInsts():
    match = pattern.fullmatch(inst.getName())
    if match and match.group(2) != "tie":
        spares.setdefault(match.group(2), []).append(inst)
print("spares: " + ", ".join(f"{k} {len(v)}" for k, v in sorted(spares.items())))
used = set()

# Give each gate the nearest free spare
# A gate's target is the mean position of the gates mapped before it that drive it; the level taps,
# the clear and the address decode also count the frozen cells that drive them, and the OR stage
# stands at its read data flop. A gate with nothing placed yet goes beside the queue level's gates.
placed = {}
report = []
queue_point = None


def take(kind, target):
    free = [s for s in spares.get(kind, []) if s.getName() not in used]
    if not free:
        fail(f"no free {kind} spare")
    best = min(free, key=lambda s: abs(location(s)[0] - target[0]) + abs(location(s)[1] - target[1]))
    used.add(best.getName())
    return best


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


queue_point = centroid([location(driver(n)) for n in level_nets if not isinstance(n, str)])
read_points = [location(f) for f in read_flops]
assigned = []
for entry in gates:
    points = []
    for net in entry["inputs"].values():
        if isinstance(net, str) and net in placed:
            points.append(placed[net])
        elif entry["pull"] and not isinstance(net, str):
            points.append(location(driver(net)))
    bit = re.search(r"\[(\d+)\]", entry["name"])
    if re.fullmatch(r"read(_n)?\[\d+\]", entry["name"]):
        points = [read_points[int(bit.group(1))]]
    target = centroid(points) if points else queue_point
    spare = take(entry["kind"], target)
    placed[entry["output"]] = location(spare)
    entry["spare"] = spare
    entry["target"] = target
    entry["note"] = "from its logic"
    assigned.append(entry)

# Add repeaters where a new net is too heavy for its driver
# A metal-only change cannot resize a driver, so a net whose estimated load is over its driver's
# allowance gets a spare buf_4. The load is the Liberty input capacitance of its pins plus
# WIRE_FF_PER_UM for each um of the minimum spanning tree (Manhattan) over its cells: on the 79 new
# nets of run A1-8 the extracted wire gave 0.12 to 0.27 fF for each um of that tree (most on
# a1_peak_send_7), so the estimate takes a little over the most. The allowance is the load at which the
# driver's output transition at ss reaches TRANSITION_NS with an input of TRANSITION_NS, read from the
# Liberty tables; it leaves 0.3 ns of the 1.5 ns limit for the wire's resistance and the estimate.
# Each net over its allowance gets a free buf_4 as repeater, which splits it into two nets, driver to
# repeater and repeater to the loads. Of the free buf_4 cells that leave both nets within their
# allowances, the one with the least wire in the two is taken; where none does, the one that leaves
# the heavier net lightest against its allowance, and a net still over is treated the same way, so
# that a long net becomes a chain.
WIRE_FF_PER_UM = 0.28
TRANSITION_NS = 1.2


def liberty_group(body, start):
    first = body.index("{", start)
    level = 0
    for position in range(first, len(body)):
        if body[position] == "{":
            level += 1
        elif body[position] == "}":
            level -= 1
            if level == 0:
                return body[first + 1:position]
    fail("unbalanced Liberty group")


def liberty_pin(master, pin):
    match = re.search(r'\n\s*cell \("?%s"?\)' % master, text)
    if match is None:
        fail(f"{master} is not in {LIBERTY.name}")
    cell_body = liberty_group(text, match.end())
    match = re.search(r'\n\s*pin \("?%s"?\)' % pin, cell_body)
    if match is None:
        fail(f"{master} has no pin {pin} in {LIBERTY.name}")
    return liberty_group(cell_body, match.end())


def pin_capacitance(master, pin):
    return float(re.search(r"\n\s*capacitance : ([0-9.eE+-]+)", liberty_pin(master, pin)).group(1)) * 1000


def interpolate(table, first, second):
    index_1, index_2, values = table

    def segment(index, x):
        k = max(0, min(len(index) - 2, sum(1 for v in index if v <= x) - 1))
        return k, (x - index[k]) / (index[k + 1] - index[k])

    i, fi = segment(index_1, first)
    j, fj = segment(index_2, second)
    return (values[i][j] * (1 - fi) * (1 - fj) + values[i + 1][j] * fi * (1 - fj)
            + values[i][j + 1] * (1 - fi) * fj + values[i + 1][j + 1] * fi * fj)


allowances = {}


def allowance(master, pin):
    """Load in fF at which the output reaches TRANSITION_NS at ss, for an input of TRANSITION_NS."""
    if (master, pin) not in allowances:
        body = liberty_pin(master, pin)
        tables = []
        for match in re.finditer(r"\n\s*(rise|fall)_transition \(\"?\w+\"?\)", body):
            group = liberty_group(body, match.end())
            index_1 = [float(v) for v in re.search(r'index_1\("([^"]+)"\)', group).group(1).split(",")]
            index_2 = [float(v) for v in re.search(r'index_2\("([^"]+)"\)', group).group(1).split(",")]
            rows = re.findall(r'"([^"]+)"', re.search(r"values\((.*?)\)", group, re.S).group(1))
            tables.append((index_1, index_2, [[float(v) for v in row.split(",")] for row in rows]))
        if not tables:
            fail(f"{master}/{pin} has no transition table")
        low, high = 0.0, 1.0
        for _ in range(40):
            middle = (low + high) / 2
            if max(interpolate(t, TRANSITION_NS, middle) for t in tables) > TRANSITION_NS:
                high = middle
            else:
                low = middle
        allowances[(master, pin)] = low * 1000
    return allowances[(master, pin)]


def output_pin(kind):
    return "Q" if kind.startswith("ff") else "Y" if kind in ("nor2", "a21oi", "o21ai", "xnor2", "inv") else "X"


def spanning_tree(points):
    inside, outside, length = [points[0]], list(points[1:]), 0.0
    while outside:
        step, k = min((min(manhattan(a, b) for a in inside), k) for k, b in enumerate(outside))
        length += step
        inside.append(outside.pop(k))
    return length


# The read data flops' D pins are loads of the OR stage's nets, outside the change's gates.
external = [{"inst": flop, "pin": "D", "net": f"a1_read_{i}"} for i, flop in enumerate(read_flops)]


def net_loads(name):
    """Pins on a new net: (position, master, pin, owner, owner's pin) for each."""
    loads = []
    for e in assigned:
        for pin, reference in e["inputs"].items():
            if reference == name:
                loads.append((location(e["spare"]), e["spare"].getMaster().getName(), pin, e, pin))
    for e in external:
        if e["net"] == name:
            loads.append((location(e["inst"]), e["inst"].getMaster().getName(), e["pin"], e, None))
    return loads


def wire_load(source, loads):
    wire = spanning_tree([source] + [load[0] for load in loads]) * WIRE_FF_PER_UM
    return wire + sum(pin_capacitance(load[1], load[2]) for load in loads)


buffer_master = spares["buf"][0].getMaster().getName()
repeaters = 0
estimates = []
work = list(assigned)
while work:
    entry = work.pop(0)
    master = entry["spare"].getMaster().getName()
    source = location(entry["spare"])
    loads = net_loads(entry["output"])
    load = wire_load(source, loads)
    limit = allowance(master, output_pin(entry["kind"]))
    if load <= limit:
        estimates.append((entry["output"], master, len(loads), load, limit))
        continue
    repeaters += 1
    if repeaters > 40:
        fail("more than 40 repeaters: the rule does not converge")
    buffer_limit = allowance(buffer_master, "X")

    def heavier(spare):
        point = location(spare)
        first = wire_load(source, [(point, buffer_master, "A")]) / limit
        return max(first, wire_load(point, loads) / buffer_limit)

    def choice(spare):
        point = location(spare)
        wire = manhattan(source, point) + spanning_tree([point] + [l[0] for l in loads])
        ratio = heavier(spare)
        return (0, wire, spare.getName()) if ratio <= 1 else (1, ratio, spare.getName())

    free = [s for s in spares["buf"] if s.getName() not in used]
    if not free:
        fail("no free buf spare for a repeater")
    spare = min(free, key=choice)
    used.add(spare.getName())
    name = f"{entry['output']}_r{repeaters}"
    repeater = {"name": f"repeater[{repeaters}]", "kind": "buf", "inputs": {"A": entry["output"]},
                "output": name, "spare": spare, "target": source, "repeater": True,
                "note": f"from the driver of {entry['output']} ({load:.1f} fF estimated, {limit:.1f} allowed)"}
    for _, _, _, owner, pin in loads:
        if pin is None:
            owner["net"] = name
        else:
            owner["inputs"][pin] = name
    assigned.append(repeater)
    print(f"net {entry['output']}: estimated {load:.1f} fF, allowed {limit:.1f} fF for {master};"
          f" repeater {spare.getName()}, {manhattan(location(spare), source):.1f} um from the driver,"
          f" the heavier net then at {heavier(spare):.2f} of its allowance")
    work[:0] = [entry, repeater]
print(f"repeaters added: {repeaters}")
worst = max(estimates, key=lambda e: e[3] / e[4])
print(f"heaviest new net against its allowance: {worst[0]}, {worst[3]:.1f} of {worst[4]:.1f} fF ({worst[1]}, {worst[2]} loads)")

for entry in assigned:
    where = location(entry["spare"])
    distance = manhattan(where, entry["target"])
    entry["distance"] = distance
    report.append(f"{entry['name']:18} {entry['kind']:7} {entry['spare'].getName():22} at ({where[0]:7.1f}, {where[1]:7.1f}) um,"
                  f" {distance:6.1f} um {entry['note']}")

# Connect the spares
# A used spare's inputs leave its cluster's tie net for the change's nets, and its output drives
# a new net. The read data flops' D pins move to the new OR stage.
nets = {}


def net_of(reference, spare):
    if reference == "HI":
        cluster = re.match(r"(spare_\d+)_", spare.getName()).group(1)
        return block.findNet(f"{cluster}_hi")
    if isinstance(reference, str):
        if reference not in nets:
            nets[reference] = odb.dbNet_create(block, reference)
        return nets[reference]
    return reference


# Spares and their tie nets are dont_touch, which odb enforces on every edit, so the mark is lifted
# for the edit and set again after it.
def rewire(iterm, net):
    old = iterm.getNet()
    held = [n for n in (old, net) if n is not None and n.isDoNotTouch()]
    for n in held:
        n.setDoNotTouch(False)
    if old is not None:
        iterm.disconnect()
    iterm.connect(net)
    for n in held:
        n.setDoNotTouch(True)


touched = set()
for entry in assigned:
    spare = entry["spare"]
    marked = spare.isDoNotTouch()
    spare.setDoNotTouch(False)
    for pin, reference in entry["inputs"].items():
        iterm = spare.findITerm(pin)
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())
        net = net_of(reference, spare)
        rewire(iterm, net)
        touched.add(net.getName())
    pin = output_pin(entry["kind"])
    iterm = spare.findITerm(pin)
    if iterm.getNet() is not None:
        fail(f"{spare.getName()}/{pin} already drives {iterm.getNet().getName()}")
    iterm.connect(net_of(entry["output"], spare))
    touched.add(entry["output"])
    spare.setDoNotTouch(marked)
for e in external:
    iterm = e["inst"].findITerm(e["pin"])
    touched.add(iterm.getNet().getName())
    rewire(iterm, nets[e["net"]])

# Drop tie nets that no pin reads any more
# A net with its driver alone gets no global route guide, and the detailed router then stops on the
# tie pin (DRT-0222), so the net goes and the tie output is left open like any unused spare output.
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and re.fullmatch(r"spare_\d+_(hi|lo)", name) and not any(t.isInputSignal() for t in net.getITerms()):
        net.setDoNotTouch(False)
        for iterm in net.getITerms():
            iterm.getInst().setDoNotTouch(False)
            iterm.disconnect()
            iterm.getInst().setDoNotTouch(True)
        odb.dbNet.destroy(net)
        touched.discard(name)
        print(f"tie net {name} has no load left and is removed")

# Check that every new net has one driver and a load
for name, net in nets.items():
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if len(drivers) != 1 or not loads:
        fail(f"net {name}: {len(drivers)} drivers, {len(loads)} loads")

OUT_DIR.mkdir(parents=True, exist_ok=True)
(OUT_DIR / "reports").mkdir(exist_ok=True)
(OUT_DIR / "reports" / "a1_map.txt").write_text("\n".join(report) + "\n")
(OUT_DIR / "reports" / "a1_loads.txt").write_text(
    f"estimated load of each new net at {WIRE_FF_PER_UM} fF/um of spanning tree, against the load at which its driver"
    f" reaches {TRANSITION_NS} ns at ss\n"
    + "".join(f"{n:22} {m:28} {k:2} loads {l:6.1f} of {a:6.1f} fF\n" for n, m, k, l, a in sorted(estimates)))
(OUT_DIR / "touched_nets.txt").write_text("\n".join(sorted(touched)) + "\n")
for line in report:
    print(line)
kinds = {}
for entry in assigned:
    kinds[entry["kind"]] = kinds.get(entry["kind"], 0) + 1
print("spares used: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())) + f"; {len(assigned)} in all")
print(f"worst distance from its target: {max(e['distance'] for e in assigned):.1f} um")
print(f"{len(touched)} nets touched")
odb.write_db(db, str(OUT_DIR / "a1_mapped.odb"))
print(f"saved {OUT_DIR / 'a1_mapped.odb'}")
