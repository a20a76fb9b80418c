#!/usr/bin/env bash
# Every landing: sign-off of lock, design, bench, coverage and mutants, own checks, flow to global
# placement, floorplan check and early sign-off of the globally placed database
set -uo pipefail
threads="${THREADS:-8}"
config=signoff/kogel_xbr.toml
failures=()
mkdir -p build

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "== $name passed in $((SECONDS - start)) s"
  else
    echo "== $name FAILED after $((SECONDS - start)) s"
    return 1
  fi
}

# Function checks beside the flow
# The bench, coverage and mutant runs take four threads while synthesis and placement take the
# others.
(
  step signoff-function signoff run "$config" --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 4 || exit 1
  step own-checks make checks
) > build/ci_function.log 2>&1 &
function_job=$!

step flow-to-global-placement make global-place THREADS="$threads" || failures+=(flow-to-global-placement)
step floorplan-check make check-floorplan PLACED_DATABASE=3_gpl THREADS="$threads" || failures+=(floorplan-check)
step signoff-early signoff run "$config" --early build/flow/3_gpl.odb --out build/signoff/early -j "$threads" || failures+=(signoff-early)

wait "$function_job" || failures+=(function-checks)
cat build/ci_function.log

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
