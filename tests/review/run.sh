#!/bin/bash
# Traffic cases of the design review's throughput findings (tests/review/README.rst)
#
# tests/review/run.sh [NAME...]   generates the cases of model/gen_review_cases.py into
# build/review_cases and runs each through the testbench on the RTL. It fails unless
# every run ends in BENCH PASS, and prints each run's throughput and lane figures.

set -uo pipefail
cd "$(dirname "$0")/../.."

cases=${CASE_DIR:-build/review_cases}
logs=build/review_runs
mkdir -p "$cases" "$logs"
CASE_DIR=$cases python3 -B model/gen_review_cases.py "$@" || { echo "review: case generation failed"; exit 1; }

names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  names=(review_s7 review_s8 review_s9 review_s11)
fi

# Lines that show a case reached its situation
declare -A reached=([review_s11]='^lane 0: last word held by three TTIs')
failed=0
for name in "${names[@]}"; do
  if [ ! -s "$cases/$name.hex" ]; then
    echo "review: $name: no case file"
    failed=$((failed + 1))
    continue
  fi
  tb/run.sh +test=workload +case="$cases/$name.hex" > "$logs/$name.log" 2>&1
  if grep -q '^BENCH PASS$' "$logs/$name.log" && ! grep -q '^BENCH FAIL' "$logs/$name.log"; then
    verdict=pass
    if [ -n "${reached[$name]:-}" ] && ! grep -q -E "${reached[$name]}" "$logs/$name.log"; then
      echo "review: $name passed the bench but never reached its situation (no line ${reached[$name]})"
      verdict=FAIL
      failed=$((failed + 1))
    fi
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  echo "review: $verdict $name"
  grep -E '^(FIGURE coded_bits_per_cycle|lane [0-9]:|ingress:|tail:|record [0-9]+: the LATER|BENCH FAIL)' "$logs/$name.log" \
    | head -12 | sed 's/^/  /'
done
echo "review: $((${#names[@]} - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
