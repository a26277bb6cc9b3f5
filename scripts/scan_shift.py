#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""

import argparse
import os
import re
import subprocess
import sys

KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The kit's Liberty views, which give each cell pin its direction
# A pin name alone does not: S is the sum output of a half adder and the
# select input of sg13g2_mux2_1.
LIBERTY = [
    os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
]
_DIRECTIONS = {}


def pin_directions():
    """Read each Liberty cell's pin and bus directions, once."""
    if _DIRECTIONS:
        return _DIRECTIONS
    for path in LIBERTY:
        if not os.path.isfile(path):
            raise Failure(f"no Liberty view {path}")
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?\s*;', line)
                if match and cell and pin:
                    _DIRECTIONS.setdefault(cell, {}).setdefault(pin, match.group(1))
    if not _DIRECTIONS:
        raise Failure("no pin directions in the Liberty views")
    return _DIRECTIONS
BUFFERS = re.compile(r"sg13g2_(buf|clkbuf|dlygate|dlyb)")
INVERTERS = re.compile(r"sg13g2_(inv|clkinv)")
SCAN_FLOPS = re.compile(r"sg13g2_sdf")
LATCHES = re.compile(r"sg13g2_dl[hl]")

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|[{},]")


def say(text):
    print(f"scan_shift: {text}", flush=True)


class Failure(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}


def bits_of(token, module):
    """Expand one token of a connection into net bit names, MSB first."""
    if token.startswith("\\"):
        return [token[1:].strip()]
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width
    match = re.match(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$", token)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if "[" in token:
        return [token]
    if token in module.widths:
        high, low = module.widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)]
    return [token]


def expand(text, module):
    bits = []
    for token in TOKEN.findall(text + " "):
        if token in "{},":
            continue
        bits.extend(bits_of(token, module))
    return bits


