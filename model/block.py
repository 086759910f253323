# Block-level reference model

from detector import Arbiter, detect
from hopping import PREAMBLES, SUBCARRIERS, inverse, window_offsets
from transform import sat16, transform

CELLS = 6

# Testbench commands
END = 0x00
BEAT = 0x01
APB_WRITE = 0x02
COMMIT = 0x03
WAIT = 0x04
FLUSH = 0x05
CORE_RESET = 0x06
WAIT_REPORTS = 0x07
SNAPSHOT_READ = 0x08

# APB registers
CELL_ENABLE = 0x008
ADJACENCY = 0x00C
TA_TOLERANCE = 0x010
THRESHOLD = 0x014
CELL_ID = [0x020 + 4 * n for n in range(CELLS)]
WINDOW_COUNT = 0x040
REPORT_COUNT = 0x044
DISCARD_COUNT = 0x048
DROP_COUNT = 0x04C

CONFIG_WIDTH = {CELL_ENABLE: 6, ADJACENCY: 15, TA_TOLERANCE: 5, THRESHOLD: 12,
                **{address: 9 for address in CELL_ID}}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beat_fields(data):
    return {
        "tones": [(signed(data, 12), signed(data >> 12, 12)),
                  (signed(data >> 24, 12), signed(data >> 36, 12))],
        "pair": data >> 48 & 0x1F,
        "group": data >> 53 & 0xF,
        "cell": data >> 57 & 0x7,
        "window_end": data >> 60 & 1,
        "start": data >> 61 & 1,
        "parity": data >> 62 & 1,
    }


def detection_report(cell, preamble, advance, value, window):
    return ((value & 0xFFF) | advance << 12 | preamble << 17 | cell << 23
            | (window & 0xFFFF) << 32)


def window_end_report(sent, dropped, window, flushed):
    return (1 << 63 | (sent & 0xFFFF) | (dropped & 0xFFFF) << 16
            | (window & 0xFFFF) << 32 | int(flushed) << 48)


class Config:
    def __init__(self):
        self.enable = 0
        self.adjacency = 0
        self.tolerance = 0
        self.threshold = 0
        self.identity = [0] * CELLS

    @classmethod
    def from_registers(cls, registers):
        config = cls()
        config.enable = registers[CELL_ENABLE]
        config.adjacency = registers[ADJACENCY]
        config.tolerance = registers[TA_TOLERANCE]
        config.threshold = signed(registers[THRESHOLD], 12)
        config.identity = [registers[address] for address in CELL_ID]
        return config

    def enabled(self, cell):
        return cell < CELLS and self.enable >> cell & 1


