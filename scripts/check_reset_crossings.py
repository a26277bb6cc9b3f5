#!/usr/bin/env python3
"""Reset crossing check of the top's RTL.

A register that one reset clears asynchronously changes at any point of the
cycle of every other register. A register outside that reset which samples it
can take a mixed or metastable value. This check elaborates the top with Yosys
(read_slang, proc, flatten), takes test_mode as 0 and follows every register's
data, enable and synchronous-reset inputs back through logic to the registers
that drive them. Each register belongs to the reset ports that clear it
asynchronously (through reset synchronizers); a register without an
asynchronous reset belongs to the reset of its clock's domain (core_clk to
core_rst_n, ring_clk to ring_rst_n). A crossing is a register that samples a
register which a reset port that it does not belong to clears
asynchronously. A register without an asynchronous reset changes only at its
own clock edges and is no such source. It passes only where the
sampling register is the first stage of a two-flop synchronizer or is listed
in the allowed file with the protocol that makes the value safe to use.

Usage: check_reset_crossings.py --allowed FILE --work DIR [--replace OLD=NEW]...
It prints one line per crossing and ends with 'reset-crossings: PASS' or FAIL.
"""

import argparse
import fnmatch
import json
import os
import subprocess
import sys

CLOCK_RESET = {"core_clk": "core_rst_n", "ring_clk": "ring_rst_n"}
RESET_PORTS = ("core_rst_n", "ring_rst_n")
CONSTANT_PORTS = {"test_mode": 0}
SYNC_FIRST_STAGE = "*.meta"


def fail(text):
    print(f"reset-crossings: FAIL, {text}")
    sys.exit(1)


