#!/usr/bin/env bash
# ===========================================================================
# measure.sh: the project's own measurements of one flow variant
# ===========================================================================
# Usage: scripts/measure.sh [VARIANT]
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base}
results=build/flow/results/ihp-sg13g2/qtr/$variant
out=build/measure/$variant
mkdir -p "$out"
passed=0
failed=0

measure() {
  local name=$1
  shift
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -hE "PASS|FAIL" "$out/$name.log" | sed "s/^/$name: /" | tail -8
}

# Clock trees, one corner a session, on sign-off's extraction of that corner
parasitics=build/signoff/qtr_g600-$variant/parasitics
for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do
  measure "clock_${corner%%_*}" env QTR_DB="$results/6_final.odb" QTR_SPEF="$parasitics/$corner.spef" \
    QTR_SDC=constraints/qtr_func.sdc QTR_CORNER="${corner%%_*}" openroad -no_init -threads 4 -exit scripts/clock_report.tcl
done

measure utilization env QTR_FLOORPLAN_DB="$results/2_floorplan.odb" QTR_DB="$results/6_final.odb" \
  openroad -no_init -exit scripts/utilization.tcl
design=design.json
config=signoff/qtr_g600.toml

measure scan_shift scripts/scan_shift.sh "$results/6_final.odb" "$out/scan_shift"
measure four_state env QTR_DESIGN="$design" scripts/four_state.sh "$out/four_state"
measure idle_power env QTR_CONFIG="$config" scripts/idle_power.sh "$variant" "$out/idle_power"
measure bad_cases tests/cases/bad_cases.sh "$out/bad_cases"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
