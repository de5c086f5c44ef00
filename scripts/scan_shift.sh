#!/usr/bin/env bash
# Scan shift through every chain of the netlist: CHECK_DB=build/flow/place.odb OUT_DIR=build/checks/scan_shift scripts/scan_shift.sh
set -euo pipefail

database=${CHECK_DB:-build/flow/place.odb}
out=${OUT_DIR:-build/checks/scan_shift}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

# Chains and netlist from the database. NETLIST replaces the written netlist
# while the chain table still comes from the database.
[ -f "$database" ] || fail "no database $database"
CHECK_DB=$database OUT_DIR=$out openroad -no_init -no_splash -threads 1 -exit \
  scripts/scan_chains.tcl > "$out/scan_chains.log" 2>&1 || true
grep '^scan_chains:' "$out/scan_chains.log" || true
grep -q '^scan_chains: done' "$out/scan_chains.log" || fail "chain trace failed, see $out/scan_chains.log"
netlist=${NETLIST:-$out/tradewind.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# LVT and SLVT cells are simulated as their RVT twins, which the kit models alone
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/tradewind_rvt_zero.v"
python3 scripts/flop_delay.py "$out/tradewind_rvt_zero.v" "$out/tradewind_rvt.v" || fail "no flop outputs to delay"

# Build and run
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -I "$out" \
  scripts/scan_shift_tb.sv "$out/tradewind_rvt.v" "$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v" sim/*.sv \
  > "$out/iverilog.log" 2>&1 || fail "iverilog failed, see $out/iverilog.log"

status=0
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/scan_shift.log" 2>&1 || status=$?
grep -v '^VCD\|sorry' "$out/scan_shift.log" || true
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^scan_shift: PASS' "$out/scan_shift.log" && exit 0
grep -q '^scan_shift: FAIL' "$out/scan_shift.log" && exit 1
fail "the simulation ended without a verdict"
