#!/bin/bash
# Line-list output stage with an unreset key-order flag
#
# Usage: tests/cases/four_state_unreset.sh COPY
set -eo pipefail
cd "$(dirname "$0")/../.."

copy=${1:?usage: tests/cases/four_state_unreset.sh COPY}
mkdir -p "$(dirname "$copy")"

# Drop the reset value and load only with an entry
# The flag is then unknown after reset until the first entry of its lane.
sed -e "/^      ll_colmajor <= '0;$/d" \
    -e "s/^        ll_colmajor\[lane\] <= lane_valid\[lane\] && lane_colmajor\[lane\];$/        if (lane_valid[lane]) ll_colmajor[lane] <= lane_colmajor[lane];/" \
    rtl/fmu_ll_output.sv > "$copy"

# Check that both edits took
if grep -q "ll_colmajor <= '0;" "$copy" || ! grep -q "if (lane_valid\[lane\]) ll_colmajor" "$copy"; then
  echo "four_state_unreset: rtl/fmu_ll_output.sv no longer has the expected ll_colmajor lines"
  exit 1
fi
echo "four_state_unreset: wrote $copy"
