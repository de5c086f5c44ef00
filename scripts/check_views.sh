#!/usr/bin/env bash
# Hand-off views read back and timed against the block: VIEWS_DIR=build/views OUT_DIR=build/checks/views scripts/check_views.sh
set -euo pipefail

views=${VIEWS_DIR:-build/views}
out=${OUT_DIR:-build/checks/views}
corners=${VIEW_CORNERS:-ss tt ff}
python=${PYTHON_EXE:-python3}
mkdir -p "$out"

fail() {
  echo "check_views: FAIL ($1)"
  exit 1
}

for file in tradewind.lef tradewind.v tradewind.gds tradewind_func.sdc tradewind_shift.sdc tradewind_bist.sdc; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done

# Layout against the abstract's outline
size=$(awk '$1 == "SIZE" { print $2, $4; exit }' "$views/tradewind.lef")
$python scripts/view_gds.py "$views/tradewind.gds" > "$out/gds.txt" 2>&1 || fail "GDS not read, see $out/gds.txt"
extent=$(awk '$1 == "gds" && $2 == "extent" { print $3, $4, $5, $6 }' "$out/gds.txt")
[ -n "$size" ] && [ -n "$extent" ] || fail "no outline in the abstract or no single top cell tradewind in the GDS"
echo "$size $extent" | awk '{ exit !($3 == 0 && $4 == 0 && $5 == $1 && $6 == $2) }' \
  || fail "GDS extent $extent against the abstract's size $size"
echo "view gds              pass  top cell tradewind, ${size/ / x } um as in the abstract"

# Each mode's constraints on the netlist
for mode in func shift bist; do
  VIEWS_DIR=$views VIEW_MODE=$mode sta -no_init -no_splash -exit scripts/view_mode_read.tcl \
    > "$out/sdc_$mode.txt" 2>&1 || fail "the $mode SDC did not read, see $out/sdc_$mode.txt"
  grep -q "^sdc $mode done" "$out/sdc_$mode.txt" || fail "the $mode SDC did not read, see $out/sdc_$mode.txt"
done
echo "view sdc              pass  func, shift and bist read on the netlist, every object matched"

# Each corner: the block's own port timing, then the views in a test top
status=0
for corner in $corners; do
  for file in tradewind_$corner.lib tradewind_$corner.spef; do
    [ -s "$views/$file" ] || fail "no $views/$file"
  done
  VIEWS_DIR=$views VIEW_CORNER=$corner sta -no_init -no_splash -exit scripts/view_block_timing.tcl \
    > "$out/block_$corner.txt" 2>&1 || fail "block timing at $corner stopped, see $out/block_$corner.txt"
  grep -q '^block done' "$out/block_$corner.txt" || fail "block timing at $corner gave no result"
  VIEWS_DIR=$views VIEW_CORNER=$corner OUT_DIR=$out openroad -no_init -no_splash -threads 1 -exit \
    scripts/view_top_timing.tcl > "$out/top_$corner.txt" 2>&1 || fail "view timing at $corner stopped, see $out/top_$corner.txt"
  echo "corner $corner"
  grep '^view' "$out/top_$corner.txt" || true
  grep -q '^view check: pass' "$out/top_$corner.txt" || status=1
done

if [ $status -ne 0 ]; then
  echo "check_views: FAIL"
  exit 1
fi
echo "check_views: pass"
