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

# The floorplan check must report each fault of a copy of the placed
# partition with bad spares: a group deleted, an input untied and a spare
# flop stitched into a chain
spares_self_test() {
  GOOD_ODB=build/imsic_cluster/base/5_4_detail_place.odb BAD_ODB=$out/spares_bad.odb \
    openroad -exit -no_init tests/cases/spares_damage.tcl || return 1
  local report=$out/spares_bad.check
  CHECK_ODB=$out/spares_bad.odb make --no-print-directory -s LEVEL=imsic_cluster check_settings > "$report" 2>&1
  local status=$? missed=0 pattern
  cat "$report"
  for pattern in 'spare spare_0_flop is missing' 'spare input spare_1_flop/D is not on' \
    'spare spare_2_flop is on a scan chain'; do
    if ! grep -q "$pattern" "$report"; then
      echo "the floorplan check did not report: $pattern"
      missed=1
    fi
  done
  [ "$status" -ne 0 ] && [ "$missed" -eq 0 ]
}

# Function and mutants of one configuration in one run
# The run puts its checks side by side on its threads, so the lane waits for
# the longer part only. A merged step fails unless every group that it asks
# for stands in the report as passed, open or not applicable.
run_groups() {
  local name=$1 config=$2 groups=$3 jobs=$4
  run_signoff "$name" "$config" --only "$groups" -j "$jobs" --out "$out/$name" || return 1
  local group status
  for group in ${groups//,/ }; do
    status=$(jq -r --arg group "$group" '.checks[$group].status // "missing"' "$out/$name/report.json") || return 1
    case $status in
      pass | open | n/a) ;;
      *)
        echo "$name: $group is $status"
        return 1
        ;;
    esac
  done
}

# Threads of each lane
# The shares add up to the CI machine's 15 cores. CI_CORES scales them down
# on a shared machine, each lane keeping at least one. The partition flow
# takes as long on one thread as on six, and with the short steps after it
# still ends well before the function runs, so that lane gets one.
cores=${CI_CORES:-15}
share() {
  local threads=$(($1 * cores / 15))
  echo $((threads > 0 ? threads : 1))
}
top_jobs=$(share 4)
top_final_jobs=$(share 4)
cluster_final_jobs=$(share 3)
cluster_jobs=$(share 3)
flow_jobs=$(share 1)

# Final revision's sources, read by its steps in the lanes below
step moderation make --no-print-directory moderation

# Top function and mutants
function_mutants=lock,design,bench,coverage,mutants
step top_function_mutants run_groups top_function_mutants signoff/imsic_top.toml "$function_mutants" "$top_jobs" &

# Final partition function and mutants
after moderation cluster_final_function_mutants run_groups cluster_final_function_mutants signoff/imsic_cluster_final.toml \
  "$function_mutants" "$cluster_final_jobs" &

# Partition function and mutants
step cluster_function_mutants run_groups cluster_function_mutants signoff/imsic_cluster.toml "$function_mutants" "$cluster_jobs" &

# Final top function and mutants
after moderation top_final_function_mutants run_groups top_final_function_mutants signoff/imsic_top_final.toml \
  "$function_mutants" "$top_final_jobs" &

# Partition flow, then lock, four-state and top synthesis
{
  step cluster_flow make NUM_CORES="$flow_jobs" cluster-ci
  after cluster_flow cluster_place make NUM_CORES="$flow_jobs" cluster-place
  after cluster_place cluster_floorplan make --no-print-directory -s cluster-check
  after cluster_place floorplan_self_test floorplan_self_test
  after cluster_place spares_self_test spares_self_test
  after cluster_place cluster_early run_signoff cluster_early signoff/imsic_cluster.toml --early build/imsic_cluster/base/5_4_detail_place.odb -j "$flow_jobs" --out "$out/cluster_early"
  step lock signoff lock
  step fourstate scripts/fourstate.sh --self-test
  step early_arcs tests/cases/early_arcs_bad_inputs.sh
  step worst_paths tests/cases/worst_paths_cases.sh
  step top_synth make NUM_CORES="$flow_jobs" top-synth
  after top_synth top_early run_signoff top_early signoff/imsic_top.toml --early build/imsic_top/base/1_2_yosys.v -j "$flow_jobs" --out "$out/top_early"
} &

wait

# Verdicts in a fixed order
passed=0
failed=0
for name in lock top_function_mutants cluster_function_mutants fourstate early_arcs worst_paths \
  cluster_flow cluster_place cluster_floorplan floorplan_self_test spares_self_test top_synth cluster_early top_early \
  moderation top_final_function_mutants cluster_final_function_mutants; do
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
