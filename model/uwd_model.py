# Kutno-UWD reference model

from dataclasses import dataclass, field
from itertools import combinations

import numpy as np

UW_SYMBOLS = 33
TAPS = 32
HOLD_OFF_SAMPLES = 65
MAX_OUTSTANDING = 2
WINDOW_SLOTS = 2
FLAG_DELAY = 12
REFILL_SYMBOLS = 64
DEFAULT_SERVICE_CYCLES = 140
QUEUE_CAPACITY = 128

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

HSIAO_COLUMNS = tuple(
    sum(1 << row for row in rows)
    for rows in list(combinations(range(6), 3)) + list(combinations(range(6), 5))
)

ADDR_CTRL = 0x008
ADDR_STATUS = 0x00C
ADDR_COMMAND = 0x010
ADDR_IRQ_STATUS = 0x014
ADDR_INJECT_MASK = 0x01C
ADDR_SEC_COUNT = 0x020
ADDR_DED_COUNT = 0x024
ADDR_DED_FIRST = 0x028
ADDR_SEQ_ERR_COUNT = 0x02C
ADDR_DET_COUNT = 0x030
ADDR_DET_OVERRUN = 0x034
ADDR_QUEUE_FULL_COUNT = 0x038
ADDR_QUEUE_LEVEL = 0x03C
CARRIER_BASE = 0x100
PLAN_BASE = 0x400
QUEUE_BASE = 0x800
PLAN_WORDS = 256

COMMAND_COMMIT = 1 << 0
COMMAND_INJECT_ARM = 1 << 3

# The traversal cost per plan word and the margin a window load must keep
# ahead of its first query are estimates of the RTL, used only to refuse
# cases whose outcome would depend on them.
TRAVERSAL_START_CYCLES = 4
TRAVERSAL_WORD_CYCLES = 8
WINDOW_MARGIN_CYCLES = 16


class ModelError(Exception):
    pass


def history_depth(carriers):
    return 256 if carriers <= 8 else 170


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed16(value):
    return wrap(value, 16)


# Hsiao (32,26) code

def hsiao_check(data):
    check = 0
    for bit in range(26):
        if data >> bit & 1:
            check ^= HSIAO_COLUMNS[bit]
    return check


def hsiao_encode(data):
    data &= (1 << 26) - 1
    return data | hsiao_check(data) << 26


def hsiao_decode(word):
    """Return (data, kind) with kind 'clean', 'single' or 'double'."""
    data = word & ((1 << 26) - 1)
    syndrome = (word >> 26) ^ hsiao_check(data)
    if syndrome == 0:
        return data, "clean"
    if syndrome in HSIAO_COLUMNS:
        return data ^ 1 << HSIAO_COLUMNS.index(syndrome), "single"
    if bin(syndrome).count("1") == 1:
        return data, "single"
    return data, "double"


# CORDIC, 24-bit datapath and 16-bit angles

def cordic_vector(x, y):
    if x == 0 and y == 0:
        return 0
    x = wrap(x, 24)
    y = wrap(y, 24)
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, step in enumerate(ATAN):
        if y >= 0:
            x, y, z = wrap(x + (y >> i), 24), wrap(y - (x >> i), 24), z + step
        else:
            x, y, z = wrap(x - (y >> i), 24), wrap(y + (x >> i), 24), z - step
    return z & 0xFFFF


def cordic_rotate(x, y, angle):
    x = wrap(x, 24)
    y = wrap(y, 24)
    angle &= 0xFFFF
    if 0x4000 <= angle < 0xC000:
        x, y, angle = -x, -y, (angle - 0x8000) & 0xFFFF
    z = signed16(angle)
    for i, step in enumerate(ATAN):
        if z >= 0:
            x, y, z = wrap(x - (y >> i), 24), wrap(y + (x >> i), 24), z - step
        else:
            x, y, z = wrap(x + (y >> i), 24), wrap(y - (x >> i), 24), z + step
    return x, y


