#!/usr/bin/env python3
"""Drop real variables from a VCD

Usage: scripts/vcd_reals.py IN.vcd OUT.vcd
"""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scripts/vcd_reals.py IN.vcd OUT.vcd")
    source, target = sys.argv[1], sys.argv[2]

    # Drop the declarations and the values of real variables
    # OpenSTA's read_vcd reads the value of a real but not its code, and takes
    # a code that begins with '#' for a time: the testbench's from_ns under
    # code '#gL' stopped the final idle-power run with "Error: stoll". The
    # timer reads no real, since no pin carries one.
    reals = 0
    values = 0
    ended = False
    with open(source) as vcd_in, open(target, "w") as vcd_out:
        for line in vcd_in:
            tokens = line.split()
            if tokens and tokens[0] == "$var" and tokens[1] == "real":
                reals += 1
                continue
            vcd_out.write(line)
            if tokens and tokens[0] == "$enddefinitions":
                ended = True
                break
        if not ended:
            sys.exit(f"vcd_reals: FAIL, {source} has no $enddefinitions")
        for line in vcd_in:
            if line[0] in "rR":
                values += 1
                continue
            vcd_out.write(line)
    print(f"vcd_reals: {source}, {reals} real variables and {values} of their values dropped")


if __name__ == "__main__":
    main()