def elaborate(files, work):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = [
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
        f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
    ]
    for path in libs + files:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, "fmu_top_rtl.json")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as out:
        for lib in libs:
            out.write(f"read_liberty -lib {lib}\n")
        out.write("read_slang --ignore-assertions --top fmu_top " + " ".join(files) + "\n")
        out.write("hierarchy -top fmu_top\nproc\nflatten\nmemory_collect\nopt_clean\n")
        out.write(f"write_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as out:
        result = subprocess.run(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys ended with {result.returncode}, see {log}")
    with open(netlist) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/fmu_top.json")
    parser.add_argument("--allowed", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[])
    args = parser.parse_args()

    with open(args.design) as handle:
        files = json.load(handle)["files"]
    for pair in args.replace:
        old, new = pair.split("=", 1)
        if old not in files:
            fail(f"{old} is not among the design's files")
        files = [new if name == old else name for name in files]

    allowed = {}
    with open(args.allowed) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                fail(f"{args.allowed}:{number}: a pattern needs its reason")
            allowed[parts[0]] = parts[1]

    design = elaborate(files, args.work)
    modules = design["modules"]
    if "fmu_top" not in modules:
        fail("the netlist has no fmu_top")
    top = modules["fmu_top"]

    # Bits of the top's ports
    port_of = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int):
                port_of[bit] = (name, index, port["direction"])
    constant_bits = {}
    for name, value in CONSTANT_PORTS.items():
        if name not in top["ports"]:
            fail(f"the top has no port {name}")
        for bit in top["ports"][name]["bits"]:
            constant_bits[bit] = value

    # Net names, for the report
    net_name = {}
    for name, net in top["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in net_name or len(name) < len(net_name[bit][0])):
                net_name[bit] = (name, index)

    def bit_text(bit):
        if bit in net_name:
            name, index = net_name[bit]
            return f"{name}[{index}]"
        return f"net {bit}"

    # Drivers, and the inputs and outputs of every cell
    driver = {}
    cells = top["cells"]
    for cname, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {cname} ({cell['type']}) has no port directions")
        for pname, bits in cell["connections"].items():
            if directions.get(pname) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (cname, pname)

    def is_register(cell):
        kind = cell["type"]
        if kind.startswith("$"):
            return any(kind.startswith(p) for p in ("$dff", "$adff", "$sdff", "$aldff", "$dlatch", "$adlatch",
                                                    "$mem", "$sr", "$ff"))
        return kind.startswith("RM_IHPSG13") or kind == "sg13g2_slgcp_1"

    def clock_pins(cell):
        kind = cell["type"]
        if kind.startswith("$mem"):
            return ["WR_CLK", "RD_CLK"]
        if kind.startswith("$dlatch") or kind.startswith("$adlatch"):
            return ["EN"]
        if kind.startswith("$"):
            return ["CLK"]
        if kind == "sg13g2_slgcp_1":
            return ["CLK"]
        return [p for p in cell["connections"] if p.upper().startswith("CLK")]

    def comb_inputs(cell, out_pin):
        """Input bits through which a combinational cell's output depends, with test_mode folded."""
        kind = cell["type"]
        conn = cell["connections"]
        if kind in ("$mux", "$_MUX_") and all(b in constant_bits for b in conn["S"]):
            if all(constant_bits[b] == 0 for b in conn["S"]):
                return conn["A"]
            return conn["B"]
        if kind == "sg13g2_mux2_1":
            if conn["S"][0] in constant_bits:
                return conn["A1"] if constant_bits[conn["S"][0]] else conn["A0"]
        directions = cell["port_directions"]
        bits = []
        for pname, pbits in conn.items():
            if directions.get(pname) == "input":
                bits.extend(pbits)
        return bits

    # Clock ports of a register, through logic and the clock mux
    clock_memo = {}

    def clock_ports(bit, seen=None):
        if not isinstance(bit, int):
            return set()
        if bit in clock_memo:
            return clock_memo[bit]
        if seen is None:
            seen = set()
        if bit in seen:
            return set()
        seen.add(bit)
        result = set()
        if bit in port_of:
            result = {port_of[bit][0]}
        elif bit in driver:
            cname, pin = driver[bit]
            cell = cells[cname]
            if cell["type"] == "sg13g2_slgcp_1":
                result = clock_ports(cell["connections"]["CLK"][0], seen)
            elif not is_register(cell):
                for source in comb_inputs(cell, pin):
                    result |= clock_ports(source, seen)
        clock_memo[bit] = result
        return result

    # Reset ports that clear a register asynchronously, through reset synchronizers
    reset_memo = {}

    def reset_of_net(bit, seen=None):
        if not isinstance(bit, int):
            return set()
        if bit in reset_memo:
            return reset_memo[bit]
        if seen is None:
            seen = set()
        if bit in seen:
            return set()
        seen.add(bit)
        result = set()
        if bit in port_of:
            if port_of[bit][0] in RESET_PORTS:
                result = {port_of[bit][0]}
        elif bit in driver:
            cname, pin = driver[bit]
            cell = cells[cname]
            if is_register(cell):
                result = async_resets(cell)
            else:
                for source in comb_inputs(cell, pin):
                    result |= reset_of_net(source, seen)
        reset_memo[bit] = result
        return result

    def async_resets(cell):
        conn = cell["connections"]
        result = set()
        for pin in ("ARST", "SET", "CLR", "AD", "ALOAD"):
            for bit in conn.get(pin, []):
                result |= reset_of_net(bit)
        return result

    def domain(cell):
        resets = async_resets(cell)
        if resets:
            return resets
        clocks = set()
        for pin in clock_pins(cell):
            for bit in cell["connections"].get(pin, []):
                clocks |= clock_ports(bit)
        return {CLOCK_RESET[c] for c in clocks if c in CLOCK_RESET}

    # Registers that drive each bit through logic
    source_memo = {}

    def source_registers(bit, seen):
        if not isinstance(bit, int):
            return set()
        if bit in source_memo:
            return source_memo[bit]
        if bit in seen:
            return set()
        seen.add(bit)
        result = set()
        if bit in driver:
            cname, pin = driver[bit]
            cell = cells[cname]
            if is_register(cell):
                result = {cname}
            else:
                for source in comb_inputs(cell, pin):
                    result |= source_registers(source, seen)
        source_memo[bit] = result
        return result

    sys.setrecursionlimit(1000000)
    data_pins = ("D", "EN", "SRST", "WR_DATA", "WR_ADDR", "WR_EN", "RD_ADDR", "RD_EN")
    registers = [name for name, cell in cells.items() if is_register(cell) and cell["type"].startswith("$")]
    domains = {name: domain(cells[name]) for name, cell in cells.items() if is_register(cell)}
    # Only an asynchronous reset changes a register between its clock edges
    hazards = {name: async_resets(cells[name]) for name, cell in cells.items() if is_register(cell)}
    crossings = {}
    for name in registers:
        cell = cells[name]
        if not domains[name]:
            fail(f"register {name} ({cell['type']}) belongs to no reset")
        for pin in data_pins:
            for bit in cell["connections"].get(pin, []):
                for source in source_registers(bit, set()):
                    foreign = hazards[source] - domains[name]
                    if foreign:
                        crossings.setdefault(name, set()).add((source, ",".join(sorted(foreign))))

    # Registers are named after the signal that they drive, which stands for all its bits
    def register_name(cname):
        cell = cells[cname]
        for pin in ("Q", "RD_DATA", "GCLK"):
            for bit in cell["connections"].get(pin, []):
                if bit in net_name:
                    return net_name[bit][0]
        return cname

    named = {}
    for name, found in crossings.items():
        entry = named.setdefault(register_name(name), set())
        entry.update((register_name(source), reset) for source, reset in found)
    crossings = named
    failed = 0
    used = set()
    print(f"reset-crossings: {len(registers)} registers of fmu_top, {len(crossings)} sample a register of another reset")
    for name in sorted(crossings):
        sources = sorted({s for s, _ in crossings[name]})
        resets = sorted({r for _, r in crossings[name]})
        short = ", ".join(sources[:3]) + (f" and {len(sources) - 3} more" if len(sources) > 3 else "")
        if fnmatch.fnmatch(name, SYNC_FIRST_STAGE):
            print(f"SYNC   {name} <- {short} ({'/'.join(resets)})")
            continue
        match = [p for p in allowed if fnmatch.fnmatch(name, p)]
        if match:
            used.update(match)
            print(f"HELD   {name} <- {short} ({'/'.join(resets)}): {allowed[match[0]]}")
            continue
        failed += 1
        print(f"CROSS  {name} <- {short} ({'/'.join(resets)}): samples a register that {'/'.join(resets)} "
              "clears asynchronously")
    for pattern in allowed:
        if pattern not in used:
            failed += 1
            print(f"STALE  {pattern}: allowed, but no register of that name samples another reset")
    if failed:
        print(f"reset-crossings: FAIL, {failed} crossing(s) without a synchronizer or a listed protocol")
        sys.exit(1)
    print("reset-crossings: PASS")


if __name__ == "__main__":
    main()
