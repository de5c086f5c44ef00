#!/usr/bin/env bash
# Hottest 15 x 15 um window of the full-load power map against the keep-out:
# CHECK_DB=build/flow/place.odb OUT_DIR=build/checks/power scripts/hot_spot.sh, after power_ratio.sh
set -euo pipefail

database=${CHECK_DB:-build/flow/place.odb}
out=${OUT_DIR:-build/checks/power}
instances=${INSTANCES:-$out/instances.tsv}

fail() {
  echo "hot_spot: FAIL ($1)"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -s "$instances" ] || fail "no instance power $instances, run power_ratio.sh first"
CHECK_DB=$database openroad -no_init -no_splash -threads 1 -exit scripts/keepout.tcl > "$out/keepout.txt" 2>&1 \
  || fail "keep-out query failed, see $out/keepout.txt"
grep -q '^keepout: done' "$out/keepout.txt" || fail "keep-out query gave no result"
python3 scripts/hot_spot.py "$instances" "$out/keepout.txt" signoff/tradewind.limits.toml
