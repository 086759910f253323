#!/usr/bin/env python3
# Butterfly schedule search

import argparse
import itertools
import os
import random
import re
import sys

from transform import butterfly, load_entries, transform, twiddle_rom

STAGES = 5
PER_STAGE = 16
RESULT_DELAY = 5
DETECTOR_CYCLES = 16

# Issue window in cycles for each lane count
ISSUE_CYCLES = {1: 80, 2: 40, 3: 31}


def butterfly_entries(stage, number):
    group = number >> stage
    position = number & ((1 << stage) - 1)
    upper = (group << (stage + 1)) + position
    lower = upper + (1 << stage)
    twiddle = position << (STAGES - 1 - stage)
    return upper, lower, twiddle


def predecessors(stage, number):
    if stage == 0:
        return ()
    writer = {}
    for previous in range(PER_STAGE):
        upper, lower, _ = butterfly_entries(stage - 1, previous)
        writer[upper] = previous
        writer[lower] = previous
    upper, lower, _ = butterfly_entries(stage, number)
    return tuple(sorted({(stage - 1, writer[upper]), (stage - 1, writer[lower])}))


def deadlines(issue_cycles):
    # Final butterfly k feeds bin k, which the detector reads in cycle issue_cycles + k/2.
    latest = {}
    for number in range(PER_STAGE):
        latest[(STAGES - 1, number)] = min(issue_cycles - 1,
                                           issue_cycles - RESULT_DELAY + number // 2)
    for stage in range(STAGES - 2, -1, -1):
        for number in range(PER_STAGE):
            latest[(stage, number)] = issue_cycles - 1
    for stage in range(STAGES - 1, 0, -1):
        for number in range(PER_STAGE):
            for before in predecessors(stage, number):
                latest[before] = min(latest[before],
                                     latest[(stage, number)] - RESULT_DELAY)
    return latest


class Search:
    def __init__(self, lanes, issue_cycles, node_limit=2_000_000):
        self.lanes = lanes
        self.issue_cycles = issue_cycles
        self.node_limit = node_limit
        self.nodes = 0
        self.all = [(s, n) for s in range(STAGES) for n in range(PER_STAGE)]
        self.before = {b: predecessors(*b) for b in self.all}
        self.latest = deadlines(issue_cycles)
        self.failed = set()

    def feasible(self, issued, cycle):
        # Check latest issue cycles against the earliest possible ones
        earliest = {}
        for b in self.all:
            if b in issued:
                continue
            time = cycle
            for p in self.before[b]:
                if p in issued:
                    time = max(time, issued[p] + RESULT_DELAY)
                else:
                    time = max(time, earliest[p] + RESULT_DELAY)
            if time > self.latest[b]:
                return False
            earliest[b] = time

        # Check lane capacity up to every deadline
        pending = sorted(self.latest[b] for b in self.all if b not in issued)
        for count, limit in enumerate(pending, start=1):
            if count > self.lanes * (limit - cycle + 1):
                return False
        return True

    def run(self):
        issued = {}
        if not self.feasible(issued, 0):
            return None
        if self.step(issued, 0):
            return issued
        return None

    def step(self, issued, cycle):
        if len(issued) == len(self.all):
            return True
        if cycle >= self.issue_cycles:
            return False
        self.nodes += 1
        if self.nodes > self.node_limit:
            raise RuntimeError("schedule search exceeded its node limit")

        # Skip states already shown to fail
        recent = tuple(sorted((b, t) for b, t in issued.items()
                              if t > cycle - RESULT_DELAY))
        key = (cycle, frozenset(issued), recent)
        if key in self.failed:
            return False

        ready = [b for b in self.all if b not in issued and
                 all(p in issued and issued[p] + RESULT_DELAY <= cycle
                     for p in self.before[b])]
        ready.sort(key=lambda b: (self.latest[b], b))
        width = min(self.lanes, len(ready))

        # Try earliest deadlines first, and never leave a lane idle with work ready
        for choice in itertools.combinations(ready, width):
            for b in choice:
                issued[b] = cycle
            if self.feasible(issued, cycle + 1) and self.step(issued, cycle + 1):
                return True
            for b in choice:
                del issued[b]
        self.failed.add(key)
        return False


def find_schedule(lanes, issue_cycles=None):
    if issue_cycles is None:
        issue_cycles = ISSUE_CYCLES[lanes]
    issued = Search(lanes, issue_cycles).run()
    if issued is None:
        return None
    return table_from_issue(issued)


def table_from_issue(issued):
    table = []
    by_cycle = {}
    for b, cycle in issued.items():
        by_cycle.setdefault(cycle, []).append(b)
    for cycle in sorted(by_cycle):
        for lane, (stage, number) in enumerate(sorted(by_cycle[cycle])):
            upper, lower, twiddle = butterfly_entries(stage, number)
            table.append({"cycle": cycle, "lane": lane, "stage": stage,
                          "number": number, "upper": upper, "lower": lower,
                          "twiddle": twiddle})
    return table


def check_schedule(table, lanes, issue_cycles):
    errors = []
    issue = {}

    # Check every entry against the butterfly it names
    for entry in table:
        if entry["number"] is None or not 0 <= entry["stage"] < STAGES:
            errors.append(f"cycle {entry['cycle']} lane {entry['lane']} names no butterfly")
            continue
        key = (entry["stage"], entry["number"])
        if key in issue:
            errors.append(f"butterfly {key} issued twice")
        issue[key] = entry["cycle"]
        upper, lower, twiddle = butterfly_entries(*key)
        if (entry["upper"], entry["lower"], entry["twiddle"]) != (upper, lower, twiddle):
            errors.append(f"butterfly {key} has wrong addresses or twiddle")
        if not 0 <= entry["lane"] < lanes:
            errors.append(f"butterfly {key} on lane {entry['lane']}")
        if not 0 <= entry["cycle"] < issue_cycles:
            errors.append(f"butterfly {key} issues in cycle {entry['cycle']}, "
                          f"outside 0 to {issue_cycles - 1}")
    for stage in range(STAGES):
        for number in range(PER_STAGE):
            if (stage, number) not in issue:
                errors.append(f"butterfly {(stage, number)} never issued")
    if errors:
        return errors

    # Check lane use per cycle
    slots = {}
    for entry in table:
        slot = (entry["cycle"], entry["lane"])
        if slot in slots:
            errors.append(f"cycle {slot[0]} lane {slot[1]} issues twice")
        slots[slot] = entry

    # Check read-after-write distances
    for (stage, number), cycle in issue.items():
        for before in predecessors(stage, number):
            if cycle - issue[before] < RESULT_DELAY:
                errors.append(f"butterfly {(stage, number)} in cycle {cycle} reads "
                              f"{before} issued in cycle {issue[before]}")

    # Check the detector read deadlines
    for number in range(PER_STAGE):
        limit = issue_cycles - RESULT_DELAY + number // 2
        cycle = issue[(STAGES - 1, number)]
        if cycle > limit:
            errors.append(f"final butterfly {number} in cycle {cycle}, "
                          f"later than {limit}")
    if errors:
        return errors

    # Run four candidates back to back through the register file
    return check_cadence(table, issue_cycles)


def simulate_cadence(table, issue_cycles, candidates):
    """Run back-to-back candidates cycle by cycle and return the bins that the detector reads.

    A read returns the entry as it was at the start of the cycle. The loader writes the
    next candidate's entries 2j and 2j+1 in the cycle in which the detector reads them.
    """
    rom = twiddle_rom()
    cadence = issue_cycles + DETECTOR_CYCLES
    registers = load_entries(candidates[0])
    writes = {}
    profiles = []
    errors = []
    by_cycle = {}
    for entry in table:
        by_cycle.setdefault(entry["cycle"], []).append(entry)

    for cycle in range(cadence * len(candidates) + RESULT_DELAY):
        index, local = divmod(cycle, cadence)

        # Issue butterflies and read the detector's bins
        if index < len(candidates):
            for entry in by_cycle.get(local, []):
                upper, lower = butterfly(registers[entry["upper"]], registers[entry["lower"]],
                                         rom[entry["twiddle"]])
                writes.setdefault(cycle + RESULT_DELAY - 1, []).extend(
                    [(entry["upper"], upper), (entry["lower"], lower)])
            if local >= issue_cycles:
                j = local - issue_cycles
                if j == 0:
                    profiles.append([None] * 32)
                profiles[-1][2 * j] = registers[2 * j]
                profiles[-1][2 * j + 1] = registers[2 * j + 1]
                if index + 1 < len(candidates):
                    following = load_entries(candidates[index + 1])
                    writes.setdefault(cycle, []).extend(
                        [(2 * j, following[2 * j]), (2 * j + 1, following[2 * j + 1])])

        # Write back at the end of the cycle
        landed = writes.pop(cycle, [])
        addresses = [address for address, _ in landed]
        if len(set(addresses)) != len(addresses):
            errors.append(f"two writes to one entry in cycle {cycle}")
        for address, value in landed:
            registers[address] = value
    return profiles, errors


def check_cadence(table, issue_cycles, count=4, seed=1):
    generator = random.Random(seed)
    candidates = [[(generator.randint(-20000, 20000), generator.randint(-20000, 20000))
                   for _ in range(12)] for _ in range(count)]
    profiles, errors = simulate_cadence(table, issue_cycles, candidates)
    for number, (profile, bins) in enumerate(zip(profiles, candidates)):
        if profile != transform(bins):
            errors.append(f"candidate {number}: detector reads differ from the transform")
    return errors


def plain_list_schedule(lanes):
    # Issue in stage order as soon as operands are ready, which ends a cycle late at two lanes
    issued = {}
    waiting = [(s, n) for s in range(STAGES) for n in range(PER_STAGE)]
    cycle = 0
    while waiting:
        chosen = []
        for b in waiting:
            if len(chosen) == lanes:
                break
            if all(p in issued and issued[p] + RESULT_DELAY <= cycle
                   for p in predecessors(*b)):
                chosen.append(b)
        for b in chosen:
            issued[b] = cycle
            waiting.remove(b)
        cycle += 1
    return table_from_issue(issued)


def verilog_include(tables, command):
    lines = [f"// Generated by {command}. Do not edit.",
             "// FFT butterfly schedule tables",
             "",
             "// Return {valid, stage[2:0], upper[4:0], lower[4:0], twiddle[3:0]}",
             "function automatic [17:0] fft_schedule;",
             "  input integer table_lanes;",
             "  input [6:0]   table_cycle;",
             "  input integer table_lane;",
             "  integer slot;",
             "  begin",
             "    slot = 4 * {25'd0, table_cycle} + table_lane;",
             "    fft_schedule = 18'd0;",
             "    case (table_lanes)"]
    for lanes in sorted(tables):
        lines += [f"      {lanes}: begin", "        case (slot)"]
        for e in tables[lanes]:
            lines.append(
                f"          4 * {e['cycle']} + {e['lane']}: "
                f"fft_schedule = {{1'b1, 3'd{e['stage']}, 5'd{e['upper']}, "
                f"5'd{e['lower']}, 4'd{e['twiddle']}}};")
        lines += ["          default: fft_schedule = 18'd0;", "        endcase", "      end"]
    lines += ["      default: fft_schedule = 18'd0;",
              "    endcase",
              "  end",
              "endfunction",
              ""]
    for name, label, values in (
            ("fft_issue_cycles", "Butterfly issue cycles per candidate", ISSUE_CYCLES),
            ("fft_cadence", "Candidate cadence in cycles",
             {lanes: ISSUE_CYCLES[lanes] + DETECTOR_CYCLES for lanes in ISSUE_CYCLES})):
        lines += [f"// {label}",
                  f"function automatic [6:0] {name};",
                  "  input integer table_lanes;",
                  "  begin",
                  "    case (table_lanes)"]
        for lanes in sorted(tables):
            lines.append(f"      {lanes}: {name} = 7'd{values[lanes]};")
        lines += [f"      default: {name} = 7'd0;",
                  "    endcase",
                  "  end",
                  "endfunction",
                  ""]
    return "\n".join(lines)


def read_include(text):
    # Rebuild the tables from the generated Verilog
    tables = {}
    lanes = None
    for line in text.splitlines():
        header = re.match(r"\s+(\d): begin$", line)
        if header:
            lanes = int(header.group(1))
            tables[lanes] = []
        entry = re.match(r"\s+4 \* (\d+) \+ (\d+): fft_schedule = "
                         r"\{1'b1, 3'd(\d+), 5'd(\d+), 5'd(\d+), 4'd(\d+)\};$", line)
        if entry:
            cycle, lane, stage, upper, lower, twiddle = (int(x) for x in entry.groups())
            number = next((n for n in range(PER_STAGE)
                           if butterfly_entries(stage, n)[:2] == (upper, lower)), None)
            tables[lanes].append({"cycle": cycle, "lane": lane, "stage": stage,
                                  "number": number, "upper": upper, "lower": lower,
                                  "twiddle": twiddle})
    return tables


def figures(table, issue_cycles):
    final = {e["number"]: e["cycle"] for e in table if e["stage"] == STAGES - 1}
    slack = min(issue_cycles - RESULT_DELAY + k // 2 - final[k] for k in final)
    stages = [(min(e["cycle"] for e in table if e["stage"] == s),
               max(e["cycle"] for e in table if e["stage"] == s)) for s in range(STAGES)]
    return slack, stages


def main():
    parser = argparse.ArgumentParser(description="Search and check the butterfly schedules.")
    parser.add_argument("--out", action="append", default=[],
                        help="folder for fft_schedule.vh (repeatable)")
    args = parser.parse_args()

    tables = {}
    failures = 0
    for lanes in (1, 2, 3):
        issue_cycles = ISSUE_CYCLES[lanes]
        print(f"searching lanes={lanes} issue window 0..{issue_cycles - 1}", flush=True)
        table = find_schedule(lanes, issue_cycles)
        if table is None:
            print(f"FAIL lanes={lanes}: no schedule fits")
            failures += 1
            continue
        errors = check_schedule(table, lanes, issue_cycles)
        for error in errors:
            print(f"FAIL lanes={lanes}: {error}")
        failures += bool(errors)
        last = max(e["cycle"] for e in table)
        slack, stages = figures(table, issue_cycles)
        print(f"lanes={lanes} last issue {last} cadence "
              f"{issue_cycles + DETECTOR_CYCLES} checks {'failed' if errors else 'passed'}")
        print(f"lanes={lanes} stage issue cycles "
              + " ".join(f"{first}-{final}" for first, final in stages)
              + f", least final-stage slack {slack}")
        tables[lanes] = table
    if failures:
        return 1

    command = "python3 model/schedule.py --out build/model --out model/generated (make model-cases)"
    text = verilog_include(tables, command)
    for folder in args.out:
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "fft_schedule.vh")
        with open(path, "w") as handle:
            handle.write(text)

        # Check the written tables, not only the ones in memory
        with open(path) as handle:
            written = read_include(handle.read())
        for lanes in tables:
            errors = check_schedule(written.get(lanes, []), lanes, ISSUE_CYCLES[lanes])
            if sorted(map(sorted_items, written.get(lanes, []))) != sorted(
                    map(sorted_items, tables[lanes])) or errors:
                print(f"FAIL {path}: lanes={lanes} table does not read back")
                failures += 1
        print(f"wrote {path}")
    return 1 if failures else 0


def sorted_items(entry):
    return tuple(sorted(entry.items()))


if __name__ == "__main__":
    sys.exit(main())
