#!/bin/bash
# Sees each table-index assertion of the RTL fail once.
#
# tests/unit/run_index_faults.sh [NAME ...]   (default: every assertion)
#
# For each assertion, a copy of the RTL gets one edit that forces the index
# past the end of its table (a reset value or a load past the last entry).
# The copy runs the top-level bench (tb/run.sh, smoke case, the design's own
# LANES = 3) in a folder of its own, and the case passes only when the log
# names that assertion as failed. A case whose edit is not found in the RTL,
# whose bench does not build, or whose log lacks the assertion fails.
# NO_EDIT=1 runs the copies without their edit: every case must then fail,
# which shows that the check can fail.
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
OUT=${OUT:-build/index_faults}
JOBS=${JOBS:-4}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi

# name|file|text|replacement (first occurrence)
CASES=(
  "ord_range|tm_lane.sv|ord[2] <= 2'd0;|ord[2] <= 2'd3;"
  "idx_range|tm_lane.sv|cd_idx <= 2'd0;|cd_idx <= 2'd3;"
  "pick_range|tm_lane.sv|wire [1:0]  head = ord[0];|wire [1:0]  head = ord[0] | 2'd3;"
  "lane_range|tm_ingress.sv|cur_lane <= 2'd0;|cur_lane <= 2'd3;"
  "open_range|tm_ingress.sv|cmd_lane_q <= pick_lane;|cmd_lane_q <= 2'd3;"
  "col_range|tm_mux.sv|col        <= 5'd0;|col        <= 5'd30;"
  "row_range|tm_tintlv.sv|row <= 5'd0;|row <= 5'd20;"
  "bcount_range|tm_tintlv.sv|bcount <= 4'd0;|bcount <= 4'd8;"
)

run_case() {
  local name=$1 file=$2 text=$3 repl=$4
  local dir=$OUT/$name
  rm -rf "$dir"
  mkdir -p "$dir/tests"
  cp -r rtl tb "$dir/"
  cp -r tests/cases "$dir/tests/"
  if [ "${NO_EDIT:-0}" != 1 ]; then
    if ! python3 - "$dir/rtl/$file" "$text" "$repl" <<'EOF'
import sys
path, text, repl = sys.argv[1:4]
src = open(path).read()
if text not in src:
    sys.exit(1)
open(path, "w").write(src.replace(text, repl, 1))
EOF
    then
      echo "FAIL $name: edit not found in rtl/$file"
      return 1
    fi
  fi
  (cd "$dir" && BENCH_BUILD=build/bench timeout 900 bash tb/run.sh +test=smoke +case=tests/cases/smoke.hex \
    +period_ns=8.138) > "$dir/sim.log" 2>&1
  if grep -q "Assertion failed in [^ ]*\.$name" "$dir/sim.log"; then
    echo "PASS $name: $(grep -m1 "Assertion failed in [^ ]*\.$name" "$dir/sim.log")"
    return 0
  fi
  echo "FAIL $name: no failure of $name in $dir/sim.log"
  tail -5 "$dir/sim.log"
  return 1
}

selected=("$@")
mkdir -p "$OUT"
pids=()
names=()
for entry in "${CASES[@]}"; do
  IFS='|' read -r name file text repl <<< "$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 2
  done
  run_case "$name" "$file" "$text" "$repl" > "$OUT/$name.result" 2>&1 &
  pids+=($!)
  names+=("$name")
done

passed=0
failed=0
for i in "${!pids[@]}"; do
  wait "${pids[$i]}"
  cat "$OUT/${names[$i]}.result"
  if grep -q "^PASS" "$OUT/${names[$i]}.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "index assertions seen failing: $passed passed, $failed failed"
if [ ${#names[@]} -eq 0 ] || [ "$failed" -ne 0 ]; then
  exit 1
fi