def conj_power_of_j(i, q, power):
    """Multiply (i, q) by conj(j^power), a sign and swap."""
    power &= 3
    if power == 0:
        return i, q
    if power == 1:
        return q, -i
    if power == 2:
        return -i, -q
    return -q, i


# Registers and plan banks

@dataclass
class CarrierSettings:
    steps: list
    u0q: int
    threshold: int
    shift: int
    enable: bool
    floor: int


class Registers:
    def __init__(self, carriers):
        self.carriers = carriers
        self.values = {}
        self.banks = [[0] * PLAN_WORDS, [0] * PLAN_WORDS]
        self.active_bank = 0
        self.commit = False
        self.loaded = [False, False]
        self.inject_armed = False
        self.swaps = 0

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF
        if PLAN_BASE <= address < QUEUE_BASE:
            self.write_plan((address - PLAN_BASE) >> 2, data)
        elif address == ADDR_COMMAND:
            if data & COMMAND_COMMIT:
                self.commit = True
                self.loaded[1 - self.active_bank] = True
            if data & COMMAND_INJECT_ARM:
                self.inject_armed = True
        elif address < QUEUE_BASE:
            self.values[address] = data

    def write_plan(self, index, data):
        # Refuse writes while a commit waits for the strobe (SLVERR)
        if self.commit:
            return
        word = hsiao_encode(data & ((1 << 26) - 1))
        if self.inject_armed:
            word ^= self.values.get(ADDR_INJECT_MASK, 0)
            self.inject_armed = False
        self.banks[1 - self.active_bank][index] = word

    def strobe(self):
        if self.commit:
            self.active_bank ^= 1
            self.commit = False
            self.swaps += 1

    @property
    def det_enable(self):
        return bool(self.values.get(ADDR_CTRL, 0) & 1)

    @property
    def window_bypass(self):
        return bool(self.values.get(ADDR_CTRL, 0) >> 1 & 1)

    def carrier(self, index):
        base = CARRIER_BASE + 0x10 * index
        pattern = self.values.get(base, 0) | self.values.get(base + 4, 0) << 32
        config = self.values.get(base + 8, 0)
        return CarrierSettings(
            steps=[pattern >> (2 * k) & 3 for k in range(TAPS)],
            u0q=config >> 12 & 3,
            threshold=config & 0xFF,
            shift=config >> 8 & 0xF,
            enable=bool(config >> 16 & 1),
            floor=self.values.get(base + 12, 0) & 0xFFFF,
        )


# Intake

@dataclass
class IntakeResult:
    line: np.ndarray
    carrier: np.ndarray
    i: np.ndarray
    q: np.ndarray
    sym_count: np.ndarray
    sym_free: np.ndarray
    word: np.ndarray
    index: np.ndarray
    position: np.ndarray
    run: np.ndarray
    line_sym_count: np.ndarray
    line_sym_free: np.ndarray
    line_word: np.ndarray
    strobe_lines: list
    bank_after_strobe: list
    seq_errors: int
    error_lines: list


