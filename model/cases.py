#!/usr/bin/env python3
# Testbench case generator

import argparse
import cmath
import math
import os
import random
import sys

import block
from block import (ADJACENCY, APB_WRITE, BEAT, CELL_ENABLE, CELL_ID, CELLS, COMMIT,
                   CORE_RESET, DISCARD_COUNT, DROP_COUNT, END, FLUSH, REPORT_COUNT,
                   SNAPSHOT_READ, TA_TOLERANCE, THRESHOLD, WAIT, WAIT_REPORTS,
                   WINDOW_COUNT)
from detector import ADJACENT_PAIRS, ta_distance
from hopping import GROUPS_PER_WINDOW, PREAMBLES, forward_offset, forward_subcarrier

COMMAND = "python3 model/cases.py --out tests/cases (make model-cases)"
DRAIN = 64
INIT_WAIT = 2200
RESET_CYCLES = 8
FLUSH_SETTLE = 1000
PAIRS = 24


def octaves(value):
    return round(value * 256)


def adjacency_bits(pairs):
    bits = 0
    for a, b in pairs:
        bits |= 1 << ADJACENT_PAIRS.index((min(a, b), max(a, b)))
    return bits


def tone_bits(value):
    i = max(-2048, min(2047, round(value.real)))
    q = max(-2048, min(2047, round(value.imag)))
    return (i & 0xFFF) | (q & 0xFFF) << 12


def encode(cell, group, pair, tones, window_end=False, start=False, parity=0):
    return (tone_bits(tones[0]) | tone_bits(tones[1]) << 24 | pair << 48 | group << 53
            | cell << 57 | int(window_end) << 60 | int(start) << 61 | parity << 62)


class Device:
    def __init__(self, identity, preamble, delay, amplitude, first_window, windows, views):
        self.identity = identity
        self.preamble = preamble
        self.delay = delay
        self.amplitude = amplitude
        self.first_window = first_window
        self.windows = windows
        self.views = views

    def tones(self, cell, window, phase):
        # Yield (group, subcarrier, value) for one window as the cell receives it
        position = window - self.first_window
        if cell not in self.views or not 0 <= position < self.windows:
            return
        gain, shift = self.views[cell]
        for group in range(GROUPS_PER_WINDOW):
            absolute = GROUPS_PER_WINDOW * position + group
            subcarrier = forward_subcarrier(self.identity, self.preamble, absolute)
            k = forward_offset(self.identity, self.preamble, absolute)
            angle = phase - 2 * math.pi * k * (self.delay + shift) / 32
            yield group, subcarrier, self.amplitude * gain * cmath.exp(1j * angle)


