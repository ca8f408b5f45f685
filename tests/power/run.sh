#!/bin/bash
# Activity in the power window
#
# tests/power/run.sh [CASE...]   runs each case (default tests/cases/peak.hex) as
# +test=workload on the RTL with the activity monitor bound into the testbench, and
# fails unless the bench ends in BENCH PASS and the monitor in ACTIVITY PASS.
#
# POWER_BUILD names the build folder (default build/power/rtl). LANES, if set, builds
# the design with that many lanes, as tb/run.sh does.

set -uo pipefail
cd "$(dirname "$0")/../.."

build=${POWER_BUILD:-build/power/rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
program=$build/obj/trch_mux_tb

# Take the sources of tb/run.sh, with the monitor beside the lane load monitor
sources=(rtl/*.sv)
for macro in $(grep -ho 'RM_IHPSG13_[0-9A-Za-z_]*' rtl/*.sv | sort -u); do
  sources+=("$kit/sg13g2_sram/verilog/$macro.v")
done
sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
sources+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
sources+=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v")
sources+=(tb/trch_mux_tb.sv tb/trch_mux_load.sv tests/power/trch_mux_activity.sv)
defines=(-DFUNCTIONAL -DUNIT_DELAY=)
if [ -n "${LANES:-}" ]; then
  defines+=("-DLANES=$LANES")
fi
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "power: missing source $file"
    exit 1
  fi
done

# Build again when a source is newer than the program or the list has changed
mkdir -p "$build"
printf '%s\n' "${defines[@]}" "${sources[@]}" > "$build/sources.new"
stale=1
if [ -x "$program" ] && cmp -s "$build/sources.new" "$build/sources.txt"; then
  stale=0
  for file in "${sources[@]}"; do
    if [ "$file" -nt "$program" ]; then
      stale=1
    fi
  done
fi
mv "$build/sources.new" "$build/sources.txt"
if [ "$stale" = 1 ]; then
  echo "power: building $program"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY "${defines[@]}" \
    --x-initial unique --x-assign unique --top-module trch_mux_tb \
    -Mdir "$build/obj" -o trch_mux_tb -j 4 -CFLAGS -O1 \
    "${sources[@]}" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "power: build failed"; exit 1; }
fi

cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  cases=(tests/cases/peak.hex)
fi

# Run each case and judge the bench and the monitor
failed=0
for case in "${cases[@]}"; do
  name=$(basename "$case" .hex)
  log=$build/$name.log
  echo "power: running $case"
  if [ ! -s "$case" ]; then
    echo "power: FAIL $name: no case file"
    failed=$((failed + 1))
    continue
  fi
  "$program" +test=workload +case="$case" +period_ns=8.138 > "$log" 2>&1
  grep -E '^(FIGURE |activity: |ACTIVITY |BENCH )' "$log" | sed 's/^/  /'
  if ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
    echo "power: FAIL $name: the bench did not pass (see $log)"
    failed=$((failed + 1))
  elif ! grep -q '^activity: window of' "$log"; then
    echo "power: FAIL $name: no window was reported"
    failed=$((failed + 1))
  elif ! grep -q '^ACTIVITY PASS$' "$log"; then
    echo "power: FAIL $name: the window lacks the peak activity"
    failed=$((failed + 1))
  else
    echo "power: pass $name"
  fi
done
echo "power: $((${#cases[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
