# Kutno-UWD reference model tests

import math
import pathlib
import sys
import time

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases
import uwd_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
CARRIERS = 6


def angle_error(measured, expected):
    return (measured - expected + 0x8000) % 0x10000 - 0x8000


def test_hsiao_columns_are_distinct_and_odd():
    assert len(set(model.HSIAO_COLUMNS)) == 26
    assert all(bin(column).count("1") in (3, 5) for column in model.HSIAO_COLUMNS)


def test_hsiao_corrects_every_single_error():
    rng = np.random.default_rng(1)
    for data in [0, (1 << 26) - 1] + rng.integers(0, 1 << 26, 50).tolist():
        word = model.hsiao_encode(data)
        assert model.hsiao_decode(word) == (data, "clean")
        for bit in range(32):
            assert model.hsiao_decode(word ^ 1 << bit) == (data, "single"), (data, bit)


def test_hsiao_detects_every_double_error():
    rng = np.random.default_rng(2)
    for data in [0] + rng.integers(0, 1 << 26, 10).tolist():
        word = model.hsiao_encode(data)
        for first in range(32):
            for second in range(first + 1, 32):
                _, kind = model.hsiao_decode(word ^ 1 << first ^ 1 << second)
                assert kind == "double", (data, first, second)


def test_cordic_vectoring_matches_atan2():
    rng = np.random.default_rng(3)
    worst = 0
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(2.0 ** 18, 2.0 ** 21)
        x = int(round(radius * math.cos(angle)))
        y = int(round(radius * math.sin(angle)))
        expected = round(math.atan2(y, x) / (2 * math.pi) * 65536) % 65536
        worst = max(worst, abs(angle_error(model.cordic_vector(x, y), expected)))
    assert worst <= 4, worst
    assert model.cordic_vector(0, 0) == 0


def test_cordic_rotation_matches_reference():
    rng = np.random.default_rng(4)
    gain = math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    worst_angle = 0
    worst_gain = 0.0
    for _ in range(2000):
        angle = int(rng.integers(0, 65536))
        start = rng.uniform(-math.pi, math.pi)
        radius = rng.uniform(2.0 ** 17, 2.0 ** 20)
        x = int(round(radius * math.cos(start)))
        y = int(round(radius * math.sin(start)))
        rotated_x, rotated_y = model.cordic_rotate(x, y, angle)
        turned = round((math.atan2(rotated_y, rotated_x) - math.atan2(y, x)) / (2 * math.pi) * 65536)
        worst_angle = max(worst_angle, abs(angle_error(turned % 65536, angle)))
        scale = math.hypot(rotated_x, rotated_y) / math.hypot(x, y)
        worst_gain = max(worst_gain, abs(scale / gain - 1))
    assert worst_angle <= 4, worst_angle
    assert worst_gain < 1e-4, worst_gain


def direct_correlation(intake, settings, carriers):
    """Per-carrier correlation written straight from the formulas, for valid samples only."""
    expected = {}
    runs = {}
    for sample in range(len(intake.line)):
        key = (int(intake.run[sample]), int(intake.carrier[sample]))
        runs.setdefault(key, []).append(sample)
    for (_, carrier), samples in runs.items():
        setup = settings[carrier]
        values = [(int(intake.i[s]), int(intake.q[s])) for s in samples]
        products = []
        for m, (i1, q1) in enumerate(values):
            if m < 2:
                products.append(None)
                continue
            i0, q0 = values[m - 2]
            pair = []
            for value in (i1 * i0 + q1 * q0, q1 * i0 - i1 * q0):
                if setup.shift:
                    value = (value + (1 << (setup.shift - 1))) >> setup.shift
                pair.append(max(-31, min(31, value)))
            products.append(pair)
        for m in range(64, len(values)):
            c_i = c_q = power = 0
            for k in range(32):
                i, q = products[m - 2 * (31 - k)]
                rotated_i, rotated_q = model.conj_power_of_j(i, q, setup.steps[k])
                c_i += rotated_i
                c_q += rotated_q
                power += i * i + q * q
            expected[samples[m]] = (c_i, c_q, power)
    return expected


