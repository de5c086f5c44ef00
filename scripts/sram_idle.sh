#!/usr/bin/env bash
# No SRAM enabled over the idle window of the idle run: OUT_DIR=build/checks/sram_idle [NETLIST=...] scripts/sram_idle.sh
set -euo pipefail

out=${OUT_DIR:-build/checks/sram_idle}
mkdir -p "$out"
# Eleven enables: one on each single-port macro, a read and a write enable on each line memory
expected_enables=11

fail() {
  echo "sram_idle: FAIL ($1)"
  exit 1
}

# BENCH names a bench built with the monitors already, such as the power check's
bench=${BENCH:-}
if [ -z "$bench" ]; then
  OUT_DIR=$out SOURCES=scripts/sram_enable_monitor.sv scripts/bench_build.sh || fail "no bench"
  bench=$out/obj/bench
fi
[ -x "$bench" ] || fail "no bench $bench"

status=0
timeout 600 "$bench" +test=idle +period_ns=1 > "$out/idle.log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "bench stopped with status $status"
grep -q '^BENCH PASS' "$out/idle.log" || fail "the idle run did not pass, see $out/idle.log"

# Enable level over the window, from the last change before it and every change inside it
awk -v expected=$expected_enables '
  /^FIGURE idle_start_ns/ { start = $3 * 1000 }
  /^FIGURE idle_end_ns/ { end = $3 * 1000 }
  /^SRAM_ENABLE/ { time[NR] = $3; pin[NR] = $2; level[NR] = $4; lines = NR }
  END {
    if (start == "" || end == "") { print "sram_idle: FAIL (the run printed no idle window)"; exit 1 }
    for (line = 1; line <= lines; line++) {
      if (!(line in pin)) continue
      name = pin[line]
      if (!(name in seen)) { seen[name] = 1; count++ }
      if (time[line] <= start) { before[name] = level[line] }
      else if (time[line] <= end && level[line] != "0") { active[name] = 1 }
    }
    for (name in before) if (before[name] != "0") active[name] = 1
    for (name in active) { print "sram_idle: " name " enabled in the idle window"; enabled++ }
    printf "FIGURE idle_sram_enables %d\n", enabled
    if (count != expected) { printf "sram_idle: FAIL (%d enables monitored, expected %d)\n", count, expected; exit 1 }
    if (enabled) { printf "sram_idle: FAIL (%d of %d enables active in %d to %d ns)\n", enabled, count, start / 1000, end / 1000; exit 1 }
    printf "sram_idle: PASS (%d enables inactive in %d to %d ns)\n", count, start / 1000, end / 1000
  }' "$out/idle.log"
