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
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" >"$log" 2>&1
  tail -1 "$log" | grep -qE '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

# Lock, sources and testbench, at the 600 Mbaud grade's rx period
check lock_design_bench signoff_check signoff/qtr_g600.toml "$out/function.txt" \
  --only lock,design,bench,coverage,mutants -j 8 --out "$out/function"
check config_600 signoff validate signoff/qtr_g600.toml
check config_550 signoff validate signoff/qtr.toml

# The same RTL and testbench at the 550 Mbaud grade's rx period
check design_bench_550 signoff_check signoff/qtr.toml "$out/function_550.txt" \
  --only lock,design,bench -j 8 --out "$out/function_550"
check flag_mutants python3 scripts/flag_mutants.py --design design.json --out "$out/flag_mutants" --jobs 8
check model python3 model/test_model.py
check four_state scripts/four_state.sh "$out/four_state"

# Flow through placement, then the constraints and the floorplan
check place make place
check floorplan openroad -no_init -exit scripts/check_floorplan.tcl
check early signoff_check signoff/qtr_g600.toml "$out/early.txt" --early build/flow/results/ihp-sg13g2/qtr/base/3_place.odb --out "$out/early"

echo "ci: failed checks: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
