#!/usr/bin/env bash
# Idle and preview standard-cell power at TT against full load: CHECK_DB=build/flow/place.odb [SPEF=...] OUT_DIR=build/checks/power scripts/power_ratio.sh
set -euo pipefail

database=${CHECK_DB:-build/flow/place.odb}
out=${OUT_DIR:-build/checks/power}
mkdir -p "$out"
idle_limit_pct=15
preview_limit_pct=40
# Pins that must take their activity from the simulation
least_annotated_pct=95

fail() {
  echo "power_ratio: FAIL ($1)"
  exit 1
}

# Netlist from the database, and the bench on it with SAIF output
[ -f "$database" ] || fail "no database $database"
# An unchanged netlist keeps its date, so the bench is not built again. Fillers and
# decaps of a finished database have no Liberty model and stay out of the bench.
printf 'read_db %s\nwrite_verilog -remove_cells {DECAP* FILLER*} %s\n' "$database" "$out/tradewind_written.v" \
  > "$out/write_netlist.tcl"
openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || fail "write_verilog failed, see $out/write_netlist.log"
cmp -s "$out/tradewind_written.v" "$out/tradewind.v" || mv "$out/tradewind_written.v" "$out/tradewind.v"
OUT_DIR=$out NETLIST=$out/tradewind.v TOP=activity_dump SOURCES="scripts/activity_dump.sv scripts/sram_enable_monitor.sv" VERILATOR_FLAGS="--trace-saif --trace-underscore" \
  scripts/bench_build.sh || fail "no bench"

# Each run once for its verdict and window, then again for the activity of the window
declare -A power
for run in workload preview idle; do
  case $run in
    workload) window=full_load ;;
    *) window=$run ;;
  esac
  timeout 900 "$out/obj/bench" +test=$run +period_ns=1 > "$out/$run.log" 2>&1 || fail "$run run stopped"
  grep -q '^BENCH PASS' "$out/$run.log" || fail "the $run run did not pass on the netlist, see $out/$run.log"
  from=$(awk -v key="${window}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/$run.log")
  to=$(awk -v key="${window}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/$run.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $run run printed no window"
  # The bench's SAIF counts from time zero, so the window is the difference of two dumps
  for edge in start end; do
    [ $edge = start ] && until=$from || until=$to
    rm -f "$out/${run}_$edge.saif"
    timeout 900 "$out/obj/bench" +test=$run +period_ns=1 +dump_to_ns=$until +dump_file=$out/${run}_$edge.saif \
      > "$out/${run}_$edge.log" 2>&1 || fail "$run activity run stopped"
    [ -s "$out/${run}_$edge.saif" ] || fail "no activity for $run"
  done
  python3 scripts/saif_window.py "$out/${run}_start.saif" "$out/${run}_end.saif" "$out/$run.saif" \
    || fail "no window activity for $run"

  instances=
  [ $run = workload ] && instances=$out/instances.tsv
  CHECK_DB=$database SPEF=${SPEF:-} ACTIVITY=$out/$run.saif ACTIVITY_SCOPE=activity_dump/bench/dut \
    REPORT=$out/${run}_power.rpt INSTANCES=$instances \
    openroad -no_init -no_splash -threads 2 -exit scripts/power_run.tcl > "$out/${run}_power.log" 2>&1 \
    || fail "report_power failed for $run, see $out/${run}_power.log"
  grep -q '^power_run: .* done' "$out/${run}_power.log" || fail "report_power gave no result for $run"
  coverage=$(awk '$1 == "saif" { annotated = $2 } $1 == "unannotated" { missing = $2 }
    END { if (annotated + missing > 0) printf "%.1f", 100 * annotated / (annotated + missing) }' "$out/${run}_power.log")
  [ -n "$coverage" ] || fail "no activity annotation reported for $run"
  awk -v coverage=$coverage -v least=$least_annotated_pct 'BEGIN { exit coverage >= least ? 0 : 1 }' \
    || fail "activity on only $coverage% of the pins for $run, against $least_annotated_pct%"

  # Standard cells are the total less macros and pads
  power[$run]=$(awk '$1 == "Macro" { macro = $5 } $1 == "Pad" { pad = $5 } $1 == "Total" { total = $5 }
    END { if (total == "") exit 1; printf "%.6g", total - macro - pad }' "$out/${run}_power.rpt") \
    || fail "no total in $out/${run}_power.rpt"
  echo "power_ratio: $run ${from} to ${to} ns, activity on $coverage% of pins, standard cells $(awk -v watts=${power[$run]} 'BEGIN { printf "%.3f", watts * 1e3 }') mW"
done

parasitics=$(sed -n 's/^power_run: \(.*\) parasitics, done/\1/p' "$out/workload_power.log")
awk -v idle=${power[idle]} -v preview=${power[preview]} -v full=${power[workload]} \
    -v idle_limit=$idle_limit_pct -v preview_limit=$preview_limit_pct -v parasitics="$parasitics" '
  BEGIN {
    if (full <= 0) { print "power_ratio: FAIL (no full-load power)"; exit 1 }
    idle_pct = 100 * idle / full
    preview_pct = 100 * preview / full
    note = (parasitics == "estimate") ? " (estimate, placement parasitics)" : ""
    printf "FIGURE idle_power_ratio_pct %.1f%s\n", idle_pct, note
    printf "FIGURE preview_power_ratio_pct %.1f%s\n", preview_pct, note
    verdict = (idle_pct <= idle_limit && preview_pct <= preview_limit) ? "PASS" : "FAIL"
    printf "power_ratio: %s (idle %.1f%% against %d%%, preview %.1f%% against %d%%)\n", verdict, idle_pct, idle_limit,
      preview_pct, preview_limit
    exit verdict == "PASS" ? 0 : 1
  }'
