#!/usr/bin/env bash
# Pass end proofs of the sequencer and the output units, and each property on a bad input
set -euo pipefail

out=build/formal
mkdir -p "$out"

fail() {
  echo "formal: FAIL ($1)"
  exit 1
}

# Bad input name and the property that must fail on it
demos=(
  "model_on_abandon model_held"
  "over_on_abandon over_once_after_completion"
  "over_without_root_hold over_once_after_completion"
  "start_ignores_map start_with_outputs_idle"
  "start_ignores_model own_outputs_end_pass"
  "send_outside_pass no_offer_outside_pass"
)

# Unit sources, as they stand and as patched copies
rm -rf "$out/units"
mkdir -p "$out/units/proof"
cp rtl/pass_ctrl.sv rtl/mdl_out.sv rtl/map_out.sv "$out/units/proof/"

for demo in "${demos[@]}"; do
  read -r name property <<< "$demo"
  cp -r "$out/units/proof" "$out/units/bad_$name"
  patch --quiet -p2 -d "$out/units/bad_$name" < "formal/bad_inputs/$name.patch" \
    || fail "formal/bad_inputs/$name.patch no longer applies to rtl/"
done

# sby stops each task at its own time-out and reports it, and the outer limit catches a hang.
# The file paths in pass_ctrl.sby are relative to formal/, so sby runs there.
run() {
  local status=0
  (cd formal && timeout 1200 sby -f --prefix "../$out/pass_ctrl" pass_ctrl.sby "$1") \
    > "$out/$1.log" 2>&1 || status=$?
  grep -E 'summary: (Elapsed clock|engine|  |counter|cover)|DONE' "$out/$1.log" \
    | sed 's/^SBY *[0-9:]* //' || true
  [ -f "$out/pass_ctrl_$1/status" ] || fail "$1 gave no status, sby exit $status, see $out/$1.log"
}

# A proof that is undecided or timed out is a fail.
verdict() {
  awk '{ print $1 }' "$out/pass_ctrl_$1/status"
}

run proof
[ "$(verdict proof)" = PASS ] || fail "proof: $(verdict proof)"
run cover
[ "$(verdict cover)" = PASS ] || fail "cover: $(verdict cover), a property may hold vacuously"

for demo in "${demos[@]}"; do
  read -r name property <<< "$demo"
  run "bad_$name"
  [ "$(verdict "bad_$name")" = FAIL ] \
    || fail "bad_$name: $(verdict "bad_$name"), expected a counterexample"
  grep -q "failed assertion pass_ctrl_formal.$property " "$out/bad_$name.log" \
    || fail "bad_$name did not fail on $property"
done

echo "formal: PASS (properties proved, covers reached, and each property refuted on its bad input)"
