#!/usr/bin/env bash
# Runs each CI step, prints its verdict, and fails if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

run_step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (tail of build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
  fi
}

run_step lock signoff lock
run_step function signoff run signoff/conwy_bpu.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_function
run_step bench_depth6 make bench-depth6
run_step flow make ci-flow
run_step equivalence make equivalence
run_step early signoff run signoff/conwy_bpu.toml --early build/conwy_bpu/place/conwy_bpu.gpl.def --out build/ci/signoff_early
run_step floorplan make check-floorplan
run_step flow_dense make LEVEL=conwy_bpu_dense place
run_step equivalence_dense make LEVEL=conwy_bpu_dense equivalence
run_step early_dense signoff run signoff/conwy_bpu_dense.toml --early build/conwy_bpu_dense/place/conwy_bpu.gpl.def \
  --out build/ci/signoff_early_dense
run_step floorplan_dense make LEVEL=conwy_bpu_dense check-floorplan
run_step floorplan_bad_input make check-floorplan-bad
run_step pin_table_bad_input make check-pin-table-bad
run_step drc_windows_bad_input make check-drc-windows-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
