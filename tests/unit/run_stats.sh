#!/bin/sh
# Builds and runs the stats and kept unit benches over generated cases
set -e
cd "$(dirname "$0")/../.."
out=${OUT:-build/unit/stats}
mkdir -p $out

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module stats_tb -Mdir $out/stats \
  rtl/tw_pkg.sv sim/fakeram_256x128.sv rtl/tw_eqbank.sv rtl/stats_bank.sv rtl/stats.sv \
  tests/unit/stats_tb.sv > $out/build_stats.log 2>&1 || { tail -40 $out/build_stats.log; exit 1; }
verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module kept_tb -Mdir $out/kept \
  rtl/tw_pkg.sv rtl/kept.sv tests/unit/ICGx2_ASAP7_75t_R.sv tests/unit/kept_tb.sv > $out/build_kept.log 2>&1 \
  || { tail -40 $out/build_kept.log; exit 1; }

for run in "1 random" "2 random" "3 random" "1 fence" "1 stair" "1 holes" "1 busy"; do
  set -- $run
  python3 tests/unit/stats_cases.py $1 $2 $out/cases_$2_$1.txt
  $out/stats/Vstats_tb +cases=$out/cases_$2_$1.txt | tee $out/run_$2_$1.log
  grep -q "^BENCH PASS" $out/run_$2_$1.log
done

$out/kept/Vkept_tb | tee $out/run_kept.log
grep -q "^BENCH PASS" $out/run_kept.log
