#!/bin/bash
# Write the short excerpt of a make signoff run that runs/excerpts keeps
# Usage: scripts/release_excerpt.sh BUILD_DIR MAKE_LOG TITLE > runs/excerpts/NAME.txt
# It reads the duration file, each sign-off run's report.json, the make's
# log for the verdict lines and the own-check summary, and fails when one of
# them is missing.
set -euo pipefail
build=$1
log=$2
title=$3
for file in $build/signoff/duration.txt $log $build/own/summary.txt \
  $build/signoff/fmu_part/report.json $build/signoff/fmu_top/report.json; do
  if [ ! -s $file ]; then echo "release_excerpt: FAIL, $file is missing or empty" >&2; exit 1; fi
done
echo "$title (written by scripts/release_excerpt.sh from the run's build folder and log)"
echo
echo "== build/signoff/duration.txt"
cat $build/signoff/duration.txt
for level in fmu_part fmu_top; do
  echo
  echo "== signoff run of $level, from its report.json"
  python3 - $build/signoff/$level/report.json <<'PY'
import json
import sys
report = json.load(open(sys.argv[1]))
for name, check in report["checks"].items():
    items = check["items"]
    passed = sum(1 for item in items if item["status"] == "pass")
    status = "N/A" if check["status"] == "n/a" else check["status"].upper()
    print("%-5s %-12s %d of %d items passed, %d s" % (status, name, passed, len(items), round(check.get("seconds") or 0)))
PY
  grep -a "^SIGNOFF [A-Z]* $level" $log || { echo "release_excerpt: FAIL, no verdict line of $level in $log" >&2; exit 1; }
done
echo
echo "== own checks on the routed top (build/own/summary.txt)"
cat $build/own/summary.txt
