#!/usr/bin/env python3
# Small two-level design for the flat checks

import os
import sys

# A top flop behind a long clock buffer chain breaks the insertion and skew
# limits, and a long data chain inside each partition breaks setup at 2 ns.
CLOCK_CHAIN = 60
DATA_CHAIN = 40
PARTITIONS = 4
RING_CHAIN = 20


class Netlist:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.cells = []
        self.nets = {}

    def cell(self, master, name, pins):
        self.cells.append((master, name, pins))
        for pin, (net, direction) in pins.items():
            self.nets.setdefault(net, []).append((f"{name}:{pin}", direction))

    def port(self, net, direction):
        # A port drives the inside net when it is an input
        self.nets.setdefault(net, []).append((net, "O" if direction == "input" else "I"))

    def verilog(self):
        lines = [f"module {self.name} ({', '.join(name for name, _ in self.ports)});"]
        for name, direction in self.ports:
            lines.append(f" {direction} {name};")
        for net in sorted(self.nets):
            if net not in dict(self.ports):
                lines.append(f" wire {net};")
        for master, name, pins in self.cells:
            connections = ", ".join(f".{pin}({net})" for pin, (net, _) in pins.items())
            lines.append(f" {master} {name} ({connections});")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def spef(self, left_out=()):
        lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "0"',
                 '*PROGRAM "0"', '*VERSION "0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"', "*DIVIDER /",
                 "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM",
                 "*L_UNIT 1 HENRY", "", "*PORTS"]
        for name, direction in self.ports:
            lines.append(f"{name} {'I' if direction == 'input' else 'O'}")
        for net, pins in sorted(self.nets.items()):
            if net in left_out:
                continue
            lines += ["", f"*D_NET {net} {0.002 * len(pins):.4f}", "*CONN"]
            for pin, direction in pins:
                kind = "*I" if ":" in pin else "*P"
                lines.append(f"{kind} {pin} {direction}")
            lines.append("*CAP")
            for number, (pin, _) in enumerate(pins, 1):
                lines.append(f"{number} {pin} 0.002")
            driver = next(pin for pin, direction in pins if direction == "O")
            lines.append("*RES")
            for number, (pin, _) in enumerate((pin for pin in pins if pin[0] != driver), 1):
                lines.append(f"{number} {driver} {pin} 0.01")
            lines.append("*END")
        return "\n".join(lines) + "\n"


def flop(netlist, name, data, clock, output):
    netlist.cell("sg13g2_dfrbpq_1", name, {"D": (data, "I"), "CLK": (clock, "I"),
                                           "RESET_B": ("one", "I"), "Q": (output, "O")})


def chain(netlist, prefix, start, length):
    net = start
    for index in range(length):
        following = f"{prefix}_{index}"
        netlist.cell("sg13g2_buf_1", f"{prefix}_buffer_{index}", {"A": (net, "I"), "X": (following, "O")})
        net = following
    return net


# Build the partition
part = Netlist("fmu_part", [("core_clk", "input"), ("din", "input"), ("dout", "output")])
part.port("core_clk", "input")
part.port("din", "input")
part.port("dout", "output")
part.cell("sg13g2_tiehi", "tie", {"L_HI": ("one", "O")})
part_clock = chain(part, "clock", "core_clk", 1)
flop(part, "first", "din", part_clock, "first_q")
flop(part, "last", chain(part, "data", "first_q", DATA_CHAIN), part_clock, "dout")

# Build the top
# The ring variant clocks the launch flop straight from the port, and adds
# a core register that feeds a ring register behind a clock mux, whose
# core_clk input comes through a buffer chain. With test_mode at 1 that path
# misses hold, and with test_mode at 0 the ring register runs on ring_clk
# and its hold is cut.
def build_top(ring):
    ports = [("core_clk", "input"), ("din", "input"), ("dout", "output")]
    if ring:
        ports += [("ring_clk", "input"), ("test_mode", "input")]
    top = Netlist("fmu_top", ports)
    for name, direction in ports:
        top.port(name, direction)
    top.cell("sg13g2_tiehi", "tie", {"L_HI": ("one", "O")})
    flop(top, "launch", "din", chain(top, "clock", "core_clk", 0 if ring else CLOCK_CHAIN), "to_parts")
    for index in range(PARTITIONS):
        top.cell("fmu_part", f"u_part{index}", {"core_clk": ("core_clk", "I"), "din": ("to_parts", "I"),
                                                 "dout": (f"from_part{index}", "O")})
        flop(top, f"capture{index}", f"from_part{index}", "core_clk", "dout" if index == 0 else f"spare{index}")
    if ring:
        flop(top, "core_hold", "din", "core_clk", "held")
        top.cell("sg13g2_mux2_1", "ring_clock_mux", {"A0": ("ring_clk", "I"), "A1": (chain(top, "ring_branch", "core_clk", RING_CHAIN), "I"),
                                                     "S": ("test_mode", "I"), "X": ("ring_clock", "O")})
        flop(top, "drop_copy", "held", "ring_clock", "ring_copy")
    return top


top = build_top(ring=False)
ring_top = build_top(ring=True)

# Write the netlists and parasitics
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for netlist in (part, top):
    short = "part" if netlist is part else "top"
    with open(f"{out}/flat_small_{short}.v", "w") as file:
        file.write(netlist.verilog())
    with open(f"{out}/flat_small_{short}.spef", "w") as file:
        file.write(netlist.spef())
with open(f"{out}/flat_small_ring_top.v", "w") as file:
    file.write(ring_top.verilog())
with open(f"{out}/flat_small_ring_top.spef", "w") as file:
    file.write(ring_top.spef())
with open(f"{out}/flat_small_part_open.spef", "w") as file:
    file.write(part.spef(left_out=("data_5",)))
print(f"case: wrote the small design to {out}")