def run_intake(stim, carriers, registers=None):
    strobe, valid, tag, sample_i, sample_q = (np.asarray(column) for column in stim)
    length = len(valid)
    symbol_samples = 2 * carriers

    accepted = []
    line_sym_count = np.zeros(length, dtype=np.int64)
    line_sym_free = np.zeros(length, dtype=np.int64)
    line_word = np.zeros(length, dtype=np.int64)
    strobe_lines = []
    bank_after_strobe = []
    error_lines = []

    aligned = False
    expected = 0
    count_sub = 0
    count_sym = 0
    free_sub = 0
    free_sym = 0
    word = 0
    word_phase = 0
    last_word = 0
    run = -1
    position = 0
    per_carrier = [0] * carriers

    strobe_list = strobe.tolist()
    valid_list = valid.tolist()
    tag_list = tag.tolist()
    for line in range(length):
        if strobe_list[line]:
            count_sub = 0
            count_sym = 0
            strobe_lines.append(line)
            if registers is not None:
                registers.strobe()
                bank_after_strobe.append(registers.active_bank)

        if valid_list[line]:
            carrier = tag_list[line]
            use = False

            # Check the round-robin order
            if aligned:
                if carrier == expected:
                    use = True
                else:
                    aligned = False
                    error_lines.append(line)

                    # Skip a word that the broken round may have written for some carriers
                    word = (word + word_phase) & 0xFFFF
                    word_phase = 0
            elif carrier == 0:
                aligned = True
                run += 1
                position = 0
                per_carrier = [0] * carriers
                use = True

            if use:
                accepted.append((line, carrier, count_sym, free_sym, word,
                                 per_carrier[carrier], position, run))
                per_carrier[carrier] += 1
                position += 1
                expected = (carrier + 1) % carriers
                last_word = word

                # Step the word index after the odd sample of the last carrier
                if carrier == carriers - 1:
                    word = (word + word_phase) & 0xFFFF
                    word_phase ^= 1

                # Advance both time bases
                count_sub += 1
                if count_sub == symbol_samples:
                    count_sub = 0
                    count_sym = (count_sym + 1) & 0xFFFF
                free_sub += 1
                if free_sub == symbol_samples:
                    free_sub = 0
                    free_sym = (free_sym + 1) & 0xFFFF

        line_sym_count[line] = count_sym
        line_sym_free[line] = free_sym
        line_word[line] = last_word

    table = np.array(accepted, dtype=np.int64).reshape(-1, 8)
    lines = table[:, 0]
    return IntakeResult(
        line=lines,
        carrier=table[:, 1],
        i=sample_i[lines].astype(np.int64),
        q=sample_q[lines].astype(np.int64),
        sym_count=table[:, 2],
        sym_free=table[:, 3],
        word=table[:, 4],
        index=table[:, 5],
        position=table[:, 6],
        run=table[:, 7],
        line_sym_count=line_sym_count,
        line_sym_free=line_sym_free,
        line_word=line_word,
        strobe_lines=strobe_lines,
        bank_after_strobe=bank_after_strobe,
        seq_errors=len(error_lines),
        error_lines=error_lines,
    )


# Product, delay line and correlator

@dataclass
class Correlation:
    c_i: np.ndarray
    c_q: np.ndarray
    power: np.ndarray
    metric: np.ndarray
    valid: np.ndarray


def delayed(values, delay):
    if delay == 0:
        return values.copy()
    return np.concatenate([np.zeros(delay, dtype=values.dtype), values[:-delay]])


def correlate(intake, settings, carriers, refill_symbols=REFILL_SYMBOLS):
    symbol_samples = 2 * carriers
    carrier = intake.carrier
    shift = np.array([settings[c].shift for c in range(carriers)], dtype=np.int64)[carrier]

    # Form x[m] * conj(x[m-2]) per accepted sample
    i1 = intake.i
    q1 = intake.q
    i0 = delayed(i1, symbol_samples)
    q0 = delayed(q1, symbol_samples)
    product_i = i1 * i0 + q1 * q0
    product_q = q1 * i0 - i1 * q0

    # Round half up, then saturate symmetrically
    half = (np.int64(1) << shift) >> 1
    product_i = np.clip((product_i + half) >> shift, -31, 31)
    product_q = np.clip((product_q + half) >> shift, -31, 31)

    # Read the 32 taps, one symbol apart
    product_i = product_i.astype(np.int32)
    product_q = product_q.astype(np.int32)
    tap_i = np.stack([delayed(product_i, symbol_samples * age) for age in range(TAPS)])
    tap_q = np.stack([delayed(product_q, symbol_samples * age) for age in range(TAPS)])

    # Sign and swap by the carrier's steps (tap age a pairs with step 31 - a)
    step_table = np.array([[settings[c].steps[TAPS - 1 - age] for age in range(TAPS)]
                           for c in range(carriers)], dtype=np.int8)
    steps = step_table[carrier].T
    rotated_i = np.select([steps == 0, steps == 1, steps == 2], [tap_i, tap_q, -tap_i], -tap_q)
    rotated_q = np.select([steps == 0, steps == 1, steps == 2], [tap_q, -tap_i, -tap_q], tap_i)

    # Sum the trees
    c_i = rotated_i.sum(axis=0, dtype=np.int64)
    c_q = rotated_q.sum(axis=0, dtype=np.int64)
    power = (tap_i * tap_i + tap_q * tap_q).sum(axis=0, dtype=np.int64)
    metric = c_i * c_i + c_q * c_q
    valid = intake.position >= refill_symbols * carriers
    return Correlation(c_i, c_q, power, metric, valid)


