#!/usr/bin/env bash
# Four-state reset check of imsic_top in Icarus. With --self-test it also runs
# once with a control input left unknown and requires that run to fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
# REVISION=final checks the final revision's RTL (designs/imsic_top_final.json,
# whose sources make moderation writes)
revision=${REVISION:-base}
design=$root/designs/imsic_top.json
if [ "$revision" != base ]; then
  design=$root/designs/imsic_top_$revision.json
fi
out=${OUT:-$root/build/fourstate/$revision}
mkdir -p "$out"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

cd "$root"
iverilog -g2012 -o "$out/fourstate.vvp" -s imsic_fourstate_tb \
  tests/models/icg_asap7_lvt.v \
  tests/models/fakeram_models.v \
  $rtl tests/fourstate/imsic_fourstate_tb.sv 2>&1 | tee "$out/compile.log"

run() {
  vvp -n "$out/fourstate.vvp" "$@" > "$out/run$*.log" 2>&1 || true
  grep -E '^FOURSTATE (PASS|FAIL)' "$out/run$*.log" | tail -n 1
}

verdict=$(run)
echo "$verdict"
if [ "$verdict" != "FOURSTATE PASS" ]; then
  exit 1
fi

if [ "${1:-}" = "--self-test" ]; then
  bad=$(run +bad)
  echo "with an unknown input: $bad"
  case "$bad" in
    "FOURSTATE FAIL"*) ;;
    *) echo "FOURSTATE self-test did not fail on the bad input"; exit 1 ;;
  esac
fi