class Case:
    model_class = block.Block

    def __init__(self, name, summary, seed, ready_low=False):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.commands = []
        self.parity = 0
        self.ready_low = ready_low
        self.window = 0
        self.beats = 0
        self.notes = ""

    # Configuration
    def configure(self, enable, identities, adjacency=0, tolerance=0, threshold=0):
        self.write(CELL_ENABLE, enable)
        self.write(ADJACENCY, adjacency)
        self.write(TA_TOLERANCE, tolerance)
        self.write(THRESHOLD, threshold & 0xFFF)
        for cell, identity in enumerate(identities):
            self.write(CELL_ID[cell], identity)
        self.commit()

    def write(self, address, value):
        self.commands.append((APB_WRITE, address, value))

    def commit(self, wait=INIT_WAIT):
        self.commands.append((COMMIT, 0, 0))
        if wait:
            self.commands.append((WAIT, wait, 0))

    def drain(self):
        self.commands.append((WAIT, DRAIN, 0))

    def flush(self):
        self.drain()
        self.commands.append((FLUSH, 0, 0))

    def core_reset(self):
        self.drain()
        self.wait_reports()
        self.commands.append((CORE_RESET, RESET_CYCLES, 0))

    def wait_reports(self):
        self.commands.append((WAIT_REPORTS, None, 0))

    def prime(self, cell):
        # Send one beat of the other parity, which a core reset leaves unknown
        self.send([encode(cell, 0, 0, (0, 0), parity=1 - self.parity)])

    def send(self, beats):
        for data in beats:
            self.commands.append((BEAT, 0, data))
        self.beats += len(beats)

    # Tone synthesis
    def cell_beats(self, cell, devices, start, full, noise=0.0):
        tones = {}
        for device in devices:
            phase = self.random.uniform(0, 2 * math.pi)
            for group, subcarrier, value in device.tones(cell, self.window, phase):
                tones[(group, subcarrier)] = tones.get((group, subcarrier), 0) + value
        beats = []
        for group in range(GROUPS_PER_WINDOW):
            for pair in range(PAIRS):
                values = [tones.get((group, 2 * pair + half), 0) for half in (0, 1)]
                if noise:
                    values = [v + complex(self.random.gauss(0, noise), self.random.gauss(0, noise))
                              for v in values]
                if not full and not any(tone_bits(v) for v in values):
                    continue
                beats.append([cell, group, pair, values])
        if not beats or (beats[-1][1], beats[-1][2]) != (GROUPS_PER_WINDOW - 1, PAIRS - 1):
            beats.append([cell, GROUPS_PER_WINDOW - 1, PAIRS - 1, [0, 0]])
        last = len(beats) - 1
        return [encode(c, g, p, v, n == last, start, self.parity)
                for n, (c, g, p, v) in enumerate(beats)]

    def window_beats(self, starts, devices, full=False, noise=0.0):
        # Interleave the cells' beats, with starts mapping each cell to its bit 61
        lists = [self.cell_beats(cell, devices, starts[cell], full, noise)
                 for cell in sorted(starts)]
        merged = []
        for n in range(max(len(beats) for beats in lists)):
            merged += [beats[n] for beats in lists if n < len(beats)]
        return merged

    def next_window(self):
        self.window += 1
        self.parity ^= 1

    # Expected results
    def finish(self):
        self.drain()
        self.wait_reports()
        for address in (WINDOW_COUNT, REPORT_COUNT, DISCARD_COUNT, DROP_COUNT):
            self.commands.append((SNAPSHOT_READ, address, None))
        self.commands.append((END, 0, 0))
        model = self.model_class()
        filled = []
        for command, argument, data in self.commands:
            if command == WAIT_REPORTS and argument is None:
                argument = len(model.reports)
            if command == SNAPSHOT_READ:
                data = model.snapshot(argument)
            model.run([(command, argument, data)])
            filled.append((command, argument, data))
        self.commands = filled
        self.model = model
        return model

    def detections(self, after_reset=False):
        first = self.reset_reports() if after_reset else 0
        return [decode_report(r) for r in self.model.reports[first:] if not r >> 63]

    def reset_reports(self):
        # Count the reports taken before the last core reset
        count = 0
        first = 0
        for command, argument, _ in self.commands:
            if command == WAIT_REPORTS:
                count = argument
            if command == CORE_RESET:
                first = count
        return first

    def window_ends(self):
        return [decode_report(r) for r in self.model.reports if r >> 63]

    def write_files(self, folder):
        stim = os.path.join(folder, f"{self.name}.stim")
        with open(stim, "w") as handle:
            handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
            for command, argument, data in self.commands:
                handle.write(f"{command:02x}{argument & 0xFFFFFF:06x}{data & (2**64 - 1):016x}\n")
        expect = os.path.join(folder, f"{self.name}.expect")
        with open(expect, "w") as handle:
            handle.write(f"// Generated by {COMMAND}. Do not edit.\n")
            handle.write(f"{len(self.model.reports):016x}\n")
            for report in self.model.reports:
                handle.write(f"{report:016x}\n")
        return os.path.getsize(stim) + os.path.getsize(expect)


def decode_report(report):
    if report >> 63:
        return {"sent": report & 0xFFFF, "dropped": report >> 16 & 0xFFFF,
                "window": report >> 32 & 0xFFFF, "flushed": report >> 48 & 1}
    return {"metric": block.signed(report, 12), "advance": report >> 12 & 0x1F,
            "preamble": report >> 17 & 0x3F, "cell": report >> 23 & 0x7,
            "window": report >> 32 & 0xFFFF}


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def found(case, cell, preamble, window=None, after_reset=False):
    return [d for d in case.detections(after_reset) if d["cell"] == cell
            and d["preamble"] == preamble and (window is None or d["window"] == window)]


