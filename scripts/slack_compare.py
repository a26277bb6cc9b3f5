#!/usr/bin/env python3
"""Compare the endpoint slacks of two sign-off runs of the top.

Usage: slack_compare.py BASE_OUT ECO_OUT

Each argument is the --out folder of a signoff run. The script reads
timing/MODE/CORNER/sta.tsv of both and prints, for each mode and corner,
how many endpoints lost more than 10 ps, the largest losses, and the least
slack left among the endpoints that lost more than 10 ps. It stops when a
table is missing or has no slack line.
"""
import os
import sys

MODES = ["func", "mbist", "shift"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]


def load(path):
    if not os.path.isfile(path):
        sys.exit("slack_compare: FAIL, %s is missing" % path)
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            key = (fields[1], fields[5])
            slacks[key] = min(slacks.get(key, 1e9), float(fields[4]))
    if not slacks:
        sys.exit("slack_compare: FAIL, %s has no slack line" % path)
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base, eco = sys.argv[1:]
    for mode in MODES:
        for corner in CORNERS:
            a = load(os.path.join(base, "timing", mode, corner, "sta.tsv"))
            b = load(os.path.join(eco, "timing", mode, corner, "sta.tsv"))
            common = [key for key in a if key in b]
            print("%s %s: %d endpoints in both, %d only before, %d only after"
                  % (mode, corner, len(common), len(a) - len(common), len(b) - len(common)))
            for kind, label in (("max", "setup"), ("min", "hold")):
                lost = sorted(((a[k] - b[k], k) for k in common if k[0] == kind), reverse=True)
                over = [(b[k], loss, k) for loss, k in lost if loss > 0.010]
                worst = ", ".join("%s %.3f (%.3f to %.3f)" % (k[1], loss, a[k], b[k]) for loss, k in lost[:2])
                least = ", ".join("%s %+.3f (lost %.3f)" % (k[1], s, loss) for s, loss, k in sorted(over)[:2])
                print("  %s: %d lost more than 10 ps; largest losses %s; least slack among them %s"
                      % (label, len(over), worst, least or "none"))


main()
