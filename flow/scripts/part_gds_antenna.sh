#!/bin/bash
# Antenna repair of the partition from its GDS
#
#   flow/scripts/part_gds_antenna.sh
#
# Run by the partition's final stage once build/fmu_part/final.gds is
# written. The flow repairs antennas on OpenROAD's model, which counts a
# net's driver on every layer; the GDS check (scripts/gds_antenna.sh)
# counts a driver or diode only on the layers that join it to the gate
# from below, and the routes can leave a gate over the limit on that count
# alone. Each round runs the GDS check, finds the pins of the gates that
# it marks (flow/scripts/antenna_gates.py), and runs the final stage's
# script once more on the final database with those pins
# (PART_ANTENNA_GATES): a diode beside each, the router joining them, new
# extraction, netlist and GDS. Two rounds at most; the own checks judge
# what is left.
#
# A round that cannot finish puts back the final files from before it, so
# that no half-repaired database goes on, and the stage ends there. The
# rest of the flow then runs on those files, and the own checks' run of
# the GDS antenna check fails on the markers left.
set -euo pipefail
build=${PART_BUILD:-build/fmu_part}
threads=${PART_THREADS:-8}
openroad_cmd=(openroad -no_init -no_splash -threads "$threads" -exit)
rounds=2

save() {
  rm -rf "$build/gds_antenna/saved"
  mkdir -p "$build/gds_antenna/saved"
  for file in final.odb final.v final.def final.spef final_slow.spef final_typ.spef final_fast.spef final.gds; do
    cp -p "$build/$file" "$build/gds_antenna/saved/"
  done
}
restore() {
  cp -p "$build"/gds_antenna/saved/* "$build/"
}

mkdir -p "$build/gds_antenna"
for round in $(seq 1 $((rounds + 1))); do
  check=$build/gds_antenna/round$round
  status=0
  GDS_ANTENNA_THREADS=$threads scripts/gds_antenna.sh "$build/final.gds" fmu_part "$check" \
    > "$check.log" 2>&1 || status=$?
  cat "$check.log"
  if [ $status -eq 0 ]; then
    echo "part_gds_antenna: the final GDS passes the GDS antenna check (round $round)"
    exit 0
  fi
  # Only a report with markers is repaired; any other failure ends the stage
  if ! grep -q '^gds_antenna: FAIL [0-9]* markers on' "$check.log"; then
    echo "part_gds_antenna: the GDS antenna check did not run (round $round), see $check.log; no repair from the GDS"
    exit 0
  fi
  if [ "$round" -gt "$rounds" ]; then
    echo "part_gds_antenna: markers left after $rounds rounds of repair; the own checks judge them"
    exit 0
  fi
  if ! $PYTHON_EXE flow/scripts/antenna_gates.py "$build/final.gds" fmu_part "$check/antenna.lyrdb" "$check/gates.txt"; then
    echo "part_gds_antenna: the marked gates could not be traced to pins (round $round); no repair from the GDS"
    exit 0
  fi
  save
  if ! PART_ECO=0 PART_FINAL_IN=final PART_FINAL_OUT=final \
      PART_ANTENNA_GATES=$check/gates.txt PART_ANTENNA_ROUND=$round \
      "${openroad_cmd[@]}" -log "$build/final_gds_antenna$round.log" flow/scripts/final.tcl \
    || ! $PYTHON_EXE flow/scripts/stream.py "$build/final.def" "$build/final.gds"; then
    restore
    echo "part_gds_antenna: round $round failed, see $build/final_gds_antenna$round.log; the final files from before it are put back"
    exit 0
  fi
done