def random_devices(case, identity, count, first_window, windows, views, taken=()):
    preambles = case.random.sample([p for p in range(PREAMBLES) if p not in taken], count)
    devices = []
    for preamble in preambles:
        amplitude = 10 ** case.random.uniform(math.log10(300), math.log10(1500))
        delay = case.random.uniform(0, 12)
        devices.append(Device(identity, preamble, delay, amplitude, first_window, windows,
                              dict(views)))
    return devices


# Cases
def case_workload():
    case = Case("workload", "Three full six-cell windows back to back with noise, "
                "four-repetition transmissions and longer ones", seed=1)
    identities = [17, 17, 230, 230, 401, 503]
    ring = [(0, 1), (1, 2), (2, 3), (3, 4), (4, 5), (0, 5)]
    case.configure(0x3F, identities, adjacency_bits(ring), tolerance=2,
                   threshold=octaves(-2.5))
    case.prime(0)

    # Cells 0 and 1 share an identity and see each other's devices
    devices = []
    for first, windows in ((0, 2), (2, 1)):
        for cell, other in ((0, 1), (1, 0)):
            views = {cell: (1.0, 0.0), other: (case.random.uniform(0.2, 0.6),
                                               case.random.choice((-1.0, 0.0, 1.0)))}
            devices += random_devices(case, identities[cell], 2, first, windows, views,
                                      [d.preamble for d in devices if d.first_window == first])

    # Cells 2 and 3 run a new transmission in every window
    for first in range(3):
        taken = []
        for cell, other in ((2, 3), (3, 2)):
            views = {cell: (1.0, 0.0), other: (case.random.uniform(0.2, 0.6), 0.0)}
            new = random_devices(case, identities[cell], 3, first, 1, views, taken)
            taken += [d.preamble for d in new]
            devices += new

    # Cell 4 holds twelve repetitions, seen weakly by cell 5 under another identity
    devices += random_devices(case, identities[4], 5, 0, 3, {4: (1.0, 0.0), 5: (0.3, 0.0)})
    for first in range(3):
        devices += random_devices(case, identities[5], 4, first, 1, {5: (1.0, 0.0)})

    starts = [{0: True, 1: True, 2: True, 3: True, 4: True, 5: True},
              {0: False, 1: False, 2: True, 3: True, 4: False, 5: True},
              {0: True, 1: True, 2: True, 3: True, 4: False, 5: True}]
    for window in range(3):
        case.send(case.window_beats(starts[window], devices, full=True, noise=40.0))
        case.next_window()
    case.finish()

    require(len(case.window_ends()) == 3, "workload: expected three windows")
    missed = 0
    for device in devices:
        for window in range(device.first_window, device.first_window + device.windows):
            missed += not any(ta_distance(d["advance"], round(device.delay)) <= 1
                              for cell in device.views
                              for d in found(case, cell, device.preamble, window))
    case.notes = (f"{missed} of {sum(d.windows for d in devices)} device windows merged "
                  "into another report or below the threshold")
    return case


def case_delays():
    case = Case("delays", "Delays of 0 to 8 bins, one device per preamble, "
                "timing advance equal to the delay", seed=2)
    identities = [0, 88, 311, 0, 0, 0]
    case.configure(0x06, identities, tolerance=16, threshold=octaves(-3.0))
    case.prime(1)
    devices = []
    for cell in (1, 2):
        for delay in range(9):
            preamble = 5 * delay + cell
            devices.append(Device(identities[cell], preamble, float(delay), 900.0, 0, 1,
                                  {cell: (1.0, 0.0)}))
    case.send(case.window_beats({1: True, 2: True}, devices))
    case.next_window()
    case.finish()

    for device in devices:
        cell = next(iter(device.views))
        reports = found(case, cell, device.preamble)
        require([d["advance"] for d in reports] == [round(device.delay)],
                f"delays: cell {cell} preamble {device.preamble} reports {reports}")
    require(len(case.detections()) == len(devices), "delays: extra detections")
    return case


