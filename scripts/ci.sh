#!/usr/bin/env bash
# Every landing: sign-off of the lock of every release, design, bench, coverage and mutants of release 2.0, own checks, the
# release 2.0 flow to global placement with the floorplan check, and early sign-off of its power-grid database with its taps
set -uo pipefail
threads="${THREADS:-8}"
config=signoff/kogel_xbr.toml
eco1_config=signoff/kogel_xbr_eco1.toml
eco2_config=signoff/kogel_xbr_eco2.toml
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

# Release 2.0 sources
# The function checks and the flow both read the patched copy, so it is made once, first.
step r2-source make r2-source || { echo "ci: 1 failed"; exit 1; }

# Function checks beside the flow
# The bench, coverage and mutant runs take four threads while synthesis and the floorplan run.
# The sources of releases 1.0, 1.1 and 1.2 are frozen, so their bench, coverage and mutant results
# stand from their sign-off, and only their lock is judged here. Release 2.0 is judged in full on
# its patched copy.
(
  status=0
  step signoff-lock signoff run "$config" --only lock --out build/signoff/ci -j 4 || status=1
  step signoff-lock-eco1 signoff run "$eco1_config" --only lock --out build/signoff/ci_eco1 -j 4 || status=1
  step signoff-lock-eco2 signoff run "$eco2_config" --only lock --out build/signoff/ci_eco2 -j 4 || status=1
  step signoff-function-r2 signoff run "$r2_config" --only lock,design,bench,coverage,mutants --out build/signoff/ci_r2 -j 4 || status=1
  step own-checks make checks || status=1
  step four-state-r2 make check-four-state DESIGN_JSON=release_2_0/design.json || status=1
  exit $status
) > build/ci_function.log 2>&1 &
function_job=$!

step flow-to-floorplan make r2-floorplan THREADS="$threads" || failures+=(flow-to-floorplan)

# Early sign-off beside placement
# Global placement takes most of the job, and the early run needs only the taps and constraints.
(
  step signoff-early signoff run "$r2_config" --early build/r2/flow/2_pdn.odb --out build/signoff/early -j 4
) > build/ci_early.log 2>&1 &
early_job=$!

step flow-to-global-placement make r2-global-place THREADS="$threads" || failures+=(flow-to-global-placement)
step floorplan-check make r2-check-floorplan PLACED_DATABASE=3_gpl THREADS="$threads" || failures+=(floorplan-check)

wait "$early_job" || failures+=(signoff-early)
cat build/ci_early.log
wait "$function_job" || failures+=(function-checks)
cat build/ci_function.log

[ ${#failures[@]} -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: ${#failures[@]} failed"
[ ${#failures[@]} -eq 0 ]