def test_correlator_matches_direct_sum():
    carriers = 6
    rng = np.random.default_rng(5)
    length = 3000
    valid = (rng.random(length) > 0.1).astype(np.int64)
    tags = (np.cumsum(valid) - 1) % carriers
    tags[np.flatnonzero(valid)[1500]] = carriers + 3
    stim = (np.zeros(length, dtype=np.int64), valid, tags,
            rng.integers(-128, 128, length), rng.integers(-128, 128, length))
    registers = model.Registers(carriers)
    for carrier in range(carriers):
        base = model.CARRIER_BASE + 0x10 * carrier
        registers.write(base, int(rng.integers(0, 1 << 32)))
        registers.write(base + 4, int(rng.integers(0, 1 << 32)))
        registers.write(base + 8, int(rng.integers(0, 16)) << 8)
    settings = [registers.carrier(c) for c in range(carriers)]
    intake = model.run_intake(stim, carriers)
    correlation = model.correlate(intake, settings, carriers)
    expected = direct_correlation(intake, settings, carriers)
    assert intake.seq_errors == 1
    assert len(expected) > 1000, len(expected)
    assert set(np.flatnonzero(correlation.valid).tolist()) == set(expected)
    for sample, (c_i, c_q, power) in expected.items():
        got = tuple(int(value[sample]) for value in (correlation.c_i, correlation.c_q, correlation.power))
        assert got == (c_i, c_q, power), (sample, got, (c_i, c_q, power))


def clean_case(freq_deg, phase_deg, tau, parity):
    case = gen_cases.Case("clean", CARRIERS, 6, "one clean burst")
    case.strobe()
    case.stream_symbols(400)
    case.freeze()
    for _ in range(CARRIERS):
        case.add_carrier(80.0, 30.0)
    burst = case.add_burst(3, 200 * case.symbol_lines, parity=parity, freq_deg=freq_deg,
                           phase_deg=phase_deg, tau=tau)
    case.render()
    case.run(model.DEFAULT_SERVICE_CYCLES)
    return case, burst


def test_clean_burst_detected_and_estimated():
    for freq_deg, phase_deg, tau, parity in ((37.5, 100.0, 0.3, 1), (-58.0, -20.0, 0.8, 0)):
        case, burst = clean_case(freq_deg, phase_deg, tau, parity)
        end_line = case.line_of(3, burst.end_sample)
        assert case.result.detections in ([(3, end_line)], [(3, end_line - CARRIERS)]), case.result.detections

        estimate = case.result.estimates[0]
        fields = model.unpack_descriptor(estimate.descriptor)
        assert fields["carrier"] == 3 and fields["status"] == 0 and fields["sequence"] == 0
        assert fields["sym_count"] == burst.end_sample // 2
        assert fields["peak_phase"] == parity

        timing, freq, phase = case.accuracy(burst, estimate, burst.end_sample)
        assert abs(timing) < 0.25, timing
        assert abs(freq) < 0.3, freq
        assert abs(phase) < 2.0, phase


def test_hold_off_and_sequence_numbers():
    case = gen_cases.Case("repeat", CARRIERS, 7, "UW pairs that overlap")
    case.ctrl = 3
    case.strobe()
    case.stream_symbols(1300)
    case.freeze()
    for _ in range(CARRIERS):
        case.add_carrier(70.0, 30.0, threshold=40)
    for number in range(12):
        end = 100 + 90 * number
        for offset in (0, 26):
            case.add_burst(5, (end + offset) * case.symbol_lines, tau=0.5, preamble=0, data=0,
                           window=False)
    case.render()
    case.run(60)

    # Rebuild the flags from the crossings with a 65-sample hold-off
    intake = case.result.intake
    crossing = [int(intake.index[sample]) for sample in np.flatnonzero(case.result.candidates)]
    expected = []
    for index in crossing:
        if not expected or index > expected[-1] + 65:
            expected.append(index)
    held = [index for index in crossing if any(40 < index - flag <= 65 for flag in expected)]
    flags = case.result.flags
    assert len(held) >= 6, held
    assert [int(intake.index[flag.sample]) for flag in flags] == expected
    assert [flag.sequence for flag in flags] == [number % 8 for number in range(len(flags))]
    assert len(flags) >= 12, len(flags)


def test_crossing_before_a_strobe_uses_its_own_superframe():
    old = model.Superframe(0, 500, [model.Window(5, 40, 1, 1, load_line=10)])
    new = model.Superframe(500, 600, [model.Window(0, 0, 64, 0, load_line=520)])
    frames = [old, new]
    for lead in range(1, 13):
        assert model.window_open(frames, 5, 40, 500 - lead)
    assert not model.window_open(frames, 0, 0, 499)
    assert not model.window_open(frames, 5, 40, 540)