def case_metric_clamp():
    case = Case("metric_clamp", "Local maxima more than eight octaves below the total, "
                "reported at -8.0 with TA_TOLERANCE 0, then outranked by the main peak "
                "with TA_TOLERANCE 16", seed=3)
    identities = [0, 0, 0, 0, 142, 0]
    case.configure(0x10, identities, tolerance=0, threshold=-2048)
    case.prime(4)
    devices = [Device(142, preamble, 0.0, 1500.0, 0, 2, {4: (1.0, 0.0)})
               for preamble in (3, 20, 41)]
    case.send(case.window_beats({4: True}, devices))
    case.next_window()

    # Let every peak of a cell match so that only the main peak stays
    case.drain()
    case.write(TA_TOLERANCE, 16)
    case.commit(wait=0)
    case.send(case.window_beats({4: False}, devices))
    case.next_window()
    case.finish()

    first = [d for d in case.detections() if d["window"] == 0]
    clamped = {(cell, preamble, advance) for window, cell, preamble, advance, difference
               in case.model.trace if window == 0 and difference < -2048}
    require(any(d["metric"] == -2048 for d in first), "metric_clamp: no clamped report")
    require(any((d["cell"], d["preamble"], d["advance"]) in clamped for d in first),
            "metric_clamp: no report below -8.0 before the clamp")
    second = [d for d in case.detections() if d["window"] == 1]
    require(len(second) == 3 and all(d["advance"] == 0 and d["metric"] > -768 for d in second),
            f"metric_clamp: second window {second}")
    return case


def case_saturate():
    case = Case("saturate", "Repeated deliveries of two symbol groups until the "
                "accumulators saturate upwards and downwards", seed=4)
    identities = [5, 0, 0, 0, 0, 0]
    case.configure(0x01, identities, tolerance=16, threshold=-2048)
    case.prime(0)
    signs = [(1, 1), (1, -1), (-1, 1), (-1, -1)]

    def level(sign):
        return 2047 if sign > 0 else -2048

    def beats(group, count, flip=False):
        result = []
        for _ in range(count):
            for pair in range(PAIRS):
                values = []
                for half in (0, 1):
                    si, sq = signs[(pair + half + group) % 4]
                    if flip:
                        si, sq = -si, -sq
                    values.append(complex(level(si), level(sq)))
                result.append(encode(0, group, pair, values, start=True, parity=case.parity))
        return result

    # Saturate, then step back from the rails to show that no bin wrapped
    stream = beats(0, 20) + beats(6, 20) + beats(6, 3, flip=True)
    stream[-1] |= 1 << 60
    case.send(stream)
    case.next_window()
    case.finish()
    require(len(case.window_ends()) == 1, "saturate: expected one window")
    return case


def noise_window(case, cells, identities, preambles, start):
    # Fill the subcarriers of the given preambles with strong noise
    beats = {cell: [] for cell in cells}
    for cell in cells:
        for group in range(GROUPS_PER_WINDOW):
            pairs = sorted({forward_subcarrier(identities[cell], p, group) // 2
                            for p in preambles})
            for pair in pairs:
                values = [complex(case.random.gauss(0, 600), case.random.gauss(0, 600))
                          for _ in (0, 1)]
                beats[cell].append(encode(cell, group, pair, values, start=start,
                                          parity=case.parity))
        beats[cell][-1] |= 1 << 60
    merged = []
    for n in range(max(len(b) for b in beats.values())):
        merged += [beats[cell][n] for cell in cells if n < len(beats[cell])]
    return merged


