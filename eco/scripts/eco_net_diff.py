#!/usr/bin/env python3
"""Sort the nets of an ECO'd DEF by how they differ from the start DEF.

Usage: eco_net_diff.py START_DEF FINAL_DEF

Prints the nets that are new, the nets of the start whose pins changed,
and the nets whose pins are the same but whose routing changed. It stops
when either DEF has no NETS section.
"""
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit("eco_net_diff: FAIL, %s has no NETS section" % path)
    found = {}
    for block in text[start:end].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if not name:
            continue
        head, _, route = block.partition("+")
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        found[name.group(1)] = (pins, route)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before, after = nets(sys.argv[1]), nets(sys.argv[2])
    new = [n for n in after if n not in before]
    pins = [n for n in after if n in before and before[n][0] != after[n][0]]
    routed = [n for n in after if n in before and before[n][0] == after[n][0] and before[n][1] != after[n][1]]
    gone = [n for n in before if n not in after]
    print("eco_net_diff: %d new, %d with changed pins, %d routed again with the same pins, %d removed"
          % (len(new), len(pins), len(routed), len(gone)))
    for label, names in (("new", new), ("changed pins", pins), ("routed again", routed), ("removed", gone)):
        for name in names:
            print("%s\t%s" % (label, name))


main()
