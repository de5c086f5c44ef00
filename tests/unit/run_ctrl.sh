#!/bin/sh
# Builds and runs the ring_node and pass_ctrl unit bench; arguments are passed as plusargs
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/unit/ctrl}
mkdir -p $out
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module ctrl_tb -Mdir $out \
  rtl/tw_pkg.sv rtl/tw_sync.sv rtl/tw_reset_sync.sv rtl/tw_clock_gate.sv \
  tests/unit/ICGx2_ASAP7_75t_R.sv rtl/ring_node.sv rtl/pass_ctrl.sv tests/unit/ctrl_tb.sv \
  > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }
$out/Vctrl_tb "$@" | tee $out/run.log
grep -q "^BENCH PASS" $out/run.log
