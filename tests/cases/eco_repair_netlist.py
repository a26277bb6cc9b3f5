#!/usr/bin/env python3
# Must-repair patch on a netlist

import re
import sys

FLOP = re.compile(r"(sg13g2_[a-z0-9_]*df[a-z0-9_]*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def main():
    source, target = sys.argv[1], sys.argv[2]
    patch = "--patch" in sys.argv[3:]
    text = open(source).read()
    end = text.rindex("endmodule")

    # Give each register output a net of its own name
    flops = {}
    wires = []
    added = []

    def rename(match):
        name = match.group(2).lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        output = "\\%s.Q " % name
        flops[name] = pins
        wires.append(output)
        added.append("  assign %s = %s;\n" % (pins["Q"], output))
        body = re.sub(r"\.Q\((.*?)\)", lambda _: ".Q(%s)" % output, match.group(3), count=1, flags=re.S)
        return "%s %s (%s);" % (match.group(1), match.group(2), body)

    head = FLOP.sub(rename, text[:end])
    print("eco_repair_netlist: %d registers named in %s" % (len(flops), source))

    def flop(pattern):
        found = [name for name in flops if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit("eco_repair_netlist: FAIL, %d registers match %s" % (len(found), pattern))
        return flops[found[0]]

    # Add the must-repair patch
    if patch:
        cells = []
        nets = []

        def cell(kind, name, **pins):
            cells.append("  %s eco_cell_%s (%s);\n" % (kind, name, ", ".join(".%s(%s )" % item for item in pins.items())))

        # Bit 3 of each threshold resets to 1 (0x08), so its register holds
        # the bit inverted behind a reset-to-0 flop and no net carries the
        # true bit. Its Q goes to the NOR, the other seven to the NANDs.
        for order in ("row", "col"):
            names = [name for name in flops if re.fullmatch(r"u_ring\.thresh_%s\[\d\]\$_DFFE_PN[01]P_" % order, name)]
            bits = {int(re.search(r"\[(\d)\]", name).group(1)): name for name in names}
            if sorted(bits) != list(range(8)) or [bit for bit in bits if bits[bit].endswith("PN1P_")] != [3]:
                sys.exit("eco_repair_netlist: FAIL, the %s threshold registers are not seven reset to 0 and bit 3 reset to 1" % order)
            q = {bit: flops[bits[bit]]["Q"] for bit in bits}
            nets += ["eco_%s_low" % order, "eco_%s_high" % order, "eco_%s_off" % order]
            cell("sg13g2_nand3_1", order + "_low", A=q[0], B=q[1], C=q[2], Y="eco_%s_low" % order)
            cell("sg13g2_nand4_1", order + "_high", A=q[4], B=q[5], C=q[6], D=q[7], Y="eco_%s_high" % order)
            cell("sg13g2_nor3_1", order + "_off", A="eco_%s_low" % order, B="eco_%s_high" % order, C=q[3], Y="eco_%s_off" % order)
        valid = flop(r"u_ll_output\.ll_valid\$_DFFE_PN0P_")["Q"]
        nets.append("eco_load")
        cell("sg13g2_nand2b_1", "load", A_N="ll_ready", B=valid, Y="eco_load")
        for lane in (0, 1):
            repair = flop(r"u_ll_output\.ll_repair\[%d\]\$_DFFE_PN0P_" % lane)
            colmajor = flop(r"u_ll_output\.ll_colmajor\[%d\]\$_DFFE_PN0P_" % lane)
            nets += ["eco_off%d" % lane, "eco_clear%d" % lane, "eco_repair%d" % lane]
            cell("sg13g2_mux2_1", "off%d" % lane, A0="eco_row_off", A1="eco_col_off", S=colmajor["D"], X="eco_off%d" % lane)
            cell("sg13g2_and2_1", "clear%d" % lane, A="eco_load", B="eco_off%d" % lane, X="eco_clear%d" % lane)
            cell("sg13g2_nor2b_1", "repair%d" % lane, A="eco_clear%d" % lane, B_N=repair["D"], Y="eco_repair%d" % lane)

            # Move the register's D to the new net
            instance = re.compile(r"(\\u_ll_output\.ll_repair\[%d\]\$_DFFE_PN0P_\s*\(.*?)\.D\((.*?)\)" % lane, re.S)
            head, count = instance.subn(lambda match: match.group(1) + ".D(eco_repair%d)" % lane, head, count=1)
            if count != 1:
                sys.exit("eco_repair_netlist: FAIL, ll_repair[%d] has no D pin" % lane)
        wires += nets
        added += cells
        print("eco_repair_netlist: %d cells and %d nets added" % (len(cells), len(nets)))

    # Declare the new nets ahead of their first use
    header = head.index(");", head.index("module ")) + 2
    declared = "".join("\n  wire %s;" % wire for wire in wires)
    open(target, "w").write(head[:header] + declared + head[header:] + "".join(added) + text[end:])


if __name__ == "__main__":
    main()
