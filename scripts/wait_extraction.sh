#!/bin/bash
# Wait for the top's sign-off run to leave its netlist and parasitics
# The own checks read the final netlists and the parasitics that each
# level's sign-off run extracts. The top's run writes them within its first
# minute and then spends most of its time on the DRC deck, so the own checks
# start once the files are there, newer than the top's GDS, and have kept
# their size for a minute. The wait fails when the run ends without them or
# after WAIT_LIMIT seconds (3 hours unless set).
set -u
cd "$(dirname "$0")/.."
out=${WAIT_OUT:-build/signoff/fmu_top}
since=${WAIT_SINCE:-build/fmu_top/final.gds}
limit=${WAIT_LIMIT:-10800}
files="$out/layout/final.v"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  files="$files $out/parasitics/$corner.spef"
done
if [ ! -e "$since" ]; then
  echo "wait_extraction: FAIL, $since is missing"
  exit 1
fi
start=$(date +%s)
last=""
steady=0
while :; do
  ready=1
  sizes=""
  for file in $files; do
    if [ ! -s "$file" ] || [ ! "$file" -nt "$since" ]; then
      ready=0
      break
    fi
    sizes="$sizes $(stat -c %s "$file")"
  done
  if [ $ready = 1 ] && [ "$sizes" = "$last" ]; then
    steady=$((steady + 1))
    if [ $steady -ge 4 ]; then
      echo "wait_extraction: the top's sign-off netlist and parasitics are in $out"
      exit 0
    fi
  else
    steady=0
  fi
  last=$sizes
  if [ -s "$out/report.json" ] && [ "$out/report.json" -nt "$since" ] && [ $ready = 0 ]; then
    echo "wait_extraction: FAIL, the sign-off run in $out ended without its netlist and parasitics"
    exit 1
  fi
  if [ $(( $(date +%s) - start )) -gt "$limit" ]; then
    echo "wait_extraction: FAIL, no netlist and parasitics in $out after $limit s"
    exit 1
  fi
  sleep 15
done
