#!/bin/bash
# Idle power against full load, from netlist simulation
#
# Usage: scripts/idle_power.sh synth|final
set -eo pipefail
cd "$(dirname "$0")/.."

variant=${1:?usage: scripts/idle_power.sh synth|final}
build=build/activity/power_$variant
threads=${ACTIVITY_THREADS:-2}
limit_pct=15
annotated_min_pct=95
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

# Copy the netlists
# The simulation and the timer must read the same netlists, and the flow can
# write new ones while this check runs.
netlists=()
mkdir -p "$build/netlists"
for level in fmu_top fmu_part; do
  [ -f "build/$level/$variant.v" ] || { echo "idle-power: FAIL no netlist build/$level/$variant.v"; exit 1; }
  cp "build/$level/$variant.v" "$build/netlists/$level.v"
  netlists+=("$build/netlists/$level.v")
done
echo "idle-power: netlists $(md5sum "${netlists[@]}" | cut -c1-8 | tr '\n' ' ')"

# Make cell models from the typical Liberty
# The kit's own Verilog models take their flip-flop inputs through timing
# checks that the simulator does not drive, so they cannot be used here.
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if [ ! -s "$build/cells.v" ] || [ "$liberty" -nt "$build/cells.v" ]; then
  echo "idle-power: writing cell models from $(basename "$liberty")"
  yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v"
fi

# Build the simulator
# The netlists' cells are traced down to their pins, since the timer takes
# activity by pin. Memory models are not traced. The build reruns only when
# one of its inputs changes.
sources=(rtl/fmu_pkg.sv model/fmu_model_pkg.sv tb/fmu_tb.sv tb/activity_dump.sv "${netlists[@]}")
libraries=(tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
  "$build/cells.v" tb/activity_clock_gates.sv)
md5sum "${sources[@]}" "${libraries[@]}" scripts/activity.vlt > "$build/simulator.digest.new"
if [ ! -x "$build/simulator/Vfmu_tb" ] || ! cmp -s "$build/simulator.digest.new" "$build/simulator.digest"; then
  echo "idle-power: building the $variant netlist simulator, $threads threads (about 25 minutes)"
  rm -rf "$build/simulator"
  verilator --binary --timing --trace --trace-underscore -j "$threads" --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --prefix Vfmu_tb --Mdir "$build/simulator" \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    scripts/activity.vlt "${sources[@]}" $(printf -- '-v %s ' "${libraries[@]}") > "$build/simulator.log" 2>&1 || {
    grep "%Error" "$build/simulator.log" | head -20
    echo "idle-power: FAIL the simulator does not build, see $build/simulator.log"
    exit 1
  }
  mv "$build/simulator.digest.new" "$build/simulator.digest"
fi
rm -f "$build/simulator.digest.new"

# Run each test twice
# The first run must pass the bench and prints the window of the run as
# figures. The second dumps that window and ends there.
for run in workload idle; do
  echo "idle-power: $run run on the $variant netlist"
  "$build/simulator/Vfmu_tb" +test=$run +period_ns=8.333 > "$build/$run.log" 2>&1 || true
  if [ "$(tail -n 20 "$build/$run.log" | grep -c '^BENCH PASS$')" != 1 ]; then
    tail -n 20 "$build/$run.log"
    echo "idle-power: FAIL the $run run does not pass on the $variant netlist"
    exit 1
  fi
  from_ns=$(sed -n "s/^FIGURE ${run}_start_ns \([0-9.]*\)$/\1/p" "$build/$run.log")
  to_ns=$(sed -n "s/^FIGURE ${run}_end_ns \([0-9.]*\)$/\1/p" "$build/$run.log")
  if [ -z "$from_ns" ] || [ -z "$to_ns" ]; then
    echo "idle-power: FAIL the $run run prints no ${run}_start_ns and ${run}_end_ns"
    exit 1
  fi
  echo "idle-power: $run window $from_ns to $to_ns ns"
  "$build/simulator/Vfmu_tb" +test=$run +period_ns=8.333 +activity_file="$build/$run.vcd" \
    +activity_from_ns="$from_ns" +activity_to_ns="$to_ns" > "$build/${run}_dump.log" 2>&1 || true
  if ! grep -q "^activity_dump: closed" "$build/${run}_dump.log" || grep -q "ERROR" "$build/${run}_dump.log"; then
    tail -n 20 "$build/${run}_dump.log"
    echo "idle-power: FAIL the $run dump did not reach the end of its window cleanly"
    exit 1
  fi
  echo "idle-power: $run dump $(du -h "$build/$run.vcd" | cut -f1)"

  # Drop the testbench's real variables, which the timer misreads
  python3 scripts/vcd_reals.py "$build/$run.vcd" "$build/$run.timer.vcd"
  mv "$build/$run.timer.vcd" "$build/$run.vcd"
done

# Give the synthesized netlists the clock slew that the specification plans
# for the built tree. A final netlist has its tree and propagates its clocks.
if [ "$variant" = synth ]; then
  export POWER_CLOCK_SLEW_NS=0.19
fi

# Read the parasitics of a final netlist where sign-off extracted them
spef_top=build/signoff/fmu_top/parasitics/typ_1p20V_25C.spef
spef_part=build/signoff/fmu_part/parasitics/typ_1p20V_25C.spef
if [ "$variant" = final ] && [ -f "$spef_top" ] && [ -f "$spef_part" ]; then
  export POWER_TOP_SPEF=$spef_top
  export POWER_PART_SPEF=$spef_part
fi

# Compare the two runs
POWER_NETLISTS="${netlists[*]}" POWER_FULL_VCD=$build/workload.vcd POWER_IDLE_VCD=$build/idle.vcd \
  POWER_SCOPE=fmu_tb/dut POWER_LIMIT_PCT=$limit_pct POWER_ANNOTATED_MIN_PCT=$annotated_min_pct \
  POWER_REPORT=$build/idle_power.rpt \
  sta -no_init -no_splash -exit scripts/idle_power.tcl 2>&1 | tee "$build/sta.log" | grep -v "^Warning 1551"
grep -q "^idle-power: PASS" "$build/sta.log"
