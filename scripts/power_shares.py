#!/usr/bin/env python3
# Power shares from sign-off's instance table
import argparse
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Instance names as the flow gives them, matched on the last part of a hierarchical name
HOLD = re.compile(r"hold\d+$")
TREE = re.compile(r"(clkbuf_\S+|clkload\d+|delaybuf_\S+|sram_clock_buffer_\d+|clock_gate_delay_\d+)$")


def fail(message):
    print("power_shares: " + message, file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        handle = open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))
    rows = []
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail("%s: line 1 is not the instance table's header" % path)
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail("%s: line %d has %d fields, expected %d" % (path, number, len(fields), len(HEADER)))
            try:
                total = float(fields[5])
            except ValueError:
                fail("%s: line %d has no number in total_w (%r)" % (path, number, fields[5]))
            rows.append((fields[0], fields[1], total))
    if not rows:
        fail("%s: no instances" % path)
    return rows


def group_of(name, cell):
    leaf = name.rsplit("/", 1)[-1]
    if HOLD.match(leaf):
        return "hold buffers"
    if TREE.match(leaf):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates (ICG)"
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer and clock-tree shares of sign-off's power.")
    parser.add_argument("table", nargs="+", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW",
                        help="power that sign-off adds to each instance of a macro ([power] macro_mw)")
    arguments = parser.parse_args()

    # Parse the macro allowances
    allowance = {}
    for item in arguments.macro_mw:
        cell, _, value = item.partition("=")
        try:
            allowance[cell] = float(value) * 1e-3
        except ValueError:
            fail("--macro-mw %r is not CELL=MW" % item)

    for path in arguments.table:
        print("reading %s" % path)
        rows = read_table(path)

        # Add sign-off's allowance to each macro instance, which the table leaves out
        rows = [(name, cell, power + allowance.get(cell, 0.0)) for name, cell, power in rows]
        missing = [cell for cell in allowance if not any(row[1] == cell for row in rows)]
        if missing:
            fail("%s: no instance of %s" % (path, ", ".join(missing)))
        total = sum(power for _, _, power in rows)
        if total <= 0:
            fail("%s: total power is not positive" % path)

        # Sum each group
        sums = {"hold buffers": [0, 0.0], "clock tree buffers": [0, 0.0], "clock gates (ICG)": [0, 0.0]}
        for name, cell, power in rows:
            group = group_of(name, cell)
            if group:
                sums[group][0] += 1
                sums[group][1] += power

        # Print the shares
        print("  %-22s %7s %9s %7s" % ("group", "count", "mW", "%"))
        print("  %-22s %7d %9.3f %7.2f" % ("total", len(rows), total * 1e3, 100.0))
        for group, (count, power) in sums.items():
            print("  %-22s %7d %9.3f %7.2f" % (group, count, power * 1e3, 100.0 * power / total))
        tree = sums["clock tree buffers"][1] + sums["clock gates (ICG)"][1]
        print("  %-22s %7s %9.3f %7.2f" % ("clock tree with ICGs", "", tree * 1e3, 100.0 * tree / total))


if __name__ == "__main__":
    main()