def case_full_arbiter(cells, name, seed):
    count = "one cell" if len(cells) == 1 else "six cells"
    case = Case(name, f"Noise profiles in {count} with every peak above the threshold, "
                "so that the arbiter fills and drops detections", seed=seed, ready_low=True)
    identities = [12, 77, 150, 300, 420, 499]
    enable = sum(1 << cell for cell in cells)
    case.configure(enable, identities, tolerance=0, threshold=-2048)
    case.prime(cells[0])
    case.send(noise_window(case, cells, identities, range(8 if len(cells) == 1 else 5), True))
    case.next_window()
    case.finish()
    ends = case.window_ends()
    require(ends[0]["dropped"] > 0, f"{name}: no detection dropped")
    full = sum(1 for p in range(PREAMBLES)
               if sum(1 for d in case.detections() if d["preamble"] == p) == 8)
    require(full >= 4, f"{name}: only {full} full preambles")
    return case


def case_all_disabled():
    case = Case("all_disabled", "Every cell disabled, beats discarded, a flush with no "
                "window open, no report", seed=5)
    identities = [1, 2, 3, 4, 5, 6]
    case.configure(0x00, identities, threshold=octaves(-3.0))
    devices = [Device(identities[cell], 7 * cell, 2.0, 800.0, 0, 1, {cell: (1.0, 0.0)})
               for cell in range(CELLS)]
    case.send(case.window_beats({cell: True for cell in range(CELLS)}, devices))

    # Beats for cells 6 and 7 and for a pair above 23
    case.send([encode(6, 0, 0, (100, 100), parity=case.parity),
               encode(7, 3, 5, (100, 100), True, parity=case.parity),
               encode(0, 2, 24, (100, 100), parity=case.parity)])
    case.flush()
    case.next_window()
    case.send(case.window_beats({cell: False for cell in range(CELLS)}, devices))
    case.finish()
    require(not case.model.reports, "all_disabled: reports")
    require(case.model.snapshot(DISCARD_COUNT) == case.beats, "all_disabled: discard count")
    return case


