#!/usr/bin/env bash
# ===========================================================================
# release_signoff.sh: sign-off and measurements of the release
# ===========================================================================
# Usage: scripts/release_signoff.sh [STEP ...]   (all steps unless named; SIGNOFF_JOBS)
# Every step runs even after a failure. A sign-off step passes only on SIGNOFF PASS,
# and the script exits 1 with the failed steps named when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-12}
logs=build/release_signoff
mkdir -p "$logs"
declare -A steps=(
  [signoff-600]="signoff run signoff/qtr_g600.toml -j $jobs -D variant=release --out build/signoff/qtr_g600-release"
  [signoff-550]="signoff run signoff/qtr.toml -j $jobs -D variant=release --out build/signoff/qtr-release"
  [views]="make --no-print-directory views"
  [check-views]="make --no-print-directory check-views"
  [check-spares]="make --no-print-directory check-spares"
  [antenna]="make --no-print-directory antenna-strict"
  [measure]="scripts/measure.sh release"
)
order=(signoff-600 signoff-550 views check-views check-spares antenna measure)
[ $# -gt 0 ] && order=("$@")

failed=()
for step in "${order[@]}"; do
  command=${steps[$step]:-}
  if [ -z "$command" ]; then
    echo "release_signoff: no step $step"
    failed+=("$step")
    continue
  fi
  echo "=== $step: $command"
  $command 2>&1 | tee "$logs/$step.log"
  status=${PIPESTATUS[0]}
  if [[ $step == signoff-* ]] && [[ "$(tail -1 "$logs/$step.log")" != "SIGNOFF PASS "* ]]; then
    status=1
  fi
  if [ "$status" -eq 0 ]; then
    echo "=== $step passed"
  else
    echo "=== $step FAILED (log: $logs/$step.log)"
    failed+=("$step")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "release_signoff: ${#failed[@]} of ${#order[@]} steps failed: ${failed[*]}"
  exit 1
fi
echo "release_signoff: all ${#order[@]} steps passed"
