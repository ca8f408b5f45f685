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

step source make eco3-src
step bench signoff run signoff/trch_mux_eco3.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/trch_mux_eco3_tests
step place make eco3-place
step stitch make eco3-stitch
step equivalence make eco3-equiv
step early make eco3-early PLACED=build/trch_mux_eco3/6_stitch.def
step floorplan make eco3-check-floorplan PLACED=build/trch_mux_eco3/6_stitch.def
step xprop-rtl make eco3-xprop-sim-rtl
step review-traffic make eco3-review
step unit make eco3-unit

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
