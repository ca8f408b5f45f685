#!/bin/bash
# Build and run the unit benches of the coding lane.
# Usage: tests/unit/run_lane.sh [bench ...]   (default: every bench)
# RTL_DIR selects another copy of the RTL, BUILD_DIR another object folder.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
RTL_DIR=${RTL_DIR:-rtl}
BUILD_DIR=${BUILD_DIR:-build/lane}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT=(
  "$SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$CELLS/sg13g2_stdcell.v"
  "$CELLS/sg13g2_udp.v"
)
for f in "${KIT[@]}"; do
  if [ ! -f "$f" ]; then
    echo "FAIL: kit model $f is missing"
    exit 1
  fi
done

# Make the vectors with the reference model
mkdir -p "$BUILD_DIR"
echo "== vectors"
if ! python3 tests/unit/lane_vectors.py "$BUILD_DIR" > "$BUILD_DIR/vectors.log" 2>&1; then
  echo "FAIL: vector generation, see $BUILD_DIR/vectors.log"
  tail -20 "$BUILD_DIR/vectors.log"
  exit 1
fi
sed 's/^/   /' "$BUILD_DIR/vectors.log"

# name, bench top, bench file, run options
BENCHES=(
  "tintlv|tm_tintlv_tb|tm_tintlv_tb.sv|+vectors=$BUILD_DIR/tintlv.hex"
  "rate_match|tm_rate_match_tb|tm_rate_match_tb.sv|+vectors=$BUILD_DIR/rate_match.hex"
  "lane_conv|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_conv.hex +seed=11"
  "lane_turbo|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_turbo.hex +seed=12"
  "lane_mixed|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_mixed.hex +seed=13 +grant=100"
  "lane_stalls|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_mixed.hex +seed=14 +grant=40"
  "lane_abort_load|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_abort.hex +seed=15 +grant=70 +abort_after=500"
  "lane_abort_wait|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_abort.hex +seed=16 +grant=70 +abort_after=600"
  "lane_abort_code|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_abort.hex +seed=17 +grant=70 +abort_after=1700"
  "lane_abort_fill|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_abort.hex +seed=18 +grant=20 +abort_after=3300"
  "lane_queue|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_queue.hex +seed=19 +grant=100 +expect_records=8 +expect_waits=1 +expect_holds=1"
  "lane_queue_stalls|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_queue.hex +seed=20 +grant=30 +expect_records=8 +expect_waits=1 +expect_holds=1"
  "lane_abort_middle|tm_lane_tb|tm_lane_tb.sv|+vectors=$BUILD_DIR/lane_queue_abort.hex +seed=21 +grant=100 +abort_after=300 +expect_middle=1"
)

selected=("$@")
declare -A built
passed=0
failed=()

for entry in "${BENCHES[@]}"; do
  IFS='|' read -r name top file plusargs <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi

  # Build each bench once
  obj=$BUILD_DIR/$top
  exe=$obj/V$top
  mkdir -p "$obj"
  if [ -n "${built[$obj]:-}" ]; then
    echo "== $name: using the build of ${built[$obj]}"
  else
    echo "== $name: building"
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
        +define+FUNCTIONAL -y "$RTL_DIR" --top-module "$top" \
        -Mdir "$obj" -o "V$top" "tests/unit/$file" "${KIT[@]}" > "$obj/build.log" 2>&1; then
      echo "== $name: FAIL (build, see $obj/build.log)"
      tail -20 "$obj/build.log"
      failed+=("$name")
      continue
    fi
    built[$obj]=$name
  fi

  # Run it and require its own PASS line
  echo "== $name: running"
  # shellcheck disable=SC2086
  timeout 900 "$exe" $plusargs > "$obj/$name.log" 2>&1
  status=$?
  sed 's/^/   /' "$obj/$name.log" | grep -v -e '^   - ' -e '^   \[' | tail -40
  if [ $status -eq 0 ] && grep -q "^PASS" "$obj/$name.log" && ! grep -q "^FAIL" "$obj/$name.log"; then
    echo "== $name: PASS"
    passed=$((passed + 1))
  else
    echo "== $name: FAIL (exit $status)"
    failed+=("$name")
  fi
done

if [ $passed -eq 0 ] && [ ${#failed[@]} -eq 0 ]; then
  echo "FAIL: no bench matched: $*"
  exit 1
fi
echo "passed $passed, failed ${#failed[@]}${failed[*]:+: ${failed[*]}}"
[ ${#failed[@]} -eq 0 ]
