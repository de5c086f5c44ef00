#!/bin/sh
# Labeler unit bench: run_labeler.sh BUILD_DIR [SEED] [STALL_PERCENT] [BUBBLE_PERCENT]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
seed=${2:-1}
stall=${3:-0}
bubble=${4:-0}
mkdir -p "$build"

verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl" \
  --top-module tb_labeler -Mdir "$build/obj" \
  "$root/rtl/tw_pkg.sv" "$root/sim/fakeregfile_128x64.sv" "$root/rtl/tw_linemem.sv" \
  "$root/rtl/alt.sv" "$root/rtl/labeler.sv" "$root/tests/unit/tb_labeler.sv" > "$build/build.log" 2>&1

python3 "$root/tests/unit/labeler_cases.py" gen --seed "$seed" --dir "$build"
"$build/obj/Vtb_labeler" +stim="$build/stim_$seed.txt" +dump="$build/dump_$seed.txt" \
  +stall="$stall" +bubble="$bubble" > "$build/sim_$seed.log" 2>&1

# The rate is checked only without outside stalls and bubbles.
timing=""
if [ "$stall" = 0 ] && [ "$bubble" = 0 ]; then
  timing="--timing"
fi
python3 "$root/tests/unit/labeler_cases.py" check --seed "$seed" --dir "$build" --quiet $timing
