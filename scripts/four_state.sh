#!/bin/bash
# Four-state reset check in Icarus
#
# Usage: scripts/four_state.sh rtl|synth|final
# FOUR_STATE_SWAP=FILE:COPY replaces one RTL file by a copy, for the self-test.
set -eo pipefail
cd "$(dirname "$0")/.."

variant=${1:?usage: scripts/four_state.sh rtl|synth|final}
build=build/activity/four_state_$variant${FOUR_STATE_SWAP:+_swapped}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Install Icarus if the machine has none
# Debian's iverilog package gives version 12, which this bench needs at least.
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "four-state: no Icarus Verilog found, installing Debian's iverilog"
  apt-get update > "$build/apt.log" 2>&1
  apt-get install -y iverilog >> "$build/apt.log" 2>&1
fi
echo "four-state: $(iverilog -V 2>&1 | head -1)"

# Choose the design files
# Icarus reads neither the RTL's concurrent assertions nor several of its
# SystemVerilog forms, so the RTL is elaborated by Yosys without assertions
# and without mapping. Registers, memories and their reset values keep their
# RTL form. Branches become multiplexers, which turn an unknown select into
# an unknown output where the RTL would take the else branch, so this run
# is the stricter one.
case $variant in
  rtl)
    mapfile -t files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/fmu_top.json'))['files']))")
    if [ -n "$FOUR_STATE_SWAP" ]; then
      original=${FOUR_STATE_SWAP%%:*}
      copy=${FOUR_STATE_SWAP#*:}
      [ -f "$copy" ] || { echo "four-state: FAIL no file $copy"; exit 1; }
      found=0
      for i in "${!files[@]}"; do
        if [ "${files[$i]}" = "$original" ]; then
          files[$i]=$copy
          found=1
        fi
      done
      [ $found = 1 ] || { echo "four-state: FAIL $original is not a design file"; exit 1; }
      echo "four-state: $original replaced by $copy"
    fi
    echo "four-state: elaborating ${#files[@]} RTL files"
    yosys -q -l "$build/elaborate.log" -p "
      read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
      read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
      read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
      read_slang --keep-hierarchy --ignore-assertions --top fmu_top ${files[*]}
      hierarchy -top fmu_top
      proc
      bwmuxmap
      opt_clean
      write_verilog -noattr $build/fmu_top.v"
    design=("$build/fmu_top.v")
    ;;
  synth)
    design=("build/fmu_top/synth.v" "build/fmu_part/synth.v")
    ;;
  final)
    # Give every flop a clock-to-output delay
    # The kit's models switch Q in the same time step as the clock, so
    # behind a clock tree a flop can take its neighbour's new value. The
    # run reads copies with 0.1 ns after each flop's Q, as the shift run does.
    design=()
    for level in fmu_top fmu_part; do
      [ -f "build/$level/final.v" ] || { echo "four-state: FAIL no netlist build/$level/final.v"; exit 1; }
      python3 -c "import sys; sys.path.insert(0, 'scripts'); import scan_shift; scan_shift.delay_outputs(sys.argv[1], sys.argv[2])" \
        "build/$level/final.v" "$build/$level.v"
      design+=("$build/$level.v")
    done
    echo "four-state: flop outputs delayed by 0.1 ns in copies of the final netlists"
    ;;
  *)
    echo "four-state: FAIL unknown variant $variant"
    exit 1
    ;;
esac
for file in "${design[@]}"; do
  [ -f "$file" ] || { echo "four-state: FAIL no netlist $file"; exit 1; }
done

# Compile with the kit's cell and SRAM models
# The kit's models start every cell and memory word unknown.
echo "four-state: compiling ${design[*]}"
iverilog -g2012 -o "$build/run.vvp" -s four_state_tb tb/four_state_tb.sv "${design[@]}" \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > "$build/compile.log" 2>&1 || {
  grep -v "ifnone" "$build/compile.log" | head -20
  echo "four-state: FAIL $variant does not compile"
  exit 1
}

# Run and judge by the closing line
echo "four-state: running the $variant bench"
stdbuf -oL vvp -n "$build/run.vvp" 2>&1 | tee "$build/run.log"
if [ "$(grep -v '\$finish' "$build/run.log" | tail -1)" != "FOUR STATE PASS" ]; then
  echo "four-state: FAIL $variant, see $build/run.log"
  exit 1
fi
echo "four-state: PASS $variant"
