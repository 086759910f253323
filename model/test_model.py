#!/usr/bin/env python3
# Reference model unit tests

import cmath
import math
import random
import sys

import block
import cases
import detector
import hopping
import schedule
import transform

results = {"passed": 0, "failed": 0}


def run(name, function):
    try:
        function()
    except AssertionError as error:
        results["failed"] += 1
        print(f"FAIL {name}: {error}", flush=True)
        return
    results["passed"] += 1
    print(f"ok   {name}", flush=True)


def expect_fail(check, *arguments):
    """Assert that a check rejects a bad input."""
    try:
        check(*arguments)
    except AssertionError:
        return
    raise AssertionError(f"{check.__name__} accepted a bad input")


# Gold sequence
def gold_by_lists(c_init, count):
    # Step both registers as written in section 7.2
    length = count + hopping.NC + 31
    x1 = [1] + [0] * 30 + [0] * (length - 31)
    x2 = [(c_init >> n) & 1 for n in range(31)] + [0] * (length - 31)
    for n in range(length - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + hopping.NC] + x2[n + hopping.NC]) % 2 for n in range(count)]


def poly_power_mod(exponent, taps):
    # Compute x^exponent mod (x^31 + sum of x^tap) over GF(2)
    modulus = (1 << 31) | sum(1 << t for t in taps)

    def multiply(a, b):
        product = 0
        while b:
            if b & 1:
                product ^= a
            b >>= 1
            a <<= 1
        for bit in range(product.bit_length() - 1, 30, -1):
            if product >> bit & 1:
                product ^= modulus << (bit - 31)
        return product

    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = multiply(result, base)
        base = multiply(base, base)
        exponent >>= 1
    return result


def gold_by_jump(c_init, n):
    # Take each register's output as a linear form of its initial state
    x1 = poly_power_mod(n + hopping.NC, (3, 0)) & 1
    form = poly_power_mod(n + hopping.NC, (3, 2, 1, 0))
    x2 = bin(form & c_init).count("1") & 1
    return x1 ^ x2


def check_gold(sequence_of, c_init, count):
    model = sequence_of(c_init, count)
    lists = gold_by_lists(c_init, count)
    assert model == lists, f"c_init {c_init}: differs from the list LFSR"
    for n in (0, 1, 31, 100, count - 1):
        assert model[n] == gold_by_jump(c_init, n), \
            f"c_init {c_init}: c({n}) differs from x^n mod p"


def model_gold(c_init, count):
    return hopping.GoldSequence(c_init).bits(count)


def broken_gold(c_init, count):
    bits = model_gold(c_init, count)
    bits[17] ^= 1
    return bits


def test_gold():
    for c_init in (0, 1, 2, 0x155, 503, 511):
        check_gold(model_gold, c_init, 200)
    expect_fail(check_gold, broken_gold, 0, 200)


