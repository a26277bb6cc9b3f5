#!/usr/bin/env python3
"""MBIST runs of the top-level testbench on the top and partition netlists."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                       "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
CYCLE_LIMIT = 20000
MACROS = ["u_part0.u_table0", "u_part0.u_table1", "u_part1.u_table0", "u_part1.u_table1",
          "u_part2.u_table0", "u_part2.u_table1", "u_part3.u_table0", "u_part3.u_table1",
          "u_spill0", "u_spill1", "u_llbuf0", "u_llbuf1"]
SINGLE_FAULT_RUN = "+test=mbist +sram_fault=u_part2.u_table1:B:9:1"

# Liberty gives the clock gate no function, so it gets this model
CLOCK_GATE = """
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def say(text):
    print(f"netlist_mbist: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    failures = []
    os.makedirs(arguments.work, exist_ok=True)
    for path in (arguments.top_netlist, arguments.part_netlist, LIBERTY):
        if not os.path.isfile(path):
            say(f"FAIL no file {path}")
            return 1

    # Take the runs from the design description
    with open(os.path.join(ROOT, "designs/fmu_top.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in bench["plusargs"] if plusargs.split()[0] == "+test=mbist"]
    if not runs:
        say("FAIL designs/fmu_top.json has no MBIST run")
        return 1

    # Add a run with one stuck cell in one macro
    # The bench is held to 12 runs, so this one is made here only. The bench
    # then checks that MBIST_LO and MBIST_HI name u_part2's u_table1 alone.
    runs.append(SINGLE_FAULT_RUN)

    # Model the cells from the kit's Liberty
    cells = os.path.join(arguments.work, "cells.v")
    say(f"modelling the cells from {os.path.basename(LIBERTY)}")
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; "
                             f"write_verilog -noattr {cells}"], capture_output=True, text=True)
    if result.returncode != 0:
        say(f"FAIL yosys could not read the Liberty: {result.stderr.strip()}")
        return 1
    with open(cells, "a") as handle:
        handle.write(CLOCK_GATE)

    # Build the testbench around the netlists
    sources = [os.path.join(ROOT, "rtl/fmu_pkg.sv")]
    sources += [os.path.join(ROOT, name) for name in bench["files"]]
    sources += [os.path.join(ROOT, "tb/models", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb/models")))]
    sources += [arguments.top_netlist, arguments.part_netlist, cells]
    image = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
               bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"), "-j", str(arguments.threads),
               "--Mdir", image, "-o", "fmu_tb", *sources]
    say(f"building {bench['top']} on {arguments.top_netlist} and {arguments.part_netlist}")
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        say(f"FAIL verilator failed, see {arguments.work}/build.log")
        return 1

    # Run each MBIST run
    outcomes = []
    for number, plusargs in enumerate(runs):
        log_path = os.path.join(arguments.work, f"run_{number}.log")
        say(f"running {plusargs[:60]}{'...' if len(plusargs) > 60 else ''}")
        with open(log_path, "w") as log:
            result = subprocess.run([os.path.join(image, "fmu_tb"), *plusargs.split(), f"+period_ns={period}"],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            log.write(result.stdout)
        lines = result.stdout.splitlines()
        cycles = [int(match.group(1)) for line in lines
                  for match in [re.match(r"FIGURE mbist_cycles (\d+)", line)] if match]
        faulty = [int(match.group(1), 16) for line in lines
                  for match in [re.match(r"faults in macros ([0-9a-fA-F]+)", line)] if match]
        errors = [line for line in lines if " ERROR " in line or "BENCH FAIL" in line or line.startswith("%Error")]
        passed = result.returncode == 0 and "BENCH PASS" in (line.strip() for line in lines) and not errors
        faulty = faulty[0] if faulty else 0
        if not passed:
            failures.append(f"run {number} failed (exit {result.returncode}), see {log_path}")
            for line in errors[:5]:
                say(f"  {line}")
        if not cycles:
            failures.append(f"run {number} gave no mbist_cycles")
        elif cycles[0] > CYCLE_LIMIT:
            failures.append(f"run {number} took {cycles[0]} cycles, over {CYCLE_LIMIT}")
        if plusargs == SINGLE_FAULT_RUN and faulty != 1 << MACROS.index("u_part2.u_table1"):
            failures.append(f"run {number} placed stuck cells in macros {faulty:03x}, not in u_part2.u_table1 alone")
        say(f"run {number}: {'pass' if passed else 'FAIL'}, {cycles[0] if cycles else 'no'} cycles")
        outcomes.append((plusargs, passed, cycles[0] if cycles else None, faulty))

    # Report
    report = os.path.join(arguments.work, "report.txt")
    with open(report, "w") as handle:
        handle.write(f"MBIST on {arguments.top_netlist} with {arguments.part_netlist}\n\n")
        for number, (plusargs, passed, cycles, faulty) in enumerate(outcomes):
            handle.write(f"run {number}: {plusargs.split()[0]}{' with stuck cells' if faulty else ''}, "
                         f"{cycles} cycles, {'pass' if passed else 'FAIL'}\n")
        handle.write("\nmacro  instance          " + "".join(f"run {number:<6}" for number in range(len(outcomes))) + "\n")
        for index, macro in enumerate(MACROS):
            row = f"{index:<6} {macro:<17} "
            for _, passed, _, faulty in outcomes:
                result = ("fail" if faulty >> index & 1 else "pass") if passed else "?"
                row += f"{result:<10}"
            handle.write(row + "\n")
        handle.write("\nA macro reads fail where its bit in MBIST_LO or MBIST_HI is 1. The bench checks both\n"
                     "registers against the stuck cells that it placed, so a run that passes read exactly these bits.\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write("NETLIST MBIST " + ("FAIL" if failures else "PASS") + "\n")
    say(f"report in {report}")
    for failure in failures:
        say(f"FAIL {failure}")
    say("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
