#!/usr/bin/env bash
# ===========================================================================
# antenna_strict.sh: kit antenna deck without driver credit above
# ===========================================================================
# Usage: scripts/antenna_strict.sh GDS RATIO FOLDER
# The deck credits a driver's diffusion only on the layers that join it to the
# gate. It is made from the kit's deck at run time and never kept.
set -euo pipefail

gds=$(realpath -m "$1")
ratio=$2
out=$(realpath -m "$3")
deck=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -s "$gds" ] || { echo "ANTENNA FAIL: no GDS $gds"; exit 1; }
[ -s "$deck/antenna.drc" ] || { echo "ANTENNA FAIL: no kit deck $deck/antenna.drc"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"

# Three edits to the rules (no diode flag, and each layer's ratio zero where
# diffusion joins), and the kit's folder for the deck's own includes
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" \
    "$deck/antenna.drc" >"$out/strict.drc"
edits=$(diff "$deck/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
[ "$edits" -eq 4 ] || { echo "ANTENNA FAIL: the kit's deck took $edits of 4 edits"; exit 1; }

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=qtr -rd threads=2 \
  -rd report="$out/antenna.lyrdb" >"$out/strict.log" 2>&1 \
  || { echo "ANTENNA FAIL: klayout stopped, see $out/strict.log"; exit 1; }

python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" "$ratio"
