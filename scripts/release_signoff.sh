#!/usr/bin/env bash
# ===========================================================================
# release_signoff.sh: sign-off and measurements of every release
# ===========================================================================
# Usage: scripts/release_signoff.sh [STEP ...]   (all steps unless named; SIGNOFF_JOBS)
# Every step runs even after a failure. A sign-off step passes only on SIGNOFF PASS,
# and the script exits 1 with the failed steps named when any step fails.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-12}
logs=build/release_signoff
mkdir -p "$logs"
results=build/flow/results/ihp-sg13g2/qtr

declare -A steps=(
  [signoff-1.0]="signoff run signoff/qtr.toml -j $jobs -D variant=eco --out build/signoff/qtr-eco"
  [views-1.0]="make --no-print-directory views VARIANT=eco"
  [check-views-1.0]="make --no-print-directory check-views VARIANT=eco"
  [measure-1.0]="scripts/measure.sh eco"
  [signoff-1.1]="signoff run signoff/qtr_r11.toml -j $jobs -D variant=r11 --out build/signoff/qtr-r11"
  [views-1.1]="make --no-print-directory views VARIANT=r11"
  [check-views-1.1]="make --no-print-directory check-views VARIANT=r11"
  [check-spares-1.1]="make --no-print-directory check-spares"
  [measure-1.1]="scripts/measure.sh r11"
  [signoff-1.2]="signoff run signoff/qtr_r12.toml -j $jobs -D variant=r12 --out build/signoff/qtr-r12"
  [views-1.2]="make --no-print-directory views VARIANT=r12"
  [check-views-1.2]="make --no-print-directory check-views VARIANT=r12"
  [check-spares-1.2]="make --no-print-directory check-spares SPARES_DIR=$results/r12 SPARES_USED=$results/r12/eco_r12_used.txt"
  [measure-1.2]="scripts/measure.sh r12"
  [antenna-1.2]="make --no-print-directory antenna-strict ANTENNA_GDS=$results/r12/6_final.gds ANTENNA_OUT=build/antenna/r12"
)
order=(signoff-1.0 views-1.0 check-views-1.0 measure-1.0
       signoff-1.1 views-1.1 check-views-1.1 check-spares-1.1 measure-1.1
       signoff-1.2 views-1.2 check-views-1.2 check-spares-1.2 measure-1.2 antenna-1.2)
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
