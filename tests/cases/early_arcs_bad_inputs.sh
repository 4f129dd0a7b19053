#!/usr/bin/env bash
# early_arcs.py on a small model (early_arcs_model.lib): the good tables
# must give the expected view and early view, and each bad table must fail
# with its reason.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CASES_OUT_DIR:-build/owncheck/cases}/early_arcs
rm -rf "$out"
mkdir -p "$out"
model=tests/cases/early_arcs_model.lib
wrong=0

tables() {
  printf '%s' "$1" > "$out/outputs.tsv"
  printf '%s' "$2" > "$out/inputs.tsv"
}
good_outputs=$'ready\t230.000\t150.000\n'
good_inputs=$'valid\t-45.000\t83.000\nrst_n\t-120.000\tnone\n'

# The good case: the early arc 80 ps lower, both holds raised to 83, the
# rise setup raised to -45 and the fall setup (-40) kept, since a
# constraint is never lowered
tables "$good_outputs" "$good_inputs"
if python3 flow/scripts/early_arcs.py "$model" "$out/outputs.tsv" "$out/inputs.tsv" \
    "$out/view.lib" "$out/early.lib" > "$out/good.log" 2>&1 \
  && grep -q 'values("120.00000,130.00000")' "$out/early.lib" \
  && grep -q 'values("110.00000,125.00000")' "$out/early.lib" \
  && grep -q 'values("200.00000,210.00000")' "$out/view.lib" \
  && ! grep -q 'values("120.00000' "$out/view.lib" \
  && [ "$(grep -c 'values("83.00000")' "$out/view.lib")" = 2 ] \
  && [ "$(grep -c 'values("-45.00000")' "$out/early.lib")" = 1 ] \
  && [ "$(grep -c 'values("-40.00000")' "$out/early.lib")" = 1 ] \
  && grep -q 'values("-120.00000")' "$out/view.lib"; then
  echo "good model: view and early view as expected"
else
  echo "good model: not as expected, see $out"
  wrong=$((wrong + 1))
fi

expect_failure() {
  local name=$1 pattern=$2 outputs=$3 inputs=$4
  tables "$outputs" "$inputs"
  python3 flow/scripts/early_arcs.py "$model" "$out/outputs.tsv" "$out/inputs.tsv" \
    "$out/$name.view.lib" "$out/$name.early.lib" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$out/$name.log"; then
    echo "bad input $name failed as it should: $(tail -n 1 "$out/$name.log")"
  else
    echo "bad input $name was not caught (exit $status), see $out/$name.log"
    wrong=$((wrong + 1))
  fi
}

expect_failure no_output_row 'ready has a clock-to-output arc but no arrivals' '' "$good_inputs"
expect_failure unknown_output 'name no output' "$good_outputs"$'other\t10\t5\n' "$good_inputs"
expect_failure earliest_late 'arrives earliest at 240.0 after its latest' $'ready\t230\t240\n' "$good_inputs"
expect_failure below_zero 'below zero' $'ready\t500\t100\n' "$good_inputs"
expect_failure no_input_row 'valid has a hold_rising constraint but no derated one' "$good_outputs" $'rst_n\t-120\tnone\n'
expect_failure no_hold_path 'valid has a hold_rising constraint but no path of that kind' "$good_outputs" \
  $'valid\t-30\tnone\nrst_n\t-120\tnone\n'
expect_failure not_a_number 'not numbers' "$good_outputs" $'valid\t-30\tabc\nrst_n\t-120\tnone\n'
expect_failure short_row 'expected a name' $'ready\t230\n' "$good_inputs"

if [ "$wrong" -ne 0 ]; then
  echo "EARLY_ARCS FAIL $wrong cases not as expected"
  exit 1
fi
echo "EARLY_ARCS PASS"
