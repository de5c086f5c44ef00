#!/usr/bin/env bash
# Top-level testbench on the RTL, or on a netlist with cell models from Liberty
set -euo pipefail

out=${OUT_DIR:?}
netlist=${NETLIST:-}
top=${TOP:-tradewind_tb}
mkdir -p "$out"

fail() {
  echo "bench_build: FAIL ($1)"
  exit 1
}

# Cell models from the TT Liberty of every flavour. Yosys reads no clock gate,
# so the gates get a latch model of their own.
design=()
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "no netlist $netlist"
  cells=$out/cells
  mkdir -p "$cells"
  if [ ! -f "$cells/cells.v" ]; then
    lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
    : > "$cells/models.ys"
    for flavour in R L SL; do
      for group in AO INVBUF OA SIMPLE; do
        zcat "$lib_dir"/asap7sc7p5t_${group}_${flavour}VT_TT_nldm_*.lib.gz > "$cells/${group}_${flavour}.lib"
        echo "read_liberty -ignore_miss_func -ignore_miss_dir $cells/${group}_${flavour}.lib" >> "$cells/models.ys"
      done
      cp "$lib_dir/asap7sc7p5t_SEQ_${flavour}VT_TT_nldm_220123.lib" "$cells/SEQ_${flavour}.lib"
      echo "read_liberty -ignore_miss_func -ignore_miss_dir $cells/SEQ_${flavour}.lib" >> "$cells/models.ys"
    done
    echo "write_verilog -noattr $cells/cells_liberty.v" >> "$cells/models.ys"
    TMPDIR=/tmp yosys -q -s "$cells/models.ys" > "$cells/yosys.log" 2>&1 || fail "yosys failed, see $cells/yosys.log"
    for flavour in R L SL; do
      for size in x1 x2 x2p67DC x3 x4 x4DC x5; do
        sed "s/ICGx2_ASAP7_75t_R/ICG${size}_ASAP7_75t_${flavour}/" tests/unit/ICGx2_ASAP7_75t_R.sv
      done
    done > "$cells/clock_gates.sv"
    mv "$cells/cells_liberty.v" "$cells/cells.v"
  fi
  design=("$netlist" "$cells/cells.v" "$cells/clock_gates.sv" "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v")
else
  design=(rtl/tw_pkg.sv $(ls rtl/*.sv | grep -v tw_pkg) tests/unit/ICGx2_ASAP7_75t_R.sv)
fi

# A bench newer than every source is kept
sources=("${design[@]}" sim/*.sv tb/*.sv ${SOURCES:-})
if [ -x "$out/obj/bench" ] && [ -z "$(find "${sources[@]}" -newer "$out/obj/bench" 2>/dev/null)" ]; then
  echo "bench_build: $out/obj/bench is up to date"
  exit 0
fi

verilator --binary --timing -j ${JOBS:-2} --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl ${VERILATOR_FLAGS:-} \
  "${design[@]}" sim/*.sv tb/*.sv ${SOURCES:-} \
  --top-module "$top" --Mdir "$out/obj" -o bench > "$out/verilator.log" 2>&1 \
  || fail "verilator failed, see $out/verilator.log"
