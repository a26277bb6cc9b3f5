#!/usr/bin/env python3
"""Compare two timing models of the same block, pin by pin.

Usage: lib_compare.py OLD_LIB NEW_LIB [COUNT]

The two Liberty files must come from the same writer, so that their lines
pair up. The script prints how many delay, transition and constraint
tables changed, and the COUNT pins (12 unless given) whose tables changed
most, with the largest change of any value in ns. It stops when the files
do not pair up.
"""
import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    old = open(sys.argv[1]).read().split("\n")
    new = open(sys.argv[2]).read().split("\n")
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 12
    if len(old) != len(new):
        sys.exit("lib_compare: FAIL, %d lines against %d: the models do not pair up" % (len(old), len(new)))
    pin = kind = None
    tables = {}
    for a, b in zip(old, new):
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', a)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\b", a):
            kind = a.split("(")[0].strip()
            continue
        if a == b:
            continue
        if "values" in a and "values" in b:
            va = [float(x) for x in re.findall(r"-?\d+\.\d+", a)]
            vb = [float(x) for x in re.findall(r"-?\d+\.\d+", b)]
            if len(va) != len(vb):
                sys.exit("lib_compare: FAIL, a table of %s has %d values against %d" % (pin, len(va), len(vb)))
            change = max(abs(x - y) for x, y in zip(va, vb))
            tables[(pin, kind, len(tables))] = change
        elif a.split(":")[0] != b.split(":")[0]:
            sys.exit("lib_compare: FAIL, lines differ in kind: %r against %r" % (a.strip(), b.strip()))
    pins = {}
    for (name, _, _), change in tables.items():
        pins[name] = max(pins.get(name, 0.0), change)
    print("lib_compare: %d tables changed on %d pins" % (len(tables), len(pins)))
    for name, change in sorted(pins.items(), key=lambda item: -item[1])[:count]:
        print("  %-24s %.4f ns" % (name, change))


main()
