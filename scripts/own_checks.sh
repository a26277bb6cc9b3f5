#!/bin/bash
# Own target checks
# Each check runs as its make target, four at a time unless OWN_JOBS says
# otherwise. A check that fails is open only when signoff/pending lists its
# key; otherwise the whole run fails.
set -u
cd "$(dirname "$0")/.."
logs=${OWN_LOGS:-build/own}
mkdir -p $logs
checks=(
  "utilization own-utilization"
  "channels own-channels"
  "clock_tree own-clock-tree"
  "flat_timing flat-timing"
  "metal_spacing own-metal-spacing"
  "gds_antenna own-gds-antenna"
  "clock_slew own-clock-slew"
  "link_loads own-link-loads"
  "port_budgets own-port-budgets"
  "idle_power idle-power"
  "four_state four-state"
  "scan_shift_part scan-shift-part"
  "scan_shift_top scan-shift-top"
  "netlist_mbist netlist-mbist"
)

# Run a chosen set instead, as key:target pairs
if [ -n "${OWN_CHECKS:-}" ]; then
  checks=()
  for pair in $OWN_CHECKS; do
    checks+=("${pair%%:*} ${pair#*:}")
  done
fi
status=0
summary=${OWN_SUMMARY:-$logs/summary.txt}
: > $summary

# Run the checks side by side, at most OWN_JOBS at once
# Each check writes its exit code beside its log; a check without one
# counts as failed.
jobs=${OWN_JOBS:-4}
for entry in "${checks[@]}"; do
  read -r key target <<< "$entry"
  rm -f $logs/$key.rc
  echo "own-checks: $key ($target) started"
  ( make --no-print-directory $target > $logs/$key.log 2>&1; echo $? > $logs/$key.rc ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
wait

# Judge each check
for entry in "${checks[@]}"; do
  read -r key target <<< "$entry"
  if [ "$(cat $logs/$key.rc 2>/dev/null)" = 0 ]; then
    verdict=PASS
  elif grep -q "^$key[[:space:]]" "${OWN_PENDING:-signoff/pending}" 2>/dev/null; then
    verdict=OPEN
  else
    verdict=FAIL
    status=1
  fi
  echo "$verdict $key, log $logs/$key.log" | tee -a $summary
done

if [ $status -ne 0 ]; then
  echo "own-checks: FAIL, a check failed that signoff/pending does not list"
else
  echo "own-checks: every check passed or is listed in signoff/pending"
fi
exit $status
