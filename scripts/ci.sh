#!/usr/bin/env bash
# Every landing: sign-off of lock, design, bench and coverage of both releases and mutants of release 1.1, own checks, flow to global placement
# with the floorplan check, and early sign-off of the power-grid database with its taps
set -uo pipefail
threads="${THREADS:-8}"
config=signoff/kogel_xbr.toml
eco_config=signoff/kogel_xbr_eco1.toml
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
# The bench, coverage and mutant runs take four threads while synthesis and the floorplan run.
# Release 1.0's RTL and bench are frozen, so its mutant draw stands from its release, and the
# draw runs on the patched copy of release 1.1.
(
  status=0
  step signoff-function signoff run "$config" --only lock,design,bench,coverage --out build/signoff/ci -j 4 || status=1
  step eco-source make eco-source || exit 1
  step signoff-function-eco1 signoff run "$eco_config" --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1 -j 4 || status=1
  step own-checks make checks || status=1
  step four-state-eco1 make check-four-state DESIGN_JSON=eco/design.json || status=1
  exit $status
) > build/ci_function.log 2>&1 &
function_job=$!

step flow-to-floorplan make floorplan THREADS="$threads" || failures+=(flow-to-floorplan)

# Early sign-off beside placement
# Global placement takes most of the job, and the early run needs only the taps and constraints.
(
  step signoff-early signoff run "$config" --early build/flow/2_pdn.odb --out build/signoff/early -j 4
) > build/ci_early.log 2>&1 &
early_job=$!

step flow-to-global-placement make global-place THREADS="$threads" || failures+=(flow-to-global-placement)
step floorplan-check make check-floorplan PLACED_DATABASE=3_gpl THREADS="$threads" || failures+=(floorplan-check)

wait "$early_job" || failures+=(signoff-early)
cat build/ci_early.log
wait "$function_job" || failures+=(function-checks)
cat build/ci_function.log

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