def crossings(correlation, intake, settings, carriers):
    threshold = np.array([settings[c].threshold for c in range(carriers)], dtype=np.int64)
    floor = np.array([settings[c].floor for c in range(carriers)], dtype=np.int64)
    carrier = intake.carrier
    return (correlation.valid
            & (correlation.power >= floor[carrier])
            & (8 * correlation.metric > threshold[carrier] * correlation.power))


# Plan traversal and windows

@dataclass
class Window:
    carrier: int
    start: int
    length: int
    address: int
    load_line: int = None

    @property
    def end(self):
        return self.start + self.length

    def covers(self, symbol):
        return self.start <= symbol < self.end


@dataclass
class PlanScan:
    windows: list
    single_addresses: list
    double_addresses: list


def scan_plan(words, carriers):
    windows = []
    single = []
    double = []
    stopped = False
    for address, word in enumerate(words):
        data, kind = hsiao_decode(word)
        if kind == "single":
            single.append(address)
        if kind == "double":
            double.append(address)
        if stopped or kind == "double":
            continue
        if not data >> 25 & 1:
            stopped = True
            continue
        carrier = data >> 21 & 0xF
        if carrier >= carriers:
            continue
        length = data & 0x3F
        windows.append(Window(carrier, data >> 6 & 0x7FFF, length or 64, address))
    return PlanScan(windows, single, double)


def line_reaching(line_sym_count, first_line, last_line, symbol):
    """First line in [first_line, last_line) whose sym_count has reached symbol."""
    segment = line_sym_count[first_line:last_line]
    offset = int(np.searchsorted(segment, symbol, side="left"))
    if offset >= len(segment):
        return None
    return first_line + offset


def load_windows(scan, carriers, intake, first_line, last_line):
    """Place each window of one superframe in a slot and note its load line."""
    slots = [[] for _ in range(carriers)]
    cycle = first_line + TRAVERSAL_START_CYCLES
    loaded = []
    for template in scan.windows:
        window = Window(template.carrier, template.start, template.length, template.address)
        occupied = slots[window.carrier]

        # Wait for a free slot
        if len(occupied) == WINDOW_SLOTS:
            free_lines = []
            for held in occupied:
                free_line = line_reaching(intake.line_sym_count, first_line, last_line, held.end + 1)
                free_lines.append(last_line if free_line is None else free_line)
            oldest = int(np.argmin(free_lines))
            cycle = max(cycle, free_lines[oldest])
            if cycle >= last_line:
                break
            occupied.pop(oldest)

        window.load_line = cycle
        occupied.append(window)
        loaded.append(window)
        cycle += TRAVERSAL_WORD_CYCLES
    return loaded


@dataclass
class Superframe:
    first_line: int
    last_line: int
    windows: list


def plan_superframes(registers, intake, carriers, stream_lines):
    superframes = []
    strobes = intake.strobe_lines
    for number, first_line in enumerate(strobes):
        last_line = strobes[number + 1] if number + 1 < len(strobes) else stream_lines
        bank = intake.bank_after_strobe[number]
        windows = []
        if registers.loaded[bank]:
            scan = scan_plan(registers.banks[bank], carriers)
            windows = load_windows(scan, carriers, intake, first_line, last_line)
        superframes.append(Superframe(first_line, last_line, windows))
    return superframes


def window_open(superframes, carrier, symbol, line):
    frame = None
    for candidate in superframes:
        if candidate.first_line <= line < candidate.last_line:
            frame = candidate
    if frame is None:
        return False
    for window in frame.windows:
        if window.carrier == carrier and window.covers(symbol):
            if window.load_line + WINDOW_MARGIN_CYCLES > line:
                raise ModelError(f"window at plan word {window.address} loaded at line "
                                 f"{window.load_line}, queried at line {line}")
            return True
    return False


