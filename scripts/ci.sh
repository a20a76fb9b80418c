#!/usr/bin/env bash
# Every landing: sign-off of the lock of every configuration, design, bench, coverage and mutants of release 1.3, own checks,
# the release 1.3 flow to global placement with the floorplan check, and early sign-off of its power-grid database with its
# taps
set -uo pipefail
threads="${THREADS:-8}"
config=signoff/kogel_xbr.toml
eco1_config=signoff/kogel_xbr_eco1.toml
eco2_config=signoff/kogel_xbr_eco2.toml
eco3_config=signoff/kogel_xbr_eco3.toml
r2_config=signoff/kogel_xbr_r2.toml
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

# Release 1.3 sources
# The function checks and the flow both read the patched copy, so it is made once, first.
step eco3-source make eco3-source || { echo "ci: 1 failed"; exit 1; }

# Function checks beside the flow
# The bench, coverage and mutant runs take four threads while synthesis and the floorplan run.
# Releases 1.0 to 1.2 are released and release 2.0 is not built for a release, so only their lock
# is judged here. Release 1.3 is judged in full on its patched copy.
(
  status=0
  step signoff-lock signoff run "$config" --only lock --out build/signoff/ci -j 4 || status=1
  step signoff-lock-eco1 signoff run "$eco1_config" --only lock --out build/signoff/ci_eco1 -j 4 || status=1
  step signoff-lock-eco2 signoff run "$eco2_config" --only lock --out build/signoff/ci_eco2 -j 4 || status=1
  step signoff-lock-r2 signoff run "$r2_config" --only lock --out build/signoff/ci_r2 -j 4 || status=1
  step signoff-function-eco3 signoff run "$eco3_config" --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco3 -j 4 || status=1
  step own-checks make checks || status=1
  step four-state-eco3 make check-four-state DESIGN_JSON=eco/release_1_3/design.json || status=1
  exit $status
) > build/ci_function.log 2>&1 &
function_job=$!

step flow-to-floorplan make eco3-floorplan THREADS="$threads" || failures+=(flow-to-floorplan)

# Early sign-off beside placement
# Global placement takes most of the job, and the early run needs only the taps and constraints.
(
  step signoff-early signoff run "$eco3_config" --early build/eco3/flow/2_pdn.odb --out build/signoff/early -j 4
) > build/ci_early.log 2>&1 &
early_job=$!

step flow-to-global-placement make eco3-global-place THREADS="$threads" || failures+=(flow-to-global-placement)
step floorplan-check make eco3-check-floorplan PLACED_DATABASE=3_gpl THREADS="$threads" || failures+=(floorplan-check)

wait "$early_job" || failures+=(signoff-early)
cat build/ci_early.log
wait "$function_job" || failures+=(function-checks)
cat build/ci_function.log

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
