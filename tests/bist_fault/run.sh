#!/bin/bash
# BIST against memories with a stuck bit
#
# Every 512x64 macro takes the model beside this script, so the BIST run must
# report fail bits 9 to 14 (the four TTI buffers and two frame buffers) and no
# others. A second run does the same with the 256x16 model, which must give
# fail bits 4 to 6 (the permutation memories). Exits non-zero otherwise.

set -euo pipefail
cd "$(dirname "$0")/../.."

build=build/bench/bist_fault
mkdir -p "$build"

echo "bist_fault: BIST run with a stuck bit in every 512x64 memory"
status=0
BENCH_BUILD=$build SRAM_MODELS=tests/bist_fault/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  tb/run.sh +test=bist +expect_fail=7e00 > "$build/run.log" 2>&1 || status=$?
grep -E '^(bist:|BENCH)' "$build/run.log" || true

# Require the bench's verdict and the fail bits it read
if [ "$status" != 0 ]; then
  echo "bist_fault: FAIL, the testbench run failed (see $build/run.log)"
  exit 1
fi
if ! grep -q '^bist: done after about [0-9]* cycles, fail bits 7e00$' "$build/run.log"; then
  echo "bist_fault: FAIL, BIST_RESULT did not show fail bits 7e00"
  exit 1
fi
echo "bist_fault: PASS, fail bits 9 to 14 and no others"

# Run again with a stuck bit in every permutation memory
build=build/bench/bist_fault_256x16
mkdir -p "$build"

echo "bist_fault: BIST run with a stuck bit in every 256x16 memory"
status=0
BENCH_BUILD=$build SRAM_MODELS=tests/bist_fault/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  tb/run.sh +test=bist +expect_fail=0070 > "$build/run.log" 2>&1 || status=$?
grep -E '^(bist:|BENCH)' "$build/run.log" || true

if [ "$status" != 0 ]; then
  echo "bist_fault: FAIL, the testbench run failed (see $build/run.log)"
  exit 1
fi
if ! grep -q '^bist: done after about [0-9]* cycles, fail bits 0070$' "$build/run.log"; then
  echo "bist_fault: FAIL, BIST_RESULT did not show fail bits 0070"
  exit 1
fi
echo "bist_fault: PASS, fail bits 4 to 6 and no others"