# Detection flags

@dataclass
class Flag:
    number: int
    sample: int
    carrier: int
    line: int
    sequence: int
    flag_cycle: int
    start_cycle: int = 0
    end_cycle: int = 0
    push_cycle: int = 0
    status: int = 0
    cut: bool = False


def record_cut(intake, sample, carriers):
    """Tell whether a re-alignment comes before the second sample after the flagged one."""
    for offset in (1, 2):
        neighbour = sample + offset * carriers
        if neighbour < len(intake.line) and intake.run[neighbour] != intake.run[sample]:
            return True
    return False


def raise_flags(candidates, intake, settings, registers, superframes, carriers,
                service_cycles=DEFAULT_SERVICE_CYCLES, lanes=None):
    """Apply the flag conditions in stream order and time the estimator and the output queue."""
    flags = []
    overruns = 0
    queue_full = 0
    hold_until = [-1] * carriers
    outstanding = [[] for _ in range(carriers)]
    sequence = [0] * carriers
    served_until = 0
    depth = history_depth(carriers)
    last_line = len(intake.line_sym_free) - 1
    stop_line, resume_line = lanes if lanes else (None, None)
    resume_cycle = 1 << 40 if resume_line is None else resume_line
    stalled_pushes = 0

    # Number each carrier's aligned samples across re-alignments
    carrier_count = np.zeros(len(intake.carrier), dtype=np.int64)
    for carrier in range(carriers):
        where = np.flatnonzero(intake.carrier == carrier)
        carrier_count[where] = np.arange(len(where))

    for sample in np.flatnonzero(candidates).tolist():
        carrier = int(intake.carrier[sample])
        line = int(intake.line[sample])

        # Apply the enables and the window gate
        if not registers.det_enable or not settings[carrier].enable:
            continue
        if not registers.window_bypass:
            if not window_open(superframes, carrier, int(intake.sym_count[sample]), line):
                continue

        # Skip crossings in hold-off
        count = int(carrier_count[sample])
        if count <= hold_until[carrier]:
            continue

        # Block a third outstanding detection
        decision_cycle = line + FLAG_DELAY
        outstanding[carrier] = [end for end in outstanding[carrier] if end > decision_cycle]
        if len(outstanding[carrier]) >= MAX_OUTSTANDING:
            overruns += 1
            continue

        # Queue the detection behind the ones already waiting
        flag = Flag(len(flags), sample, carrier, line, sequence[carrier] & 7, decision_cycle)
        flag.start_cycle = max(flag.flag_cycle, served_until)
        flag.end_cycle = flag.start_cycle + service_cycles

        # Hold the finished descriptor in the estimator while the stalled queue is full
        # Outside the stall the lanes are taken to empty the queue at once, and after it the
        # held descriptor goes in at the resume line.
        flag.push_cycle = flag.end_cycle
        if stop_line is not None and stop_line <= flag.end_cycle < resume_cycle:
            if stalled_pushes >= QUEUE_CAPACITY:
                flag.push_cycle = resume_cycle
                queue_full += 1
            else:
                stalled_pushes += 1
        served_until = flag.push_cycle

        # Mark a UW that the history may have lost, or whose record a re-alignment cut
        start_line = min(flag.start_cycle, last_line)
        age = (int(intake.line_word[start_line]) - int(intake.word[sample])) & 0xFFFF
        flag.cut = record_cut(intake, sample, carriers)
        flag.status = 2 if age > depth - 40 or flag.cut else 0

        flags.append(flag)
        outstanding[carrier].append(flag.push_cycle)
        sequence[carrier] += 1
        hold_until[carrier] = count + HOLD_OFF_SAMPLES

    return flags, overruns, queue_full


# Estimator

@dataclass
class Estimate:
    flag: Flag
    first: int
    peak: int
    metrics: tuple
    theta: int
    frac: int
    freq: int
    phase: int
    peak_index: int
    peak_phase: int
    peak_sym_count: int
    descriptor: int


