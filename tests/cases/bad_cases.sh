#!/usr/bin/env bash
# ===========================================================================
# bad_cases.sh: each measurement script fails on its bad input
# ===========================================================================
# Usage: tests/cases/bad_cases.sh [FOLDER]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/bad_cases}
mkdir -p "$out"
missed=0

# The script must exit non-zero and print the expected failure
expect_fail() {
  local name=$1 pattern=$2 log=$out/$1.log
  shift 2
  if "$@" >"$log" 2>&1; then
    echo "MISSED  $name passed a bad input"
    missed=$((missed + 1))
  elif grep -q -- "$pattern" "$log"; then
    echo "CAUGHT  $name: $(grep -m 1 -- "$pattern" "$log")"
  else
    echo "MISSED  $name failed without '$pattern', see $log"
    missed=$((missed + 1))
  fi
}

# Inputs
export QTR_OUT=$out
openroad -no_init -exit tests/cases/make_bad_layout.tcl >"$out/make_bad_layout.log" 2>&1 </dev/null \
  && [ -s "$out/bad_layout.odb" ] || { echo "BAD CASES FAIL: make_bad_layout, see $out/make_bad_layout.log"; exit 1; }
python3 tests/cases/make_bad_power.py "$out/power" || { echo "BAD CASES FAIL: make_bad_power"; exit 1; }
power=$out/power
python3 tests/cases/make_bad_split.py "$out/split" || { echo "BAD CASES FAIL: make_bad_split"; exit 1; }
"${PYTHON_EXE:-python3}" tests/cases/make_bad_views.py "$out/views" || { echo "BAD CASES FAIL: make_bad_views"; exit 1; }
views=$out/views
python3 tests/cases/make_bad_campaign.py "$out/campaign" || { echo "BAD CASES FAIL: make_bad_campaign"; exit 1; }
python3 tests/cases/make_bad_antenna.py "$out/antenna" || { echo "BAD CASES FAIL: make_bad_antenna"; exit 1; }

# Cases
expect_fail clock_skew "FAIL  rx_clk at slow: skew" \
  env QTR_DB="$out/bad_layout.odb" QTR_SDC="$out/bad_layout.sdc" QTR_CORNER=slow \
  openroad -no_init -threads 4 -exit scripts/clock_report.tcl
expect_fail clock_missing "FAIL  clock_report could not run: cannot read" \
  env QTR_DB="$out/missing.odb" QTR_SDC="$out/bad_layout.sdc" openroad -no_init -exit scripts/clock_report.tcl
expect_fail utilization "FAIL  starting utilization" \
  env QTR_FLOORPLAN_DB="$out/bad_layout.odb" QTR_DB="$out/bad_layout.odb" openroad -no_init -exit scripts/utilization.tcl
expect_fail scan_shift "SCAN FAIL 1 chains" scripts/scan_shift.sh "$out/bad_layout.odb" "$out/scan"
expect_fail idle_ratio "IDLE POWER FAIL: idle 40.00%" \
  scripts/idle_power_ratio.py "$power/full.json" "$power/full.log" "$power/idle.json" "$power/idle.log" 15
expect_fail idle_window "IDLE POWER FAIL: the idle window" \
  scripts/idle_power_ratio.py "$power/full.json" "$power/full.log" "$power/wrong_window.json" "$power/wrong_window.log" 15
expect_fail power_split "POWER SPLIT FAIL: idle: clock tree" \
  scripts/idle_power_split.py "$out/split" "$out/split/split.tsv" idle
expect_fail views_port "FAIL  ports: LEF has the netlist's 3 ports; missing dec_soft_data\[0\]" \
  "${PYTHON_EXE:-python3}" scripts/check_views.py "$views/bad_port" "$views/signoff"
expect_fail views_timing "FAIL  timing slow: 2 of 4 port checks" \
  "${PYTHON_EXE:-python3}" scripts/check_views.py "$views/bad_timing" "$views/signoff"
expect_fail campaign_flag "CAMPAIGN FAIL: flag 250.0 ns" \
  python3 -c 'import sys; sys.path.insert(0, "scripts"); import campaign; errors = campaign.read_run("traffic", sys.argv[1], None)["errors"]; sys.exit("CAMPAIGN FAIL: " + "; ".join(errors) if errors else 0)' "$out/campaign/late_flag.log"
expect_fail campaign_restart "CAMPAIGN FAIL: running 40 cycles" \
  python3 -c 'import sys; sys.path.insert(0, "scripts"); import campaign; errors = campaign.read_run("traffic", sys.argv[1], None)["errors"]; sys.exit("CAMPAIGN FAIL: " + "; ".join(errors) if errors else 0)' "$out/campaign/late_restart.log"
expect_fail campaign_restart_edge "CAMPAIGN FAIL: running 33 cycles" \
  python3 -c 'import sys; sys.path.insert(0, "scripts"); import campaign; errors = campaign.read_run("traffic", sys.argv[1], None)["errors"]; sys.exit("CAMPAIGN FAIL: " + "; ".join(errors) if errors else 0)' "$out/campaign/edge_restart.log"
expect_fail spares "FAIL  lane0 .*2 untied inputs, used outputs or cells not kept" \
  env QTR_SPARES=1 QTR_FLOORPLAN_DB="$out/bad_layout.odb" QTR_PLACED_DB="$out/bad_layout.odb" \
  openroad -no_init -exit scripts/check_floorplan.tcl
echo spare_lane0_0_inv_0 >"$out/spares_used.txt"
expect_fail spares_used "spare spare_lane0_0_inv_0 is named as used but is not in use" \
  env QTR_SPARES=1 QTR_SPARES_USED="$out/spares_used.txt" QTR_FLOORPLAN_DB="$out/bad_layout.odb" \
  QTR_PLACED_DB="$out/bad_layout.odb" openroad -no_init -exit scripts/check_floorplan.tcl
expect_fail antenna_over "ANTENNA FAIL: 1 gate shapes over 200" \
  python3 scripts/antenna_report.py "$out/antenna/over.lyrdb" 200
expect_fail antenna_unread "ANTENNA FAIL: Ant.b_Metal3: unread value" \
  python3 scripts/antenna_report.py "$out/antenna/unread.lyrdb" 200

if [ $missed -ne 0 ]; then
  echo "BAD CASES FAIL: $missed not caught"
  exit 1
fi
echo "BAD CASES PASS: every bad input was caught"
