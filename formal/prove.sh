#!/usr/bin/env bash
# mdl_seen proof of the pass sequencer, and the same property on pass_ctrl before review row R12's fix
set -euo pipefail

out=build/formal
mkdir -p "$out"

fail() {
  echo "formal: FAIL ($1)"
  exit 1
}

# Code before the fix, as a patched copy
rm -rf "$out/before_r12"
mkdir -p "$out/before_r12"
cp rtl/pass_ctrl.sv "$out/before_r12/pass_ctrl.sv"
patch --quiet -p2 -d "$out/before_r12" < formal/r12_before.patch || fail "the patch no longer applies to rtl/pass_ctrl.sv"

# sby stops each task at its own time-out and reports it, and the outer limit catches a hang.
# The file paths in pass_ctrl.sby are relative to formal/, so sby runs there.
for task in proof cover before_r12; do
  status=0
  (cd formal && timeout 1200 sby -f --prefix "../$out/pass_ctrl" pass_ctrl.sby "$task") > "$out/$task.log" 2>&1 || status=$?
  grep -E 'summary: (engine|  |counter|cover)|DONE' "$out/$task.log" | sed 's/^SBY *[0-9:]* //' || true
  [ -f "$out/pass_ctrl_$task/status" ] || fail "$task gave no status, sby exit $status, see $out/$task.log"
done

# A proof that is undecided or timed out is a fail.
verdict() {
  awk '{ print $1 }' "$out/pass_ctrl_$1/status"
}

[ "$(verdict proof)" = PASS ] || fail "proof: $(verdict proof)"
[ "$(verdict cover)" = PASS ] || fail "cover: $(verdict cover), the property may hold vacuously"
[ "$(verdict before_r12)" = FAIL ] || fail "before_r12: $(verdict before_r12), expected a counterexample"
grep -q 'failed assertion pass_ctrl_formal.mdl_seen_only_at_end' "$out/before_r12.log" \
  || fail "before_r12 failed on another property"

echo "formal: PASS (mdl_seen_only_at_end proved, reached by cover, and refuted before the R12 fix)"
