#!/usr/bin/env bash
# Every landing: sign-off of lock, design, bench, coverage and mutants, own checks, flow to placement,
# floorplan check and early sign-off of the placed database
set -uo pipefail
threads="${THREADS:-8}"
config=signoff/kogel_xbr.toml
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name FAILED after $((SECONDS - start)) s"
  fi
}

step signoff-function signoff run "$config" --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$threads"
step own-checks make checks
step flow-to-placement make place THREADS="$threads"
step floorplan-check make check-floorplan THREADS="$threads"
step signoff-early signoff run "$config" --early build/flow/3_place.odb --out build/signoff/early -j "$threads"

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
