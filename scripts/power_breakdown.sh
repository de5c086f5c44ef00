#!/usr/bin/env bash
# Full-load, preview and idle power by clock-tree level, unit and component, on the activity
# windows of power_ratio.sh: CHECK_DB=build/flow/place.odb [SPEF=...] OUT_DIR=build/checks/power scripts/power_breakdown.sh
set -euo pipefail

database=${CHECK_DB:-build/flow/place.odb}
out=${OUT_DIR:-build/checks/power}

fail() {
  echo "power_breakdown: FAIL ($1)"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -z "${SPEF:-}" ] || [ -f "$SPEF" ] || fail "no parasitics $SPEF"
for run in workload preview idle; do
  [ -s "$out/$run.saif" ] || fail "no activity $out/$run.saif, run power_ratio.sh first"
  [ -s "$out/$run.log" ] || fail "no bench log $out/$run.log, run power_ratio.sh first"
done

# One session a window, the three side by side
pids=()
for run in workload preview idle; do
  CHECK_DB=$database SPEF=${SPEF:-} ACTIVITY=$out/$run.saif ACTIVITY_SCOPE=activity_dump/bench/dut \
    REPORT=$out/${run}_breakdown.txt INSTANCES=$out/${run}_instances.tsv \
    openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl > "$out/${run}_breakdown.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
[ $status = 0 ] || fail "a breakdown session failed, see $out/*_breakdown.log"
for run in workload preview idle; do
  grep -q '^power_breakdown: .* done' "$out/${run}_breakdown.log" || fail "no result for $run, see $out/${run}_breakdown.log"
done

python3 scripts/power_breakdown.py "$out" | tee "$out/breakdown.txt"