def parse_netlist(path):
    """Read the modules of a structural netlist."""
    if not os.path.isfile(path):
        raise Failure(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\\\S+\s|\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(body.group(1).strip().lstrip("\\"))
        for statement in body.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in declaration.group(5).split(","):
                    name = name.strip().lstrip("\\").strip()
                    if declaration.group(2):
                        module.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.ports[name] = declaration.group(1)
                continue
            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                for target, source in zip(expand(assign.group(1), module), expand(assign.group(2), module)):
                    module.assigns[target] = source
                continue
            instance = re.match(r"(\\\S+\s|[A-Za-z_][\w$]*)\s*(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Failure(f"{path}: cannot read statement '{statement[:80]}'")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2)
            module.instances.append((instance.group(1).strip().lstrip("\\"),
                                     instance.group(2).strip().lstrip("\\"), pins))
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


class Level:
    """Drivers and loads of one module's nets."""

    def __init__(self, module, blocks):
        self.module = module
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            connections = {}
            for pin, text in pins.items():
                bits = expand(text, module)
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and cell not in blocks else f"{pin}[{width - 1 - offset}]"
                    connections[pin_bit] = bit
                    if cell in blocks:
                        driving = blocks[cell].ports.get(pin) == "output"
                    else:
                        directions = pin_directions()
                        if cell not in directions:
                            raise Failure(f"{name}: no Liberty view of cell {cell}")
                        if pin not in directions[cell]:
                            raise Failure(f"{name}: cell {cell} has no pin {pin} in its Liberty view")
                        driving = directions[cell][pin] == "output"
                    if driving:
                        self.drivers[bit] = (cell, name, pin_bit)
            self.pins[name] = (cell, connections)

    def resolve(self, net):
        seen = set()
        while net in self.module.assigns and net not in seen:
            seen.add(net)
            net = self.module.assigns[net]
        return net


def trace(levels, level_name, port_bit, path, visited):
    """Follow a chain back from an output port bit to an input port; return the flops on it, last first."""
    level = levels[level_name]
    net = level.resolve(port_bit)
    flops = []
    latches = 0
    inverted = False
    while True:
        if net in level.module.ports and level.module.ports[net] == "input":
            return flops, latches, inverted, net
        if re.sub(r"\[\d+\]$", "", net) in level.module.ports and level.module.ports[re.sub(r"\[\d+\]$", "", net)] == "input":
            return flops, latches, inverted, net
        if net not in level.drivers:
            raise Failure(f"the chain to {port_bit} breaks at net {net} in {level_name}, which nothing drives")
        cell, name, pin = level.drivers[net]
        key = path + (name,)
        if (key, pin) in visited:
            raise Failure(f"the chain to {port_bit} loops at {'.'.join(key)}")
        visited.add((key, pin))
        connections = level.pins[name][1]
        if cell in levels:
            inner_flops, inner_latches, inner_inverted, inner_port = trace(levels, cell, pin, key, visited)
            flops.extend(inner_flops)
            latches += inner_latches
            inverted ^= inner_inverted
            if inner_port not in connections:
                raise Failure(f"{'.'.join(key)}: its chain ends on {inner_port}, which is not connected")
            net = level.resolve(connections[inner_port])
        elif SCAN_FLOPS.match(cell) and pin == "Q":
            flops.append(key)
            net = level.resolve(connections.get("SCD", "open"))
        elif LATCHES.match(cell) and pin == "Q":
            latches += 1
            net = level.resolve(connections.get("D", "open"))
        elif BUFFERS.match(cell):
            net = level.resolve(connections.get("A", "open"))
        elif INVERTERS.match(cell):
            inverted = not inverted
            net = level.resolve(connections.get("A", "open"))
        else:
            raise Failure(f"the chain to {port_bit} breaks at {'.'.join(key)} ({cell} pin {pin})")


def count_flops(levels, level_name, path=()):
    names = []
    for cell, name, _ in levels[level_name].module.instances:
        if SCAN_FLOPS.match(cell):
            names.append(path + (name,))
        elif cell in levels:
            names.extend(count_flops(levels, cell, path + (name,)))
    return names


def delay_outputs(source, target):
    """Copy a netlist with 0.1 ns between each flop's Q and its net."""
    with open(source) as handle:
        text = handle.read()
    flop = re.compile(r"(\bsg13g2_s?df\w*\s+(?:\\\S+\s|\w+)\s*\()(.*?)(\)\s*;)", re.S)
    output = []
    count = 0
    for body in re.split(r"(?<=\bendmodule)", text):
        added = []
        declared = []

        def rewire(match):
            nonlocal count
            pins = match.group(2)
            pin = re.search(r"\.Q\(([^()]*)\)", pins)
            if not pin or not pin.group(1).strip():
                return match.group(0)
            count += 1
            wire = f"scan_shift_q_{count}"
            declared.append(f"  wire {wire};\n")
            added.append(f"  assign #0.1 {pin.group(1).strip()} = {wire};\n")
            return match.group(1) + pins[:pin.start(1)] + wire + pins[pin.end(1):] + match.group(3)

        body = flop.sub(rewire, body)
        if added:
            header = re.search(r"\bmodule\b.*?\);", body, re.S).end()
            body = body[:header] + "\n" + "".join(declared) + body[header:body.rindex("endmodule")] + \
                "".join(added) + "endmodule"
        output.append(body)
    with open(target, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "".join(output))
    if count == 0:
        raise Failure(f"{source}: no flop found")


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain \d+ scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)", line)
            if match:
                lengths[int(match.group(2))] = int(match.group(3))
    if not lengths:
        raise Failure(f"{path}: no chain found")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--report", action="append", default=[], help="stitch report to hold the lengths to")
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    failures = []
    os.makedirs(arguments.work, exist_ok=True)

    # Read the netlists
    say(f"reading {arguments.netlist}")
    modules = parse_netlist(arguments.netlist)
    top_name = "fmu_part" if arguments.level == "part" else "fmu_top"
    netlists = [arguments.netlist]
    if arguments.level == "top":
        if not arguments.part_netlist:
            raise Failure("the top needs --part-netlist")
        say(f"reading {arguments.part_netlist}")
        part_modules = parse_netlist(arguments.part_netlist)
        if "fmu_part" not in part_modules:
            raise Failure(f"{arguments.part_netlist} holds no fmu_part")
        modules.update(part_modules)
        netlists.append(arguments.part_netlist)
    if top_name not in modules:
        raise Failure(f"{arguments.netlist} holds no {top_name}")
    levels = {name: Level(module, modules) for name, module in modules.items()}
    top = modules[top_name]
    chain_count = top.widths.get("scan_out", (0, 0))[0] + 1
    expected_chains = 4 if arguments.level == "part" else 20
    if chain_count != expected_chains:
        failures.append(f"{top_name} has {chain_count} scan outputs, expected {expected_chains}")

    # Trace every chain from its scan output
    lengths = {}
    flops_on_chains = []
    visited = set()
    for chain in range(chain_count):
        try:
            flops, latches, inverted, start = trace(levels, top_name, f"scan_out[{chain}]", (), visited)
        except Failure as failure:
            failures.append(str(failure))
            say(f"chain {chain}: {failure}")
            continue
        if start != f"scan_in[{chain}]":
            failures.append(f"chain {chain} starts at {start}")
        if inverted:
            failures.append(f"chain {chain} inverts")
        if not flops:
            failures.append(f"chain {chain} holds no flop")
        lengths[chain] = len(flops)
        flops_on_chains.extend(flops)
        say(f"chain {chain}: {start} to scan_out[{chain}], {len(flops)} flops, {latches} lockup latches")

    # Every scan flop sits on exactly one chain
    all_flops = count_flops(levels, top_name)
    if len(set(flops_on_chains)) != len(flops_on_chains):
        failures.append("a flop sits on two chains")
    missing = set(all_flops) - set(flops_on_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {'.'.join(sorted(missing)[0])}")
    say(f"{len(all_flops)} scan flops in the netlist, {len(flops_on_chains)} on chains")

    # Balance each level's own chains
    groups = {"partition": list(range(16)), "top": list(range(16, 20))}
    if arguments.level == "part":
        groups = {"partition": list(range(4))}
    for group, chains in groups.items():
        known = [lengths[chain] for chain in chains if chain in lengths]
        if known and max(known) > 1.1 * min(known):
            failures.append(f"{group} chains {known} differ by more than 10%")

    # Hold the lengths to the stitch reports
    for report in arguments.report:
        for port, length in read_report(report).items():
            chains = [port] if arguments.level == "part" or port >= 16 else [4 * part + port for part in range(4)]
            for chain in chains:
                if lengths.get(chain) != length:
                    failures.append(f"chain {chain}: {lengths.get(chain)} flops in the netlist, {length} in {report}")

    # Write the wrapper that ties every other input low
    wrapper = os.path.join(arguments.work, "scan_shift_dut.sv")
    with open(wrapper, "w") as handle:
        handle.write("// Design under scan test\nmodule scan_shift_dut (\n  input  logic core_clk,\n"
                     f"  input  logic [{chain_count - 1}:0] scan_in,\n  output logic [{chain_count - 1}:0] scan_out,\n"
                     "  input  logic reset_n\n);\n\n")
        handle.write(f"  {top_name} u_design (\n")
        connections = []
        for port, direction in top.ports.items():
            if port == "core_clk":
                connections.append(f"    .{port}(core_clk)")
            elif port in ("scan_in", "scan_out"):
                connections.append(f"    .{port}({port})")
            elif port in ("scan_en", "test_mode"):
                connections.append(f"    .{port}(1'b1)")
            elif port in ("core_rst_n", "ring_rst_n"):
                connections.append(f"    .{port}(reset_n)")
            elif direction == "input":
                connections.append(f"    .{port}('0)")
            else:
                connections.append(f"    .{port}()")
        handle.write(",\n".join(connections) + "\n  );\n\nendmodule\n")

    # Give every flop a clock-to-output delay
    # The kit's models switch Q in the same time step as the clock, so a
    # flop behind a longer clock path would take the new value. The run
    # reads copies of the netlists with a delay after each flop's Q.
    copies = []
    for number, netlist in enumerate(netlists):
        copy = os.path.join(arguments.work, f"netlist_{number}.v")
        delay_outputs(netlist, copy)
        copies.append(copy)

    # Take the kit's SRAM models
    # The project's own models stop Icarus at start-up (their fault reader
    # crashes vvp 13). The macros hold no scan flop, so any model that
    # elaborates serves here.
    models = [os.path.join(SRAM_VERILOG, name) for name in
              ("RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]

    # Compile
    for model in [os.path.join(KIT_VERILOG, "sg13g2_stdcell.v"), *models]:
        if not os.path.isfile(model):
            raise Failure(f"no model {model}")
    shifts = max(lengths.values(), default=0) + arguments.margin
    image = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", image, "-s", "scan_shift_tb",
               f"-Pscan_shift_tb.CHAINS={chain_count}", f"-Pscan_shift_tb.SHIFTS={shifts}",
               os.path.join(ROOT, "tb/scan_shift_tb.sv"), wrapper, *copies, *models,
               os.path.join(KIT_VERILOG, "sg13g2_udp.v"), os.path.join(KIT_VERILOG, "sg13g2_stdcell.v")]
    say(f"compiling {len(netlists)} netlists with the kit's cell models")
    with open(os.path.join(arguments.work, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise Failure(f"iverilog failed, see {arguments.work}/compile.log")

    # Shift
    expected = ",".join(str(lengths.get(chain, 0)) for chain in range(chain_count))
    say(f"shifting {shifts} bits through {chain_count} chains")
    run = ["vvp", "-n", image, f"+lengths={expected}", f"+seed={arguments.seed}"]
    log_path = os.path.join(arguments.work, "shift.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line, end="", flush=True)
            if line.strip() in ("SCAN PASS", "SCAN FAIL"):
                verdict = line.strip()
        process.wait()
    if process.returncode != 0 or verdict is None:
        failures.append(f"the simulation did not finish (exit {process.returncode}), see {log_path}")
    elif verdict != "SCAN PASS":
        failures.append(f"a chain did not deliver the pattern, see {log_path}")

    # Report
    with open(os.path.join(arguments.work, "result.txt"), "w") as handle:
        for chain in range(chain_count):
            handle.write(f"chain {chain} length {lengths.get(chain, 'broken')}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write("SCAN SHIFT " + ("FAIL" if failures else "PASS") + "\n")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"{arguments.level}: FAIL")
        return 1
    say(f"{arguments.level}: PASS, {chain_count} chains of {min(lengths.values())} to {max(lengths.values())} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL {failure}")
        sys.exit(1)
