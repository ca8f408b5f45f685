#!/usr/bin/env bash
# trch_mux tests
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

step bench signoff run signoff/trch_mux.toml --only lock,design,bench,coverage,mutants -j 8
step place make place
step stitch make stitch
step equivalence make equiv
step early make early PLACED=build/trch_mux/6_stitch.def
step floorplan make check-floorplan PLACED=build/trch_mux/6_stitch.def
step xprop-rtl make xprop-sim-rtl
step review-traffic make review-traffic
step eco1-bench make eco1-bench
step eco1-unit env BUILD_DIR=build/eco1_front bash build/trch_mux_eco1/src/tests/unit/run_front.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
