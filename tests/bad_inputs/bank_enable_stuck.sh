#!/usr/bin/env bash
# Bad input for scripts/sram_idle.sh: the chip enable of statistics bank 3 held high.
# tests/bad_inputs/bank_enable_stuck.sh builds the idle check's bench on a patched copy of
# the RTL and passes when the idle check fails on exactly that enable.
set -euo pipefail

root=$(pwd)
out=${OUT_DIR:-build/bad_inputs/bank_enable_stuck}
rm -rf "$out"
mkdir -p "$out/copy/tests/unit"
cp -r rtl sim tb scripts "$out/copy/"
cp tests/unit/ICGx2_ASAP7_75t_R.sv "$out/copy/tests/unit/"

# The same change as the surviving mutant of the bank's chip enable, outside BIST
stats=$out/copy/rtl/stats.sv
sed -i 's/\.ce        (ram_ce\[3\]),/.ce        (1'"'"'b1),/' "$stats"
if [ "$(grep -c "(1'b1)," "$stats")" != 1 ]; then
  echo "bank_enable_stuck: FAIL (bank 3's chip enable not found in rtl/stats.sv)"
  exit 1
fi

(cd "$out/copy" && OUT_DIR=bench SOURCES=scripts/sram_enable_monitor.sv "$root/scripts/bench_build.sh")
status=0
BENCH=$out/copy/bench/obj/bench OUT_DIR=$out/sram_idle scripts/sram_idle.sh > "$out/sram_idle.log" 2>&1 || status=$?
cat "$out/sram_idle.log"
if [ "$status" -ne 0 ] && grep -q 'u_eqbank3.*enabled in the idle window' "$out/sram_idle.log" \
   && grep -q 'FAIL (1 of 11 enables active' "$out/sram_idle.log"; then
  echo "bank_enable_stuck: PASS (the idle check failed on bank 3's enable)"
else
  echo "bank_enable_stuck: FAIL (the idle check did not fail on bank 3's enable alone)"
  exit 1
fi
