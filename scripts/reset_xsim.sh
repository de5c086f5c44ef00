#!/usr/bin/env bash
# Four-state reset simulation of the placed netlist: CHECK_DB=build/flow/place.odb OUT_DIR=build/flow/reset_xsim scripts/reset_xsim.sh
set -euo pipefail

database=${CHECK_DB:-build/flow/place.odb}
out=${OUT_DIR:-build/flow/reset_xsim}
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

fail() {
  echo "reset_xsim: FAIL ($1)"
  exit 1
}

# Netlist from the database, unless NETLIST names one
netlist=${NETLIST:-}
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "no database $database"
  netlist=$out/tradewind.v
  echo "read_db $database" > "$out/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$out/write_netlist.tcl"
  openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $out/write_netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# The kit has behavioural models for its RVT cells alone. LVT and SLVT cells
# have the same function, so they are simulated as their RVT twins.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$out/tradewind_rvt.v"

# Build and run
# dff.v is left out because it redefines the kit's flops for Verilator. Icarus
# prints "sorry" for the kit's edge-sensitive ifnone paths and drops only those
# delays, which this zero-delay simulation does not use.
iverilog -g2012 -o "$out/reset_xsim.vvp" -s reset_xsim_tb \
  scripts/reset_xsim_tb.sv "$out/tradewind_rvt.v" "$cell_models"/asap7sc7p5t_*.v "$cell_models/empty.v" sim/*.sv \
  > "$out/iverilog.log" 2>&1 || fail "iverilog failed, see $out/iverilog.log"

status=0
timeout 1200 vvp -n "$out/reset_xsim.vvp" > "$out/reset_xsim.log" 2>&1 || status=$?
cat "$out/reset_xsim.log"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^reset_xsim: PASS' "$out/reset_xsim.log" && exit 0
grep -q '^reset_xsim: FAIL' "$out/reset_xsim.log" && exit 1
fail "the simulation ended without a verdict"
