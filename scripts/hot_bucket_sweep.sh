#!/usr/bin/env bash
# Output rate of a hot bucket in every partition (s = 0.75) against the
# duplicate share: runs the testbench's hot_bucket test at each number of
# repeats in 1,000 records for a range of seeds, and prints one table row
# per share with the range of the measured share d and the runs at 2.0.
# Usage: scripts/hot_bucket_sweep.sh BENCH OUT "PERMILLES" FIRST_SEED LAST_SEED [JOBS]
# BENCH is a Verilator build of tb/fmu_tb.sv with the top's RTL.
set -euo pipefail
bench=$1; out=$2; permilles=$3; first=$4; last=$5; jobs=${6:-8}
[ -x "$bench" ] || { echo "hot_bucket_sweep: FAIL, no testbench build at $bench"; exit 1; }
mkdir -p "$out"
for permille in $permilles; do
  for seed in $(seq "$first" "$last"); do echo "$permille $seed"; done
done | xargs -P "$jobs" -n 2 sh -c \
  '"$0" +test=hot_bucket +measurements=1 +repeat_permille=$2 +seed=$3 +period_ns=8.333 > "$1/$2_$3.log" 2>&1 || true' \
  "$bench" "$out"
printf '%-18s %-16s %-14s %s\n' "repeats in 1000" "d in windows" "runs at 2.0" "lowest rate"
for permille in $permilles; do
  runs=0; full=0; dmin=; dmax=; low=
  for seed in $(seq "$first" "$last"); do
    log=$out/${permille}_$seed.log
    rate=$(awk '/^FIGURE hot_bucket_edge_1_entries_per_cycle/ {print $3}' "$log")
    share=$(awk '/^FIGURE hot_bucket_edge_1_duplicate_share/ {print $3}' "$log")
    if [ -z "$rate" ] || [ -z "$share" ]; then
      echo "hot_bucket_sweep: FAIL, $log has no rate or share"; exit 1
    fi
    runs=$((runs + 1))
    if [ "$rate" = "2.0000" ]; then full=$((full + 1)); fi
    dmin=$(printf '%s\n%s\n' "$share" "${dmin:-$share}" | sort -g | head -1)
    dmax=$(printf '%s\n%s\n' "$share" "${dmax:-$share}" | sort -g | tail -1)
    low=$(printf '%s\n%s\n' "$rate" "${low:-$rate}" | sort -g | head -1)
  done
  printf '%-18s %-16s %-14s %s\n' "$permille" "$dmin to $dmax" "$full of $runs" "$low"
done
