#!/bin/bash
# Antenna check of a GDS, with the metal and gates inside the macros
#
#   scripts/gds_antenna.sh GDS TOPCELL OUTDIR
#
# check_antennas reads each macro through its abstract, and does not see a
# macro's own metal up to its gates. The kit's antenna deck reads the whole
# layout but counts a diode or driver on a net as soon as any metal joins
# it, even when only a layer above the one checked does. This check runs a
# copy of the kit's deck, made at run time in OUTDIR, in which a diode or a
# driver counts for a layer only when that layer or one below joins it to
# the gate: for each layer the deck's ratio of metal to gate area is taken
# as zero where the metal up to that layer reaches more than 0.16 um2 of
# diffusion, and the deck's net-wide diode flag is never set. The limits
# are the deck's own, read from the kit's rule file.
#
# The check fails on any marker, and when the deck cannot be made (the
# kit's deck no longer holds the lines that the copy changes), when KLayout
# fails, or when its report is missing or cannot be read.
set -euo pipefail
if [ $# -ne 3 ]; then
  echo "gds_antenna: usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
topcell=$2
out=$3
threads=${GDS_ANTENNA_THREADS:-4}
fail() {
  echo "gds_antenna: FAIL $*"
  exit 1
}
[ -s "$gds" ] || fail "no GDS at $gds"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "the kit's antenna deck is missing ($decks/antenna.drc)"
command -v klayout >/dev/null || fail "klayout is not installed"
mkdir -p "$out"
# KLayout takes a relative report path from the layout's folder
gds=$(realpath "$gds")
out=$(realpath "$out")
deck=$out/strict_antenna.drc
report=$out/antenna.lyrdb
rm -f "$deck" "$report"

# Each change must find its line in the kit's deck, or the copy would
# silently be the kit's own
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})' 'script_dir = '; do
  grep -qF -- "$pattern" "$decks/antenna.drc" || fail "the kit's antenna deck has no '$pattern' to change"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF -- "$pattern" "$deck" || fail "the copy of the deck lacks '$pattern'"
done

echo "gds_antenna: $gds ($topcell), $threads threads, started $(date '+%Y-%m-%d %H:%M:%S')"
start=$(date +%s)
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
    -rd threads="$threads" -rd log="$out/antenna_deck.log" > "$out/klayout.log" 2>&1; then
  tail -5 "$out/klayout.log"
  fail "KLayout ended with an error, see $out/klayout.log"
fi
echo "gds_antenna: the deck ran in $(( $(date +%s) - start )) s"
[ -s "$report" ] || fail "KLayout wrote no report at $report"

# Count the markers of each rule and give the worst ratio of each
# A marker is a gate; its values are the deck's ratios, and the one that a
# rule judges is the cumulative sum up to its layer.
python3 - "$report" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET
path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except ET.ParseError as error:
    print(f"gds_antenna: FAIL the report {path} cannot be read: {error}")
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"gds_antenna: FAIL the report {path} has no categories or no items section")
    sys.exit(1)
names = [c.findtext("name") for c in categories.iter("category")]
if not any(name and name.startswith("Ant.b") for name in names):
    print(f"gds_antenna: FAIL the report {path} holds no Ant.b rule, so the deck did not check the metal ratios")
    sys.exit(1)
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
worst = {}
gates = set()
for item in items.iter("item"):
    rule = (item.findtext("category") or "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    values = {}
    polygon = ""
    for value in item.iter("value"):
        text = value.text or ""
        match = re.match(r"\[#(\w+)\] float: (\S+)", text)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif text.startswith("polygon:"):
            polygon = text.split("(", 1)[-1].split(";", 1)[0]
    gates.add((item.findtext("cell"), polygon))
    layer = rule.split("_", 1)[-1]
    ratio = values.get(SUMS.get(layer, ""), max(values.values(), default=0.0))
    if rule not in worst or ratio > worst[rule][0]:
        worst[rule] = (ratio, item.findtext("cell") or "", polygon)
print(f"gds_antenna: {len(names)} rules checked")
for rule in sorted(counts):
    ratio, cell, polygon = worst[rule]
    print(f"gds_antenna: {rule}: {counts[rule]} markers, worst ratio {ratio:.1f} at the gate in cell {cell} from ({polygon})")
total = sum(counts.values())
if total:
    print(f"gds_antenna: FAIL {total} markers on {len(gates)} gates over the antenna limits")
    sys.exit(1)
print("gds_antenna: PASS no marker over the antenna limits")
EOF
