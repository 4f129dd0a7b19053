#!/usr/bin/env bash
# Runs the last session of the top's ECO routing on bad copies of a routed
# top, made here from a good one, and fails unless it stops on each.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=${REVISION:-base}
good=${GOOD_RUN:-build/imsic_top/$revision}
out=${CASES_OUT_DIR:-build/imsic_top/$revision/bad_eco_route}
wrong=0

if [ ! -f "$good/8_eco.odb" ]; then
  echo "$good/8_eco.odb is missing"
  exit 1
fi

expect_failure() {
  local name=$1 pattern=$2
  local run=$out/$name
  rm -rf "$run"
  mkdir -p "$run/reports"
  GOOD_ODB=$good/8_eco.odb BAD_RUN=$run ECO_DAMAGE=$name \
    openroad -exit -no_init tests/cases/eco_route_damage.tcl > "$run/damage.log" 2>&1
  make --no-print-directory -s LEVEL=imsic_top REVISION="$revision" NUM_CORES=1 RUN_DIR="$run" \
    --eval 'eco_case: ; LIB_CORNERS="SS FF" $(OPENROAD) flow/scripts/eco_route.tcl' eco_case > "$run/eco_route.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$run/eco_route.log" && [ ! -f "$run/8_eco.spef" ]; then
    echo "bad input $name stopped the ECO routing as it should: $(grep -E "$pattern" "$run/eco_route.log" | head -n 1)"
  else
    echo "bad input $name was not caught (exit $status), see $run/eco_route.log"
    wrong=$((wrong + 1))
  fi
}

expect_failure open_net 'is left without wires'
expect_failure unknown_net 'which is not in the database'
expect_failure diagonal 'differ from the scratch session'

echo "$wrong bad inputs not caught"
[ "$wrong" -eq 0 ]
