#!/usr/bin/env bash
set -uo pipefail

threads=${THREADS:-8}
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# MODEL
check model python3 -m pytest -q tests/test_model.py

# RTL, BENCH AND MUTANTS
check function signoff run signoff/dbf_1200.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function

# PORT RUNS ON THE RTL
check port-bench make --no-print-directory port-bench

# FLOW THROUGH PLACEMENT AND REPAIR
check flow make --no-print-directory placed THREADS="$threads"

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
check early signoff run signoff/dbf_1200.toml --early build/dbf_1200/3_3_placed.odb -j "$threads" --out build/signoff/ci-early

# FLOORPLAN AND SCAN TARGETS
check floorplan make --no-print-directory check-floorplan CHECK_DB=build/dbf_1200/3_3_placed.odb
check floorplan-bad-input make --no-print-directory check-floorplan-fails CHECK_DB=build/dbf_1200/3_3_placed.odb

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
