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

step source make eco2-src
step bench signoff run signoff/trch_mux_eco2.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff/trch_mux_eco2_tests
step place make eco2-place
step stitch make eco2-stitch
step equivalence make eco2-equiv
step early make eco2-early PLACED=build/trch_mux_eco2/6_stitch.def
step floorplan make eco2-check-floorplan PLACED=build/trch_mux_eco2/6_stitch.def
step xprop-rtl make eco2-xprop-sim-rtl
step review-traffic make eco2-review
step unit make eco2-unit

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
