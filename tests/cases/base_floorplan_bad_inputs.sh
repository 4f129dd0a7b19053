#!/usr/bin/env bash
# Runs the final revision's floorplan stage on bad copies of the base
# floorplan, made here from a good one, and fails unless it stops on each.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

base=${BASE_RUN:-build/imsic_cluster/base}
netlist=${FINAL_NETLIST:-build/imsic_cluster/final/1_2_yosys.v}
out=${CASES_OUT_DIR:-build/imsic_cluster/final/bad_base}
wrong=0

for file in "$base/2_floorplan.odb" "$netlist"; do
  if [ ! -f "$file" ]; then
    echo "$file is missing"
    exit 1
  fi
done

# The stage's own command and settings, in a scratch run folder
expect_failure() {
  local name=$1 pattern=$2
  local run=$out/$name
  rm -rf "$run"
  mkdir -p "$run/base"
  ln -s "$(realpath "$netlist")" "$run/1_2_yosys.v"
  GOOD_ODB=$base/2_floorplan.odb BAD_ODB=$run/base/2_floorplan.odb BASE_DAMAGE=$name \
    openroad -exit -no_init tests/cases/base_floorplan_damage.tcl > "$run/damage.log" 2>&1
  make --no-print-directory -s LEVEL=imsic_cluster REVISION=final NUM_CORES=1 \
    RUN_DIR="$run" BASE_RUN="$run/base" \
    --eval 'base_case: ; $(OPENROAD) flow/scripts/floorplan_from_base.tcl' base_case > "$run/floorplan.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$run/floorplan.log" && [ ! -f "$run/2_floorplan.odb" ]; then
    echo "bad base $name stopped the floorplan as it should: $(grep -E "$pattern" "$run/floorplan.log" | head -n 1)"
  else
    echo "bad base $name was not caught (exit $status), see $run/floorplan.log"
    wrong=$((wrong + 1))
  fi
}

expect_failure pin 'pin irq\[5\] of the netlist has no place in the base'
expect_failure macro 'macro u_enable_ram_0 of the base is not in the netlist'
expect_failure tap 'taps differ from the base'

echo "$wrong bad bases not caught"
[ "$wrong" -eq 0 ]
