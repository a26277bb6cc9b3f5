#!/usr/bin/env python3
"""Copy a stitched netlist with one scan link broken."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--break", dest="kind", choices=["data", "enable", "cell"], required=True,
                    help="data: tie one flop's scan input low; enable: tie one flop's scan enable low; "
                         "cell: give one flop a cell name that the kit does not have")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# Pick the flop in the middle of the file
flops = list(re.finditer(r"\bsg13g2_sdf\w*\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", text, re.S))
if not flops:
    sys.exit(f"scan_break_link: no scan flop in {arguments.netlist}")
flop = flops[len(flops) // 2]
if arguments.kind == "cell":
    cell = re.match(r"sg13g2_sdf\w*", text[flop.start():]).group(0)
    with open(arguments.output, "w") as handle:
        handle.write(text[:flop.start()] + cell + "_unknown" + text[flop.start() + len(cell):])
    print(f"scan_break_link: {flop.group(1).strip()} made a {cell}_unknown")
    sys.exit(0)
pin = "SCD" if arguments.kind == "data" else "SCE"
connection = re.search(r"\." + pin + r"\(([^()]*)\)", flop.group(2))
if not connection or not connection.group(1).strip():
    sys.exit(f"scan_break_link: {flop.group(1).strip()} has no {pin} net")

# Tie that pin low
start = flop.start(2) + connection.start(1)
end = flop.start(2) + connection.end(1)
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + "1'b0" + text[end:])
print(f"scan_break_link: {pin} of {flop.group(1).strip()} tied low (was {connection.group(1).strip()})")
