#!/usr/bin/env bash
# ===========================================================================
# four_state.sh: Icarus four-state reset simulation of the RTL
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/four_state}
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=${QTR_DESIGN:-design.json}
[ -r "$design" ] || { echo "FOUR-STATE FAIL: cannot read $design"; exit 1; }
rtl=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design")

command -v iverilog >/dev/null || { echo "FOUR-STATE FAIL: iverilog not found"; exit 1; }

# Build
iverilog -g2012 -DFUNCTIONAL -o "$out/qtr_four_state.vvp" -s qtr_four_state_tb \
  tests/four_state/qtr_four_state_tb.sv $rtl \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FOUR-STATE FAIL: build"; exit 1; }

# Run with reset, and once without, which must fail
vvp -n "$out/qtr_four_state.vvp" >"$out/run.log" 2>&1 || true
vvp -n "$out/qtr_four_state.vvp" +no_reset >"$out/no_reset.log" 2>&1 || true
cat "$out/run.log" | grep -E "UNKNOWN|FOUR-STATE"

if ! grep -q "^FOUR-STATE PASS" "$out/run.log"; then
  echo "FOUR-STATE FAIL: unknown control output after reset"
  exit 1
fi
if ! grep -q "^FOUR-STATE FAIL" "$out/no_reset.log"; then
  echo "FOUR-STATE FAIL: the run without reset was not caught, so the check sees nothing"
  exit 1
fi
echo "four-state: the run without reset was caught as expected"
