#!/usr/bin/env bash
# The project's test command
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# One step and its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict=PASS
  "$@" > "$out/$name.log" 2>&1 || verdict=FAIL
  echo "$verdict $((SECONDS - start))" > "$out/$name.result"
  [ "$verdict" = PASS ]
}

# Step on another's output
after() {
  local needed=$1
  local name=$2
  shift
  if grep -q '^PASS' "$out/$needed.result" 2>/dev/null; then
    step "$@"
  else
    echo "not run: it needs $needed, which failed" > "$out/$name.log"
    echo "FAIL 0" > "$out/$name.result"
    return 1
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

# The floorplan check must fail on a damaged copy of the placed partition
floorplan_self_test() {
  GOOD_ODB=build/imsic_cluster/base/5_4_detail_place.odb BAD_ODB=$out/floorplan_bad.odb \
    openroad -exit -no_init tests/cases/floorplan_damage.tcl || return 1
  if CHECK_ODB=$out/floorplan_bad.odb make --no-print-directory -s LEVEL=imsic_cluster check_settings; then
    echo "the floorplan check passed a damaged database"
    return 1
  fi
}

# Threads of each lane
# The shares add up to the CI machine's 15 cores. CI_CORES scales them down
# on a shared machine, each lane keeping at least one. The partition flow
# takes as long on one thread as on six, so its lane gets few.
# The final revision's top mutants are left out, because their 4,600
# thread-seconds would take CI from about 20 minutes to about 25.
cores=${CI_CORES:-15}
share() {
  local threads=$(($1 * cores / 15))
  echo $((threads > 0 ? threads : 1))
}
top_mutants_jobs=$(share 5)
final_jobs=$(share 4)
cluster_jobs=$(share 2)
flow_jobs=$(share 3)
small_jobs=$(share 1)

# Final revision's sources, read by its steps in the lanes below
step moderation make --no-print-directory moderation

# Top mutants
step top_mutants run_signoff top_mutants signoff/imsic_top.toml --only mutants -j "$top_mutants_jobs" --out "$out/top_mutants" &

# Final revision: partition mutants, then top function
{
  after moderation cluster_final_mutants run_signoff cluster_final_mutants signoff/imsic_cluster_final.toml --only mutants -j "$final_jobs" --out "$out/cluster_final_mutants"
  after moderation top_final_function run_signoff top_final_function signoff/imsic_top_final.toml --only lock,design,bench,coverage -j "$final_jobs" --out "$out/top_final_function"
} &

# Partition mutants and function
{
  step cluster_mutants run_signoff cluster_mutants signoff/imsic_cluster.toml --only mutants -j "$cluster_jobs" --out "$out/cluster_mutants"
  step cluster_function run_signoff cluster_function signoff/imsic_cluster.toml --only lock,design,bench,coverage -j "$cluster_jobs" --out "$out/cluster_function"
} &

# Partition flow, then top function and the final revision's partition function
{
  step cluster_flow make NUM_CORES="$flow_jobs" cluster-ci
  after cluster_flow cluster_place make NUM_CORES="$flow_jobs" cluster-place
  after cluster_place cluster_floorplan make --no-print-directory -s cluster-check
  after cluster_place floorplan_self_test floorplan_self_test
  after cluster_place cluster_early run_signoff cluster_early signoff/imsic_cluster.toml --early build/imsic_cluster/base/5_4_detail_place.odb -j "$flow_jobs" --out "$out/cluster_early"
  step top_function run_signoff top_function signoff/imsic_top.toml --only lock,design,bench,coverage -j "$flow_jobs" --out "$out/top_function"
  after moderation cluster_final_function run_signoff cluster_final_function signoff/imsic_cluster_final.toml --only lock,design,bench,coverage -j "$flow_jobs" --out "$out/cluster_final_function"
} &

# Lock, four-state, top synthesis
{
  step lock signoff lock
  step fourstate scripts/fourstate.sh --self-test
  step early_arcs tests/cases/early_arcs_bad_inputs.sh
  step top_synth make NUM_CORES="$small_jobs" top-synth
  after top_synth top_early run_signoff top_early signoff/imsic_top.toml --early build/imsic_top/base/1_2_yosys.v -j "$small_jobs" --out "$out/top_early"
} &

wait

# Verdicts in a fixed order
passed=0
failed=0
for name in lock top_function cluster_function top_mutants cluster_mutants fourstate early_arcs \
  cluster_flow cluster_place cluster_floorplan floorplan_self_test top_synth cluster_early top_early \
  moderation top_final_function cluster_final_function cluster_final_mutants; do
  if [ ! -f "$out/$name.result" ]; then
    failed=$((failed + 1))
    echo "FAIL $name (did not report)"
    tail -n 30 "$out/$name.log" 2>/dev/null
    continue
  fi
  read -r verdict seconds < "$out/$name.result"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s)"
    tail -n 30 "$out/$name.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
