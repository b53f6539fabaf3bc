#!/usr/bin/env bash
# ===========================================================================
# idle_power.sh: idle standard-cell power as a share of full load
# ===========================================================================
# Usage: scripts/idle_power.sh [VARIANT] [FOLDER]   (QTR_JOBS: sign-off's jobs, 8 unless set;
#        QTR_CONFIG: sign-off's configuration, signoff/qtr_g600.toml unless set)
# Sign-off's power check simulates the workload run on the final netlist with its
# extracted parasitics; it is run once for each of the run's two windows, and each
# window's instance figures are then summed by domain, group and clock gate.
set -uo pipefail
cd "$(dirname "$0")/.."

variant=${1:-base}
out=${2:-build/idle_power/$variant}
mkdir -p "$out"

for window in full idle; do
  signoff run "${QTR_CONFIG:-signoff/qtr_g600.toml}" --only power -j "${QTR_JOBS:-8}" -D variant="$variant" \
    -D power_from="${window}_start_ns" -D power_to="${window}_end_ns" --out "$out/$window" \
    >"$out/$window.log" 2>&1
  if ! grep -qE '^PASS +power' "$out/$window.log"; then
    tail -5 "$out/$window.log"
    echo "IDLE POWER FAIL: sign-off's power run on the $window window did not pass"
    exit 1
  fi
done

python3 scripts/idle_power_ratio.py "$out/full/report.json" "$out/full.log" "$out/idle/report.json" "$out/idle.log" 15
verdict=$?

# Each window's figure by clock domain, tree, registers and logic, and by clock gate
for window in full idle; do
  rm -f "$out/$window.split.tsv"
  QTR_DB="$out/$window/layout/final.odb" QTR_OUT="$out/$window.split.tsv" \
    openroad -no_init -exit scripts/power_split.tcl >"$out/$window.split.log" 2>&1
  python3 scripts/idle_power_split.py "$out/$window" "$out/$window.split.tsv" "$window" || verdict=1
done
exit $verdict