class Block:
    detect = staticmethod(detect)

    def __init__(self):
        self.registers = {address: 0 for address in CONFIG_WIDTH}
        self.reports = []
        self.trace = []
        self.core_reset()

    def core_reset(self):
        self.config = Config()
        self.pending = None
        self.valid = [False] * CELLS
        self.position = [0] * CELLS
        self.last_parity = None
        self.window_open = False
        self.buffers = [[[(0, 0)] * SUBCARRIERS for _ in range(PREAMBLES)]
                        for _ in range(CELLS)]
        self.counters = {WINDOW_COUNT: 0, REPORT_COUNT: 0, DISCARD_COUNT: 0, DROP_COUNT: 0}
        self.window_number = 0

    # Commands
    def run(self, commands):
        for command, argument, data in commands:
            if command == BEAT:
                self.beat(data)
            elif command == APB_WRITE:
                address = argument & 0xFFF
                self.registers[address] = data & ((1 << CONFIG_WIDTH[address]) - 1)
            elif command == COMMIT:
                self.commit()
            elif command == WAIT:
                pass
            elif command == FLUSH:
                if self.window_open:
                    self.close_pool(flushed=True)
            elif command == CORE_RESET:
                self.core_reset()
            elif command == WAIT_REPORTS:
                if argument != len(self.reports):
                    raise ValueError(f"wait for {argument} reports, model has {len(self.reports)}")
            elif command == SNAPSHOT_READ:
                if data != self.snapshot(argument):
                    raise ValueError(f"read {argument:#x} expects {data}, model has "
                                     f"{self.snapshot(argument)}")
            elif command == END:
                break
            else:
                raise ValueError(f"unknown command {command:#x}")
        return self.reports

    def snapshot(self, address):
        return self.counters[address] & 0xFFFF

    def commit(self):
        self.pending = Config.from_registers(self.registers)
        if not self.window_open:
            self.apply()

    def apply(self):
        new = self.pending
        self.pending = None
        for cell in range(CELLS):
            if new.enabled(cell) and not self.config.enabled(cell):
                self.valid[cell] = False
            if new.identity[cell] != self.config.identity[cell]:
                self.valid[cell] = False
        self.config = new

    # Tone ingress and window control
    def discard(self):
        self.counters[DISCARD_COUNT] += 1

    def beat(self, data):
        fields = beat_fields(data)
        cell = fields["cell"]
        if cell >= CELLS or fields["pair"] > 23 or not self.config.enabled(cell):
            self.discard()
            return

        # Take the first beat after a core reset as the last closed parity
        if self.last_parity is None:
            self.last_parity = fields["parity"]
            self.discard()
            return

        if not self.window_open:
            if fields["parity"] == self.last_parity:
                self.discard()
                return
            self.open_pool(fields["parity"])
        elif fields["parity"] != self.pool_parity:
            raise ValueError("beat of the next window while the pool window is open")

        if self.closed[cell]:
            self.discard()
            return

        if self.mode[cell] is None:
            self.mode[cell] = self.first_beat(cell, fields["start"])
            self.offsets[cell] = window_offsets(self.config.identity[cell], self.position[cell])

        if self.mode[cell] == "discard":
            self.discard()
        else:
            self.accumulate(cell, fields)

        if fields["window_end"]:
            self.closed[cell] = True
            if all(self.closed[c] for c in range(CELLS) if self.config.enabled(c)):
                self.close_pool(flushed=False)

    def first_beat(self, cell, start):
        # Let the cell's first beat in the pool window decide how the window is handled
        if start:
            self.valid[cell] = True
            self.position[cell] = 0
            return "accumulate"
        return "accumulate" if self.valid[cell] else "discard"

    def accumulate(self, cell, fields):
        group = fields["group"]
        offset = self.offsets[cell][group // 4]
        for half, (i, q) in enumerate(fields["tones"]):
            preamble, k = inverse(2 * fields["pair"] + half, group, offset)
            old_i, old_q = self.buffers[cell][preamble][k]
            self.buffers[cell][preamble][k] = (sat16(old_i + i), sat16(old_q + q))

    def open_pool(self, parity):
        self.window_open = True
        self.pool_parity = parity
        self.closed = [False] * CELLS
        self.mode = [None] * CELLS
        self.offsets = [None] * CELLS

    # Transform, detection and reports
    def advance_patterns(self, flushed):
        for cell in range(CELLS):
            if self.valid[cell]:
                self.position[cell] += 1

    def close_pool(self, flushed):
        config = self.config
        cells = [c for c in range(CELLS) if config.enabled(c)]
        sent = 0
        dropped = 0
        for preamble in range(PREAMBLES):
            arbiter = Arbiter(config.adjacency, config.tolerance)
            for cell in cells:
                bins = self.buffers[cell][preamble]
                detections = self.detect(transform(bins), config.threshold)
                for advance, value, _, difference in detections:
                    self.trace.append((self.window_number, cell, preamble, advance, difference))
                    arbiter.offer(cell, advance, value)
                self.buffers[cell][preamble] = [(0, 0)] * SUBCARRIERS
            for cell, advance, value in arbiter.flush():
                self.reports.append(detection_report(cell, preamble, advance, value,
                                                     self.window_number))
                sent += 1
            dropped += arbiter.dropped
        self.reports.append(window_end_report(sent, dropped, self.window_number, flushed))

        self.counters[WINDOW_COUNT] += 1
        self.counters[REPORT_COUNT] += sent
        self.counters[DROP_COUNT] += dropped
        self.window_number = (self.window_number + 1) & 0xFFFF
        self.advance_patterns(flushed)
        self.window_open = False
        self.last_parity = self.pool_parity
        if self.pending is not None:
            self.apply()
