#!/usr/bin/env bash
# The project's test command: function and coverage at both levels, the
# four-state check, the partition flow through global placement, early
# sign-off of every level and the floorplan check. Prints one line per step
# and a closing tally.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$out/$name.log"
  fi
}

# A verdict line must be there and be one of these; anything else fails
signoff_ok() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

run_signoff() {
  local log=$out/$1.signoff.log
  shift
  signoff run "$@" > "$log" 2>&1
  cat "$log"
  signoff_ok "$log"
}

step lock signoff lock
step top_function run_signoff top_function signoff/imsic_top.toml --only lock,design,bench,coverage --out "$out/top_function"
step cluster_function run_signoff cluster_function signoff/imsic_cluster.toml --only lock,design,bench,coverage --out "$out/cluster_function"
step top_mutants run_signoff top_mutants signoff/imsic_top.toml --only mutants -j 8 --out "$out/top_mutants"
step cluster_mutants run_signoff cluster_mutants signoff/imsic_cluster.toml --only mutants -j 8 --out "$out/cluster_mutants"
step fourstate scripts/fourstate.sh --self-test

# The partition through global placement and stitching, with the flow's
# checks, then legalized for the floorplan check
step cluster_flow make NUM_CORES=8 cluster-ci
step cluster_place make NUM_CORES=8 cluster-place
step cluster_floorplan make --no-print-directory -s cluster-check

# The floorplan check must fail on a damaged copy of the placed partition
floorplan_self_test() {
  GOOD_ODB=build/imsic_cluster/base/5_4_detail_place.odb BAD_ODB=$out/floorplan_bad.odb \
    openroad -exit -no_init tests/cases/floorplan_damage.tcl || return 1
  if CHECK_ODB=$out/floorplan_bad.odb make --no-print-directory -s LEVEL=imsic_cluster check_settings; then
    echo "the floorplan check passed a damaged database"
    return 1
  fi
}
step floorplan_self_test floorplan_self_test

# Early sign-off: the placed partition, and the top's synthesized netlist
step top_synth make NUM_CORES=8 top-synth
step cluster_early run_signoff cluster_early signoff/imsic_cluster.toml --early build/imsic_cluster/base/5_4_detail_place.odb -j 8 --out "$out/cluster_early"
step top_early run_signoff top_early signoff/imsic_top.toml --early build/imsic_top/base/1_2_yosys.v -j 8 --out "$out/top_early"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