def test_stalled_lanes_hold_the_estimator():
    case = gen_cases.case_overrun(CARRIERS, 11)
    case.render()
    case.run(model.DEFAULT_SERVICE_CYCLES)
    flags = case.result.flags
    stop_line, resume_line = case.lanes
    held = flags[model.QUEUE_CAPACITY]
    assert case.result.counters["queue_full_count"] == 1
    assert held.push_cycle == resume_line and held.end_cycle < resume_line
    assert all(flag.push_cycle == flag.end_cycle for flag in flags[:model.QUEUE_CAPACITY])
    assert all(flag.start_cycle >= resume_line for flag in flags[model.QUEUE_CAPACITY + 1:]
               if flag.flag_cycle < resume_line)

    # Release never, and nothing after the hold comes out
    prepared = model.prepare(case.config, case.stim, CARRIERS)
    never, _, queue_full = model.run_flags(prepared, 100, (stop_line, None))
    assert queue_full == 1
    assert all(flag.push_cycle > len(case.stim[0]) for flag in never[model.QUEUE_CAPACITY:])


def test_word_index_runs_on_across_realignment():
    carriers = 6
    for error_round, skipped in ((9, 1), (10, 0)):
        # Break round error_round at carrier 3, then re-align
        tags = list(range(carriers)) * error_round + [0, 1, 2, 4, 5] + list(range(carriers)) * 4
        length = len(tags)
        stim = (np.zeros(length, dtype=np.int64), np.ones(length, dtype=np.int64),
                np.array(tags), np.zeros(length, dtype=np.int64), np.zeros(length, dtype=np.int64))
        intake = model.run_intake(stim, carriers)
        assert intake.seq_errors == 1
        first = int(np.flatnonzero(intake.run == 1)[0])
        assert int(intake.index[first]) == 0
        assert int(intake.word[first - 1]) == error_round // 2
        assert int(intake.word[first]) == error_round // 2 + skipped, (error_round, int(intake.word[first]))
        after = intake.word[first:first + 2 * carriers].tolist()
        assert after == [after[0]] * (2 * carriers), after


def test_realignment_cuts_open_records():
    case = gen_cases.case_realign_order(CARRIERS, 3)
    case.render()
    case.run(model.DEFAULT_SERVICE_CYCLES)
    assert not case.errors(), case.errors()
    for estimate in case.result.estimates[-2:]:
        fields = model.unpack_descriptor(estimate.descriptor)
        assert estimate.flag.cut and fields["status"] == 2
        assert estimate.peak == estimate.first
        assert fields["sym_count"] == int(case.result.intake.sym_count[estimate.first])
        assert (fields["frac"], fields["freq"], fields["phase"]) == (0, 0, 0)
    assert not any(estimate.flag.cut for estimate in case.result.estimates[:-2])

def test_generated_cases_reproduce():
    assert CASES.is_dir(), CASES
    folders = sorted(path for path in CASES.iterdir() if (path / "stim.hex").exists())
    assert folders, CASES
    for folder in folders:
        info = dict(line.split(" = ", 1) for line in (folder / "info.txt").read_text().splitlines()
                    if " = " in line)
        carriers = int(info["carriers"])
        assert carriers == CARRIERS, (folder.name, carriers)
        config, stim, lanes = model.read_case(folder, carriers)
        result = model.simulate(config, stim, carriers, int(info["service_cycles"]), lanes=lanes)
        detections = [carrier << 20 | line for carrier, line in result.detections]
        checks = [model.pack_register_check(*entry) for entry in model.expected_registers(result)]
        assert detections == model.read_hex(folder / "det.hex"), folder.name
        assert result.descriptors == model.read_hex(folder / "desc.hex"), folder.name
        assert checks == model.read_hex(folder / "regs.hex"), folder.name
        low, high = (int(value) for value in info["service_cycles_range"].split())
        assert low <= gen_cases.SERVICE_BOUND[0] and high >= gen_cases.SERVICE_BOUND[1], (folder.name, low, high)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        started = time.time()
        try:
            function()
            print(f"PASS {name} ({time.time() - started:.1f} s)", flush=True)
        except AssertionError as error:
            failures += 1
            print(f"FAIL {name}: {error}", flush=True)
    print(f"{len(tests) - failures} of {len(tests)} tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