def same_carrier_neighbour(intake, sample, offset, carriers):
    neighbour = sample + offset * carriers
    if neighbour < 0 or neighbour >= len(intake.line) or intake.run[neighbour] != intake.run[sample]:
        raise ModelError(f"sample {sample} has no neighbour {offset:+d} in its aligned run")
    return neighbour


def timing_fraction(before, centre, after):
    num = after - before
    den = 2 * centre - before - after
    if den <= 0:
        return 0
    if abs(num) >= den:
        magnitude = 31
    else:
        magnitude = (32 * abs(num)) // den
    return magnitude if num >= 0 else -magnitude


def uw_phases(settings):
    phases = [settings.u0q]
    for step in settings.steps:
        phases.append((phases[-1] + step) & 3)
    return phases


def estimate(flag, intake, correlation, settings, carriers):
    first = flag.sample

    # Take the flagged sample as the peak of a cut record
    if flag.cut:
        theta = cordic_vector(int(correlation.c_i[first]), int(correlation.c_q[first]))
        peak_index = int(intake.index[first])
        peak_sym_count = int(intake.sym_count[first])
        descriptor = pack_descriptor(flag.carrier, flag.status, peak_sym_count, peak_index & 1,
                                     0, 0, 0, flag.sequence)
        return Estimate(flag, first, first, (), theta, 0, 0, 0,
                        peak_index, peak_index & 1, peak_sym_count, descriptor)

    neighbours = [same_carrier_neighbour(intake, first, offset, carriers) for offset in (-1, 0, 1, 2)]
    metrics = tuple(int(correlation.metric[n]) for n in neighbours)

    # Pick the peak and interpolate the timing
    if metrics[2] > metrics[1]:
        peak = neighbours[2]
        frac = timing_fraction(metrics[1], metrics[2], metrics[3])
    else:
        peak = neighbours[1]
        frac = timing_fraction(metrics[0], metrics[1], metrics[2])

    # Take the coarse frequency from C at the first crossing
    theta = cordic_vector(int(correlation.c_i[first]), int(correlation.c_q[first]))

    freq = 0
    phase = 0
    if flag.status != 0:
        frac = 0
    else:
        # Strip and de-rotate the UW read back from the history
        phases = uw_phases(settings)
        angle = 0
        rotated = []
        for k in range(UW_SYMBOLS):
            source = peak - 2 * carriers * (UW_SYMBOLS - 1 - k)
            if intake.run[source] != intake.run[peak]:
                raise ModelError(f"UW of sample {first} starts before its aligned run")
            z_i, z_q = conj_power_of_j(int(intake.i[source]), int(intake.q[source]), phases[k])
            rotated.append(cordic_rotate(z_i, z_q, angle))
            angle = (angle - theta) & 0xFFFF

        # Sum the halves and the whole word
        first_half = [wrap(sum(w[part] for w in rotated[0:16]), 24) for part in (0, 1)]
        second_half = [wrap(sum(w[part] for w in rotated[17:33]), 24) for part in (0, 1)]
        whole = [wrap(sum(w[part] for w in rotated), 24) for part in (0, 1)]
        alpha_first = cordic_vector(*first_half)
        alpha_second = cordic_vector(*second_half)
        alpha = cordic_vector(*whole)

        # Refine the frequency and the phase at u_16
        difference = signed16(alpha_second - alpha_first)
        delta = (difference * 3855) >> 16
        freq = (theta + delta) & 0xFFFF
        phase = (alpha + 16 * theta) & 0xFFFF

    peak_index = int(intake.index[peak])
    peak_phase = peak_index & 1
    peak_sym_count = int(intake.sym_count[peak])
    descriptor = pack_descriptor(flag.carrier, flag.status, peak_sym_count, peak_phase,
                                 frac, freq, phase, flag.sequence)
    return Estimate(flag, first, peak, metrics, theta, frac, freq, phase,
                    peak_index, peak_phase, peak_sym_count, descriptor)


