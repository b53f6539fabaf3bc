#!/usr/bin/env bash
# ===========================================================================
# ci_checks.sh: landing checks, one line per check and a count
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$out/$name.log"
    echo "FAIL $name (log: $out/$name.log)"
  fi
}

# Sign-off verdicts are read from the last line, since --only ends in PARTIAL
signoff_check() {
  local log=$1
  shift
  signoff run signoff/qtr.toml "$@" >"$log" 2>&1
  tail -1 "$log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# Lock, sources and testbench
check lock_design_bench signoff_check "$out/function.txt" --only lock,design,bench,coverage,mutants -j 8 --out "$out/function"
check eco_config signoff validate signoff/qtr_r11.toml
check eco_config_r12 signoff validate signoff/qtr_r12.toml

# Release 1.2's patched sources and its testbench on them
r12_bench() {
  make --no-print-directory r12-src &&
    signoff run signoff/qtr_r12.toml --only lock,design,bench -j 8 --out "$out/function_r12" >"$out/function_r12.txt" 2>&1 &&
    tail -1 "$out/function_r12.txt" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'
}
check r12_design_bench r12_bench
check r12_mutants python3 scripts/mutants_r12.py --design build/r12/src/design.json --out "$out/mutants_r12" --jobs 8
check model python3 model/test_model.py
check four_state scripts/four_state.sh "$out/four_state"

# Flow through placement, then the constraints and the floorplan
check place make place
check floorplan openroad -no_init -exit scripts/check_floorplan.tcl
check early signoff_check "$out/early.txt" --early build/flow/results/ihp-sg13g2/qtr/base/3_place.odb --out "$out/early"

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