def case_core_reset():
    case = Case("core_reset", "Core reset in window 2 of an eight-window transmission, "
                "discarded windows, then the next transmission start", seed=6)
    identities = [40, 41, 0, 0, 0, 0]
    case.configure(0x03, identities, adjacency_bits([(0, 1)]), tolerance=2,
                   threshold=octaves(-3.0))
    case.prime(0)
    devices = []
    for cell in (0, 1):
        devices += random_devices(case, identities[cell], 2, 0, 8, {cell: (1.0, 0.0)})
    for window in range(2):
        case.send(case.window_beats({0: window == 0, 1: window == 0}, devices))
        case.next_window()

    # Reset halfway through window 2 and commit the configuration again
    beats = case.window_beats({0: False, 1: False}, devices)
    case.send(beats[:len(beats) // 2])
    case.core_reset()
    case.commit()
    discarded_from = case.beats
    case.send(beats[len(beats) // 2:])
    case.next_window()
    for window in range(3, 8):
        case.send(case.window_beats({0: False, 1: False}, devices))
        case.next_window()

    # Start a new transmission
    discarded = case.beats - discarded_from
    later = []
    for cell in (0, 1):
        later += random_devices(case, identities[cell], 2, 8, 1, {cell: (1.0, 0.0)})
    case.send(case.window_beats({0: True, 1: True}, later))
    case.next_window()
    case.finish()

    require(case.model.snapshot(DISCARD_COUNT) == discarded, "core_reset: discard count")
    for device in later:
        cell = next(iter(device.views))
        require(found(case, cell, device.preamble, 5), f"core_reset: {device.preamble} missed")
    require(all(e["sent"] == 0 for e in case.window_ends()[2:7]),
            "core_reset: detections in discarded windows")
    return case


def case_flush_stalled():
    case = Case("flush_stalled", "Cell 2 stops in mid-window and CTRL.FLUSH closes the pool. "
                "Its late beats and a repeated beat of a closed cell are discarded, and the "
                "next window finds cell 2 one window on", seed=9)
    identities = [60, 61, 62, 0, 0, 0]
    case.configure(0x07, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(0)
    devices = []
    for cell in (0, 1, 2):
        devices += random_devices(case, identities[cell], 2, 0, 2, {cell: (1.0, 0.0)})

    # Stop cell 2 after twelve beats
    stalled = case.cell_beats(2, devices, True, full=False)
    case.send(stalled[:12])
    case.send(case.window_beats({0: True, 1: True}, devices))
    case.flush()

    # Offer the rest of cell 2's window once the flush has surely acted
    case.commands.append((WAIT, FLUSH_SETTLE, 0))
    case.send(stalled[12:])
    case.next_window()

    # Repeat a beat of cell 0 after its window-end beat
    closed = case.cell_beats(0, devices, False, full=False)
    case.send(closed + [closed[0]])
    case.send(case.window_beats({1: False, 2: False}, devices))
    case.next_window()
    case.finish()

    ends = case.window_ends()
    require([e["flushed"] for e in ends] == [1, 0], f"flush_stalled: {ends}")
    require(case.model.snapshot(DISCARD_COUNT) == 1 + len(stalled) - 12 + 1,
            "flush_stalled: discard count")
    for device in devices:
        cell = next(iter(device.views))
        require(found(case, cell, device.preamble, 1), f"flush_stalled: cell {cell} missed")
    return case


def case_enable_mid_transmission():
    case = Case("enable_mid_transmission", "Cell 1 enabled between windows of cell 0's "
                "four-window transmission, its beats discarded until its own start", seed=10)
    identities = [9, 10, 0, 0, 0, 0]
    case.configure(0x01, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(0)
    devices = random_devices(case, identities[0], 3, 0, 4, {0: (1.0, 0.0)})
    devices += random_devices(case, identities[1], 2, 0, 4, {1: (1.0, 0.0)})
    for window in range(2):
        case.send(case.window_beats({0: window == 0}, devices))
        case.next_window()

    # Enable cell 1 while no window is open
    case.drain()
    case.write(CELL_ENABLE, 0x03)
    case.commit()
    discarded = 1
    for window in range(2, 4):
        beats = case.window_beats({0: False, 1: False}, devices)
        discarded += sum(1 for data in beats if data >> 57 & 7 == 1)
        case.send(beats)
        case.next_window()

    later = []
    for cell in (0, 1):
        later += random_devices(case, identities[cell], 2, 4, 1, {cell: (1.0, 0.0)})
    case.send(case.window_beats({0: True, 1: True}, later))
    case.next_window()
    case.finish()

    require(len(case.window_ends()) == 5, "enable_mid_transmission: windows")
    require(case.model.snapshot(DISCARD_COUNT) == discarded,
            "enable_mid_transmission: discard count")
    require(not [d for d in case.detections() if d["cell"] == 1 and d["window"] < 4],
            "enable_mid_transmission: cell 1 reported before its start")
    for device in later:
        cell = next(iter(device.views))
        require(found(case, cell, device.preamble, 4), "enable_mid_transmission: missed")
    return case


def case_back_to_back():
    case = Case("back_to_back", "Three four-repetition transmissions back to back, "
                "each window restarting the sequence", seed=11)
    identities = [100, 200, 0, 0, 0, 0]
    case.configure(0x03, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(1)
    devices = []
    for window in range(3):
        for cell in (0, 1):
            devices += random_devices(case, identities[cell], 3, window, 1, {cell: (1.0, 0.0)})
        case.send(case.window_beats({0: True, 1: True}, devices))
        case.next_window()
    case.finish()
    for device in devices:
        cell = next(iter(device.views))
        require(found(case, cell, device.preamble, device.first_window),
                f"back_to_back: cell {cell} preamble {device.preamble} missed")
    return case


def case_reset_mid_window():
    case = Case("reset_mid_window", "Core reset in the middle of an interleaved window, "
                "the rest of that window discarded, cells still aligned after", seed=12)
    identities = [11, 12, 13, 0, 0, 0]
    case.configure(0x07, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(2)
    devices = []
    for cell in (0, 1):
        devices += random_devices(case, identities[cell], 2, 0, 2, {cell: (1.0, 0.0)})
    devices += random_devices(case, identities[2], 2, 0, 4, {2: (1.0, 0.0)})
    case.send(case.window_beats({0: True, 1: True, 2: True}, devices))
    case.next_window()

    # Reset with about 40% of window 1 taken
    beats = case.window_beats({0: False, 1: False, 2: False}, devices)
    cut = 2 * len(beats) // 5
    case.send(beats[:cut])
    case.core_reset()
    case.commit()
    case.send(beats[cut:])
    case.next_window()

    # New transmissions on cells 0 and 1, cell 2 still in its old one
    for cell in (0, 1):
        devices += random_devices(case, identities[cell], 2, 2, 2, {cell: (1.0, 0.0)})
    for window in range(2, 4):
        case.send(case.window_beats({0: window == 2, 1: window == 2, 2: False}, devices))
        case.next_window()
    devices += random_devices(case, identities[2], 2, 4, 1, {2: (1.0, 0.0)})
    case.send(case.window_beats({0: False, 1: False, 2: True}, devices))
    case.next_window()
    case.finish()

    require(len(case.window_ends()) == 4, f"reset_mid_window: {case.window_ends()}")
    require(not [d for d in case.detections(True) if d["cell"] == 2 and d["window"] < 2],
            "reset_mid_window: cell 2 reported without a valid pattern")
    for device in devices[6:]:
        cell = next(iter(device.views))
        for window in range(device.first_window, device.first_window + device.windows):
            require(found(case, cell, device.preamble, window - 2, after_reset=True),
                    f"reset_mid_window: cell {cell} preamble {device.preamble} missed")
    return case


def case_enable_mid_window():
    case = Case("enable_mid_window", "Cell 2 enabled by a commit in the middle of a window, "
                "applied after that window's transform", seed=13)
    identities = [51, 52, 53, 0, 0, 0]
    case.configure(0x03, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(0)
    devices = []
    for cell in (0, 1, 2):
        devices += random_devices(case, identities[cell], 2, 0, 2, {cell: (1.0, 0.0)})
    beats = case.window_beats({0: True, 1: True, 2: True}, devices)
    half = len(beats) // 2
    case.send(beats[:half])
    case.drain()
    case.write(CELL_ENABLE, 0x07)
    case.commit(wait=0)
    case.send(beats[half:])
    case.next_window()

    # Cell 2 starts a transmission in the next window
    devices += random_devices(case, identities[2], 2, 1, 1, {2: (1.0, 0.0)})
    case.send(case.window_beats({0: False, 1: False, 2: True}, devices))
    case.next_window()
    case.finish()

    require(not [d for d in case.detections() if d["cell"] == 2 and d["window"] == 0],
            "enable_mid_window: cell 2 reported in the window of the commit")
    for device in devices[-2:]:
        require(found(case, 2, device.preamble, 1), "enable_mid_window: cell 2 missed")
    return case


def case_commit_mid_window():
    case = Case("commit_mid_window", "A commit of THRESHOLD and CELL_ID1 in mid-window, "
                "before cell 1's first beat, applied after the transform", seed=14)
    identities = [21, 22, 0, 0, 0, 0]
    case.configure(0x03, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(0)
    devices = []
    for cell in (0, 1):
        devices += random_devices(case, identities[cell], 3, 0, 2, {cell: (1.0, 0.0)})
    case.send(case.window_beats({0: True}, devices))
    case.drain()
    case.write(THRESHOLD, octaves(-2.0) & 0xFFF)
    case.write(CELL_ID[1], 99)
    case.commit(wait=0)
    case.send(case.window_beats({1: True}, devices))
    case.next_window()

    # Cell 1 continues under the old identity and is discarded
    case.send(case.window_beats({0: False, 1: False}, devices))
    case.next_window()
    later = random_devices(case, 99, 3, 2, 1, {1: (1.0, 0.0)})
    case.send(case.window_beats({0: False, 1: True}, later))
    case.next_window()
    case.finish()

    first = case.detections()
    require(any(d["window"] == 0 and d["cell"] == 1 for d in first),
            "commit_mid_window: cell 1 beats after the commit not taken")
    require(any(d["window"] == 0 and d["metric"] < octaves(-2.0) for d in first),
            "commit_mid_window: no report between the two thresholds in window 0")
    require(all(d["metric"] >= octaves(-2.0) for d in first if d["window"] > 0),
            "commit_mid_window: old threshold used after the commit")
    require(not [d for d in first if d["cell"] == 1 and d["window"] == 1],
            "commit_mid_window: cell 1 reported with an invalid pattern")
    reported = {d["preamble"] for d in first if d["cell"] == 1 and d["window"] == 2}
    require(reported and reported <= {d.preamble for d in later},
            f"commit_mid_window: cell 1 under the new identity reports {reported}")
    return case


def case_missed_window():
    case = Case("missed_window", "Cell 1 misses window 1 of a four-window transmission, "
                "a flush closes the pool, and cell 1 goes on at window 2", seed=15)
    identities = [31, 32, 0, 0, 0, 0]
    case.configure(0x03, identities, tolerance=2, threshold=octaves(-3.0))
    case.prime(0)
    devices = []
    for cell in (0, 1):
        devices += random_devices(case, identities[cell], 3, 0, 4, {cell: (1.0, 0.0)})
    case.send(case.window_beats({0: True, 1: True}, devices))
    case.next_window()
    case.send(case.window_beats({0: False}, devices))
    case.flush()
    case.next_window()
    for window in range(2, 4):
        case.send(case.window_beats({0: False, 1: False}, devices))
        case.next_window()
    case.finish()

    require([e["flushed"] for e in case.window_ends()] == [0, 1, 0, 0], "missed_window: flush")
    for device in devices:
        cell = next(iter(device.views))
        for window in (2, 3):
            require(found(case, cell, device.preamble, window),
                    f"missed_window: cell {cell} preamble {device.preamble} window {window}")
    return case


def write_readme(folder, built):
    rows = [("Case", "Windows", "Beats", "Reports", "Content")]
    for case in built:
        summary = case.summary + (f" ({case.notes})" if case.notes else "")
        rows.append((f"``{case.name}``", str(len(case.window_ends())), str(case.beats),
                     str(len(case.model.reports)), summary))
    widths = [max(len(row[n]) for row in rows) for n in range(5)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(rows[0][n].ljust(widths[n]) for n in range(5)).rstrip(), rule]
    table += ["  ".join(row[n].ljust(widths[n]) for n in range(5)).rstrip() for row in rows[1:]]
    table.append(rule)
    longest = max(len(case.commands) for case in built)
    ready_low = " and ".join(f"``{case.name}``" for case in built if case.ready_low)
    text = f""".. Generated by {COMMAND}. Do not edit.

Testbench cases
===============

The reference model writes every case here as ``NAME.stim`` and ``NAME.expect``, in the format given in Tuolumne-NPRACH specification, section Verification. Each case writes and commits its configuration. Where a cell is enabled, it then sends one beat of the other parity, which is discarded, because the block drops the window in progress after a core reset. Each case ends by waiting for every report and reading ``WINDOW_COUNT``, ``REPORT_COUNT``, ``DISCARD_COUNT`` and ``DROP_COUNT`` through a snapshot.

{chr(10).join(table)}

The reports column counts every report in ``NAME.expect``, window-end reports included. In {ready_low}, hold ``report_ready`` low for a while, so that the report FIFO fills while the arbiter is full. The expected sequence does not change. The longest stimulus has {longest} lines, not counting its header.

To regenerate the cases and the schedule table after a change to the model, run ``make model-cases`` and commit the files that change.
"""
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", required=True, help="folder for NAME.stim and NAME.expect")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    builders = [case_workload, case_delays, case_metric_clamp, case_saturate,
                lambda: case_full_arbiter([3], "full_arbiter_one", 7),
                lambda: case_full_arbiter(list(range(CELLS)), "full_arbiter_six", 8),
                case_all_disabled, case_core_reset, case_flush_stalled,
                case_enable_mid_transmission, case_back_to_back, case_reset_mid_window,
                case_enable_mid_window, case_commit_mid_window, case_missed_window]
    total = 0
    built = []
    for builder in builders:
        case = builder()
        size = case.write_files(args.out)
        total += size
        built.append(case)
        print(f"{case.name}: {case.beats} beats, {len(case.model.reports)} reports, "
              f"{size // 1024} kB", flush=True)
    write_readme(args.out, built)
    print(f"wrote {len(built)} cases, {total // 1024} kB, to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