def pack_descriptor(carrier, status, sym_count, peak_phase, frac, freq, phase, sequence):
    return ((carrier & 0xF) << 60
            | (status & 3) << 58
            | (sym_count & 0xFFFF) << 42
            | (peak_phase & 1) << 41
            | (frac & 0x3F) << 35
            | (freq & 0xFFFF) << 19
            | (phase & 0xFFFF) << 3
            | (sequence & 7))


def unpack_descriptor(word):
    frac = word >> 35 & 0x3F
    return {
        "carrier": word >> 60 & 0xF,
        "status": word >> 58 & 3,
        "sym_count": word >> 42 & 0xFFFF,
        "peak_phase": word >> 41 & 1,
        "frac": frac - 64 if frac & 0x20 else frac,
        "freq": word >> 19 & 0xFFFF,
        "phase": word >> 3 & 0xFFFF,
        "sequence": word & 7,
    }


# Whole block

@dataclass
class Result:
    carriers: int
    intake: IntakeResult
    correlation: Correlation
    candidates: np.ndarray
    flags: list
    estimates: list
    overruns: int
    superframes: list
    registers: Registers
    counters: dict = field(default_factory=dict)
    lanes: tuple = None

    @property
    def detections(self):
        return [(flag.carrier, flag.line) for flag in self.flags]

    @property
    def descriptors(self):
        return [estimate.descriptor for estimate in self.estimates]


def split_stim(words):
    words = np.asarray(words, dtype=np.int64)
    strobe = words >> 21 & 1
    valid = words >> 20 & 1
    tag = words >> 16 & 0xF
    sample_i = ((words >> 8 & 0xFF) ^ 0x80) - 0x80
    sample_q = ((words & 0xFF) ^ 0x80) - 0x80
    return strobe, valid, tag, sample_i, sample_q


def join_stim(strobe, valid, tag, sample_i, sample_q):
    return ((np.asarray(strobe, dtype=np.int64) & 1) << 21
            | (np.asarray(valid, dtype=np.int64) & 1) << 20
            | (np.asarray(tag, dtype=np.int64) & 0xF) << 16
            | (np.asarray(sample_i, dtype=np.int64) & 0xFF) << 8
            | (np.asarray(sample_q, dtype=np.int64) & 0xFF))


def apply_config(config, carriers):
    registers = Registers(carriers)
    for word in config:
        registers.write(word >> 32 & 0xFFF, word & 0xFFFFFFFF)
    return registers


def plan_counters(registers, carriers):
    sec = 0
    ded = []
    for bank in (0, 1):
        if not registers.loaded[bank]:
            continue
        scan = scan_plan(registers.banks[bank], carriers)
        sec += len(scan.single_addresses)
        ded += [(bank, address) for address in scan.double_addresses]
    ded_first = None
    if len(ded) == 1:
        ded_first = 1 << 9 | ded[0][0] << 8 | ded[0][1]
    return sec, len(ded), ded_first


def run_flags(prepared, service_cycles, lanes=None):
    intake, correlation, candidates, settings, registers, superframes, carriers = prepared
    return raise_flags(candidates, intake, settings, registers, superframes, carriers,
                       service_cycles, lanes)


def prepare(config, stim, carriers, refill_symbols=REFILL_SYMBOLS):
    registers = apply_config(config, carriers)
    settings = [registers.carrier(c) for c in range(carriers)]
    intake = run_intake(stim, carriers, registers)
    correlation = correlate(intake, settings, carriers, refill_symbols)
    candidates = crossings(correlation, intake, settings, carriers)
    superframes = plan_superframes(registers, intake, carriers, len(stim[1]))
    return intake, correlation, candidates, settings, registers, superframes, carriers