# Hop mapping
def check_round_trip(c_init, window, offset_of):
    offsets = offset_of(c_init, window)
    for group in range(hopping.GROUPS_PER_WINDOW):
        seen = set()
        for preamble in range(hopping.PREAMBLES):
            absolute = 16 * window + group
            subcarrier = hopping.forward_subcarrier(c_init, preamble, absolute)
            k = hopping.forward_offset(c_init, preamble, absolute)
            found = hopping.inverse(subcarrier, group, offsets[group // 4])
            assert found == (preamble, k), (f"c_init {c_init} window {window} group {group} "
                                            f"preamble {preamble}: inverse gives {found}")
            seen.add(subcarrier)
        assert len(seen) == hopping.PREAMBLES, "two preambles share a subcarrier"


def offsets_without_restart(c_init, window):
    # Use f(0) in the first group, which the standard replaces by n0
    f = hopping.offsets(c_init, 4 * window + 4)
    return tuple(f[4 * window + r] for r in range(4))


def test_hop_mapping():
    for c_init in (0, 1, 77, 256, 503):
        for window in range(3):
            check_round_trip(c_init, window, hopping.window_offsets)
    expect_fail(check_round_trip, 1, 0, offsets_without_restart)


# Transform
def float_transform(bins):
    values = [complex(i, q) for i, q in bins] + [0] * (transform.POINTS - len(bins))
    return [sum(values[k] * cmath.exp(-2j * math.pi * k * n / 32) for k in range(32)) / 32
            for n in range(32)]


def check_transform(run_transform, trials):
    generator = random.Random(5)
    worst = 0.0
    for _ in range(trials):
        bins = [(generator.randint(-16000, 16000), generator.randint(-16000, 16000))
                for _ in range(transform.BINS)]
        exact = float_transform(bins)
        for value, reference in zip(run_transform(bins), exact):
            worst = max(worst, abs(value[0] - reference.real), abs(value[1] - reference.imag))
    assert worst <= 2.0, f"error {worst:.2f} LSB against the float DFT"
    return worst


def broken_transform(bins):
    saved = transform.twiddle_rom
    rom = saved()
    rom[3] = (rom[3][0], -rom[3][1])
    transform.twiddle_rom = lambda: rom
    try:
        return transform.transform(bins)
    finally:
        transform.twiddle_rom = saved


def test_transform():
    rom = transform.twiddle_rom()
    assert rom[0] == (32767, 0), f"W^0 is {rom[0]}"
    assert rom[8] == (0, -32768), f"W^8 is {rom[8]}"
    assert rom[4] == (23170, -23170), f"W^4 is {rom[4]}"
    worst = check_transform(transform.transform, 200)
    print(f"     worst error {worst:.3f} LSB over 200 random candidates")
    expect_fail(check_transform, broken_transform, 20)


def test_butterfly_rounding():
    # Halve with round half up, and saturate
    assert transform.butterfly((1, 0), (0, 0), (32767, 0)) == ((1, 0), (1, 0))
    assert transform.butterfly((-1, 0), (0, 0), (32767, 0)) == ((0, 0), (0, 0))
    assert transform.butterfly((3, -3), (0, 0), (32767, 0)) == ((2, -1), (2, -1))
    top, bottom = transform.butterfly((32767, -32768), (32767, 32767), (30274, -12540))
    assert top == (32767, -7517), f"top {top}"
    assert bottom == (-5023, -25251), f"bottom {bottom}"
    top, bottom = transform.butterfly((-32768, 32767), (32767, 32767), (30274, -12540))
    assert top == (5022, 25250) and bottom == (-32768, 7517), f"{top} {bottom}"


# Metric
def check_metric(metric_of):
    cases = [((1 << 21), (1 << 30), -2048),
             ((1 << 22), (1 << 30), -2048),
             (1, (1 << 36), -2048),
             ((1 << 22) + 1, (1 << 30) + 5, -2048),
             ((3 << 22), (1 << 30), -1664),
             ((1 << 30), (1 << 31), -256),
             ((1 << 31) - 1, (1 << 31) - 1, 0)]
    for peak, total, expected in cases:
        value = metric_of(peak, total)
        assert value == expected, f"metric({peak}, {total}) = {value}, expected {expected}"


def wrapped_metric(peak, total):
    return block.signed(detector.raw_difference(peak, total), 12)


def test_metric():
    assert detector.linear_log2(1) == 0
    assert detector.linear_log2(3) == 256 + 128
    assert detector.linear_log2(0x1FF) == 8 * 256 + 0xFF
    assert detector.linear_log2((1 << 36) + (1 << 35)) == 36 * 256 + 128
    assert detector.raw_difference(1 << 21, 1 << 30) == -2304
    check_metric(detector.metric)
    expect_fail(check_metric, wrapped_metric)


# Timing advance
def delayed_bins(delay, amplitude=4000):
    return [(round(amplitude * math.cos(-2 * math.pi * k * delay / 32)),
             round(amplitude * math.sin(-2 * math.pi * k * delay / 32)))
            for k in range(transform.BINS)]


def check_timing_advance(advance_of):
    for delay in range(9):
        detections = detector.detect(transform.transform(delayed_bins(delay)), -2048)
        strongest = max(detections, key=lambda d: d[1])
        assert advance_of(strongest) == delay, (f"delay {delay}: timing advance "
                                                f"{advance_of(strongest)}")


def test_timing_advance():
    check_timing_advance(lambda detection: detection[0])
    expect_fail(check_timing_advance, lambda detection: detection[2])


# Arbiter
def check_arbiter(arbiter_class):
    # Cells 0 and 1 adjacent, tolerance 2
    arbiter = arbiter_class(adjacency=1, tolerance=2)
    arbiter.offer(0, 5, -500)
    arbiter.offer(2, 5, -400)
    arbiter.offer(1, 31, -600)
    arbiter.offer(1, 7, -300)
    assert arbiter.slots[:3] == [(1, 7, -300), (2, 5, -400), (1, 31, -600)], arbiter.slots
    arbiter.offer(0, 1, -300)
    assert arbiter.slots[3] is None, "a tie must keep the entry"
    arbiter.offer(0, 1, -200)
    assert arbiter.slots[2] == (0, 1, -200), arbiter.slots
    arbiter.offer(1, 6, -100)
    assert arbiter.slots[:3] == [(1, 6, -100), (2, 5, -400), (0, 1, -200)], arbiter.slots

    # Fill every slot, then drop
    arbiter = arbiter_class(adjacency=0, tolerance=0)
    for advance in range(10):
        arbiter.offer(3, 3 * advance, -1000)
    assert arbiter.dropped == 2, f"dropped {arbiter.dropped}"
    assert [entry[1] for entry in arbiter.flush()] == [3 * n for n in range(8)]

    # Replace two entries and free the higher slot
    arbiter = arbiter_class(adjacency=0x7FFF, tolerance=3)
    arbiter.offer(0, 10, -900)
    arbiter.offer(4, 16, -900)
    arbiter.offer(5, 13, -100)
    assert arbiter.slots[:2] == [(5, 13, -100), None], arbiter.slots
    arbiter.offer(2, 20, -50)
    assert arbiter.slots[:2] == [(5, 13, -100), (2, 20, -50)], arbiter.slots


class ArbiterKeepingOthers(detector.Arbiter):
    def offer(self, cell, advance, value):
        matches = [n for n, entry in enumerate(self.slots) if entry is not None
                   and self.adjacent(entry[0], cell)
                   and detector.ta_distance(entry[1], advance) <= self.tolerance]
        if matches:
            if all(value > self.slots[n][2] for n in matches):
                self.slots[matches[0]] = (cell, advance, value)
            return
        super().offer(cell, advance, value)


def test_arbiter():
    check_arbiter(detector.Arbiter)
    expect_fail(check_arbiter, ArbiterKeepingOthers)


# Schedule
def check_table(table, lanes):
    errors = schedule.check_schedule(table, lanes, schedule.ISSUE_CYCLES[lanes])
    assert not errors, f"lanes={lanes}: {errors[0]}"
    errors = schedule.check_cadence(table, schedule.ISSUE_CYCLES[lanes], count=12, seed=lanes)
    assert not errors, f"lanes={lanes}: {errors[0]}"


def swapped_earlier(table):
    # Swap the butterfly with the least slack with one issued early enough to break it
    issue = {(e["stage"], e["number"]): e["cycle"] for e in table}
    slack = []
    for entry in table:
        before = schedule.predecessors(entry["stage"], entry["number"])
        if before:
            slack.append((min(entry["cycle"] - issue[b] for b in before), entry["cycle"], entry))
    for distance, _, entry in sorted(slack, key=lambda item: item[:2]):
        target = entry["cycle"] - (distance - schedule.RESULT_DELAY + 1)
        other = next((e for e in table if e["cycle"] == target), None)
        if other is None:
            continue
        changed = [dict(e) for e in table]
        for e in changed:
            if (e["stage"], e["number"]) == (entry["stage"], entry["number"]):
                e["cycle"], e["lane"] = other["cycle"], other["lane"]
            elif (e["stage"], e["number"]) == (other["stage"], other["number"]):
                e["cycle"], e["lane"] = entry["cycle"], entry["lane"]
        return changed
    raise AssertionError("no butterfly to swap")


def check_raw(table, lanes):
    errors = schedule.check_schedule(table, lanes, schedule.ISSUE_CYCLES[lanes])
    reads = [error for error in errors if " reads " in error]
    assert not reads, f"lanes={lanes}: {reads[0]}"


def check_include(text):
    written = schedule.read_include(text)
    for lanes in (1, 2, 3):
        errors = schedule.check_schedule(written[lanes], lanes, schedule.ISSUE_CYCLES[lanes])
        assert not errors, f"lanes={lanes} read back: {errors[0]}"


def test_schedule():
    for lanes in (1, 2, 3):
        table = schedule.find_schedule(lanes)
        assert table is not None, f"lanes={lanes}: search found no table"
        check_table(table, lanes)
        last = max(entry["cycle"] for entry in table)
        print(f"     lanes={lanes}: last issue in cycle {last}, "
              f"cadence {schedule.ISSUE_CYCLES[lanes] + schedule.DETECTOR_CYCLES}")

        # Break one read-after-write distance
        check_raw(table, lanes)
        expect_fail(check_raw, swapped_earlier(table), lanes)

    # A stage-major list schedule misses the two-lane issue window
    expect_fail(check_table, schedule.plain_list_schedule(2), 2)

    # Read the generated Verilog back, then once with one address changed
    tables = {lanes: schedule.find_schedule(lanes) for lanes in (1, 2, 3)}
    text = schedule.verilog_include(tables, "test")
    check_include(text)
    expect_fail(check_include, text.replace("5'd0, 5'd1, 4'd0}", "5'd0, 5'd2, 4'd0}", 1))

    # Let the cadence run alone see a read that comes too early
    table = schedule.find_schedule(2)
    errors = schedule.check_cadence(swapped_earlier(table), schedule.ISSUE_CYCLES[2])
    assert errors, "the cadence run accepted a read before its write-back"


# Beat format and block
def test_block_detection():
    config = {block.CELL_ENABLE: 1, block.THRESHOLD: (-768) & 0xFFF, block.TA_TOLERANCE: 16,
              block.CELL_ID[0]: 123}
    commands = [(block.APB_WRITE, address, value) for address, value in config.items()]
    commands.append((block.COMMIT, 0, 0))
    commands.append((block.BEAT, 0, 1 << 62))
    preamble, delay = 29, 3
    for group in range(16):
        subcarrier = hopping.forward_subcarrier(123, preamble, group)
        k = hopping.forward_offset(123, preamble, group)
        angle = -2 * math.pi * k * delay / 32
        tone = (round(900 * math.cos(angle)) & 0xFFF) | (round(900 * math.sin(angle)) & 0xFFF) << 12
        data = tone << (24 * (subcarrier & 1)) | (subcarrier >> 1) << 48 | group << 53 | 1 << 61
        if group == 15:
            data |= 1 << 60
        commands.append((block.BEAT, 0, data))
    model = block.Block()
    reports = model.run(commands)
    detections = [r for r in reports if not r >> 63]
    assert len(detections) == 1, f"{len(detections)} detections"
    report = detections[0]
    assert (report >> 17 & 0x3F, report >> 12 & 0x1F) == (preamble, delay), f"report {report:016x}"
    assert reports[-1] == block.window_end_report(1, 0, 0, False), f"{reports[-1]:016x}"
    assert model.snapshot(block.DISCARD_COUNT) == 1


# Cases against the faults of the design review
def wrapped_detect(profile, threshold):
    power = detector.powers(profile)
    total = sum(power)
    found = []
    for b in detector.peaks(power) if total else []:
        difference = detector.raw_difference(power[b], total)
        value = block.signed(difference, 12)
        if value >= threshold:
            found.append(((32 - b) % 32, value, b, difference))
    return found


def unsigned_advance_detect(profile, threshold):
    return [(b, value, b, difference)
            for _, value, b, difference in detector.detect(profile, threshold)]


class WrappedMetric(block.Block):
    detect = staticmethod(wrapped_detect)


class PeakBinAsAdvance(block.Block):
    detect = staticmethod(unsigned_advance_detect)


class NoPatternValid(block.Block):
    def first_beat(self, cell, start):
        self.valid[cell] = True
        return super().first_beat(cell, start)


class RestartOnlyWhenInvalid(block.Block):
    def first_beat(self, cell, start):
        return super().first_beat(cell, start and not self.valid[cell])


class HoldOnFlush(block.Block):
    def advance_patterns(self, flushed):
        if not flushed:
            super().advance_patterns(flushed)


class DiscardedEndOpen(block.Block):
    def beat(self, data):
        fields = block.beat_fields(data)
        cell = fields["cell"]
        if (fields["window_end"] and self.window_open and cell < block.CELLS
                and self.mode[cell] == "discard"):
            data &= ~(1 << 60)
        super().beat(data)


def check_case_catches(builder, model_class):
    saved = cases.Case.model_class
    cases.Case.model_class = model_class
    try:
        builder()
    except (AssertionError, ValueError):
        return
    finally:
        cases.Case.model_class = saved
    raise AssertionError(f"{builder.__name__} passes with {model_class.__name__}")


def test_cases_catch_faults():
    faults = [(cases.case_metric_clamp, WrappedMetric),
              (cases.case_delays, PeakBinAsAdvance),
              (cases.case_core_reset, NoPatternValid),
              (cases.case_back_to_back, RestartOnlyWhenInvalid),
              (cases.case_missed_window, HoldOnFlush),
              (cases.case_flush_stalled, HoldOnFlush),
              (cases.case_enable_mid_transmission, DiscardedEndOpen)]
    for builder, model_class in faults:
        builder()
        check_case_catches(builder, model_class)
        print(f"     {builder.__name__[5:]} passes and fails under {model_class.__name__}")
    expect_fail(check_case_catches, cases.case_delays, block.Block)


def main():
    tests = [("gold sequence", test_gold),
             ("hop mapping forward and inverse", test_hop_mapping),
             ("transform against a float DFT", test_transform),
             ("butterfly rounding and saturation", test_butterfly_rounding),
             ("metric clamp at -8.0", test_metric),
             ("timing advance for delays 0 to 8", test_timing_advance),
             ("arbiter rules", test_arbiter),
             ("butterfly schedules", test_schedule),
             ("block detection", test_block_detection),
             ("cases against review faults", test_cases_catch_faults)]
    for name, function in tests:
        run(name, function)
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