def simulate(config, stim, carriers, service_cycles=DEFAULT_SERVICE_CYCLES,
             refill_symbols=REFILL_SYMBOLS, lanes=None):
    """Run config writes and stim columns (strobe, valid, tag, i, q) through the block."""
    prepared = prepare(config, stim, carriers, refill_symbols)
    intake, correlation, candidates, settings, registers, superframes, _ = prepared
    flags, overruns, queue_full = run_flags(prepared, service_cycles, lanes)
    estimates = [estimate(flag, intake, correlation, settings[flag.carrier], carriers)
                 for flag in flags]
    sec, ded, ded_first = plan_counters(registers, carriers)
    counters = {
        "det_count": len(flags) & 0xFFFF,
        "det_overrun": min(overruns, 0xFFFF),
        "seq_err_count": min(intake.seq_errors, 0xFFFF),
        "sec_count": sec,
        "ded_count": ded,
        "ded_first": ded_first,
        "queue_full_count": min(queue_full, 0xFFFF),
    }
    return Result(carriers, intake, correlation, candidates, flags, estimates, overruns,
                  superframes, registers, counters, lanes)


def expected_registers(result):
    """Return (address, value, mask) of the registers read back at the end of a case."""
    counters = result.counters
    registers = result.registers
    ded_first = counters["ded_first"]
    if ded_first is not None:
        ded_first_entry = (ADDR_DED_FIRST, ded_first, 0x3FF)
    elif counters["ded_count"]:
        ded_first_entry = (ADDR_DED_FIRST, 1 << 9, 1 << 9)
    else:
        ded_first_entry = (ADDR_DED_FIRST, 0, 0x3FF)
    status = (registers.active_bank
              | int(registers.commit) << 1
              | int(counters["seq_err_count"] > 0) << 2
              | int(registers.loaded[0]) << 3
              | int(registers.loaded[1]) << 4
              | int(registers.inject_armed) << 6)
    irq_status = (int(registers.swaps > 0)
                  | int(counters["sec_count"] > 0) << 1
                  | int(counters["ded_count"] > 0) << 2
                  | int(counters["seq_err_count"] > 0) << 3
                  | int(counters["det_overrun"] > 0) << 4
                  | int(counters["queue_full_count"] > 0) << 5)
    return [
        (ADDR_DET_COUNT, counters["det_count"], 0xFFFF),
        (ADDR_DET_OVERRUN, counters["det_overrun"], 0xFFFF),
        (ADDR_SEQ_ERR_COUNT, counters["seq_err_count"], 0xFFFF),
        (ADDR_SEC_COUNT, counters["sec_count"], 0xFFFF),
        (ADDR_DED_COUNT, counters["ded_count"], 0xFFFF),
        ded_first_entry,
        (ADDR_QUEUE_FULL_COUNT, counters["queue_full_count"], 0xFFFF),
        (ADDR_QUEUE_LEVEL, 0, 0xFF),
        (ADDR_STATUS, status, 0x7F),
        (ADDR_IRQ_STATUS, irq_status, 0x3F),
    ]


def pack_register_check(address, value, mask):
    return (address & 0xFFF) << 64 | (value & 0xFFFFFFFF) << 32 | (mask & 0xFFFFFFFF)


# Case files

def read_hex(path, sentinel=True):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            if sentinel and set(text.lower()) == {"f"}:
                break
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, header):
    lines = [header]
    lines += [format(int(word), f"0{digits}x") for word in words]
    lines.append("f" * digits)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


NEVER_LINE = 0xFFFFFF


def lanes_words(lanes):
    stop_line, resume_line = lanes if lanes else (None, None)
    return [NEVER_LINE if line is None else line for line in (stop_line, resume_line)]


def read_lanes(path):
    # Read past all-F words, because FFFFFF also means never here
    words = read_hex(path, sentinel=False)
    if len(words) != 3 or words[2] != NEVER_LINE:
        raise ModelError(f"{path}: expected two lines and the end line")
    words = words[:2]
    stop_line, resume_line = (None if word == NEVER_LINE else word for word in words)
    if stop_line is None:
        return None
    return stop_line, resume_line


def read_case(directory, carriers):
    config = read_hex(f"{directory}/config.hex")
    stim = split_stim(read_hex(f"{directory}/stim.hex"))
    lanes = read_lanes(f"{directory}/lanes.hex")
    return config, stim, lanes
