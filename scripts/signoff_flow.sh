#!/usr/bin/env bash
# make signoff: both revisions of both levels to GDS, signoff at each level
# and the own checks, with the steps that do not wait for each other side by
# side (each flow keeps the thread count that its configuration pins):
#   1. the partition of each revision, once the base partition's floorplan
#      is written, since the final one is read from it
#   2. both tops, the final one from the base top's floorplan, beside the
#      partitions' sign-off runs
#   3. each top's sign-off run and own checks once its flow and its
#      partition's sign-off run are done
# A top's detailed routing and its ECO stage take up to 23 GB each, and two
# side by side once put the 47 GB machine out of memory. They hold a lock
# (build/.memory.lock), and so do the tops' sign-off runs (a largest process
# of 17 to 18 GB) and the flat timing (scripts/signoff_all.sh), so the tops
# run side by side without swap, one memory-heavy step at a time.
# TOP_SCHEDULE=serial runs one top after the other.
# The machine's memory in use is sampled into build/owncheck/logs/memory.tsv.
# A step that fails stops the steps that need it; the others run on. The
# run fails unless every step passes. Logs: build/owncheck/logs.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/owncheck/logs
mkdir -p "$logs"

# Memory in use and swap in use, in MiB, every 15 s
(
  while true; do
    awk -v time="$(date +%T)" '/^(MemTotal|MemAvailable|SwapTotal|SwapFree):/ {value[$1] = $2}
      END {printf "%s\t%d\t%d\n", time, (value["MemTotal:"] - value["MemAvailable:"]) / 1024,
        (value["SwapTotal:"] - value["SwapFree:"]) / 1024}' /proc/meminfo
    sleep 15
  done
) > "$logs/memory.tsv" &
sampler=$!
trap 'kill "$sampler" 2>/dev/null' EXIT
# Jobs of each signoff run: the partitions' beside a top flow, a top's
# alone or beside the other revision's partition run
partition_jobs=${PARTITION_SIGNOFF_JOBS:-3}
top_jobs=${TOP_SIGNOFF_JOBS:-7}
results=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: started"
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  echo "== $name: exit $status after $((SECONDS - start)) s, log $logs/$name.log"
  tail -n 12 "$logs/$name.log" | sed "s|^|   $name: |"
  return "$status"
}

# Runs a step in the background and records its pid under its name
declare -A pids
background() {
  local name=$1
  step "$@" &
  pids[$name]=$!
}

# A top's sign-off run reads its partition's run (levels, record), so it
# starts only once that run has ended
partition_signoff_done() {
  local name=signoff_partition_$1
  if [ -n "${pids[$name]:-}" ]; then
    echo "== signoff_top_$1 waits for $name"
    collect "$name"
    unset "pids[$name]"
  fi
}

# Waits for a step and records its verdict
collect() {
  local name=$1
  if wait "${pids[$name]}"; then
    results+=("PASS $name")
    return 0
  fi
  results+=("FAIL $name")
  return 1
}

# The final partition's floorplan is read from the base partition's
base_partition=1
final_partition=1
if step partition_base_floorplan make --no-print-directory REVISION=base cluster-floorplan; then
  background partition_base make --no-print-directory REVISION=base cluster-gds cluster-views
  background partition_final make --no-print-directory REVISION=final cluster-gds cluster-views
  collect partition_base
  base_partition=$?
  collect partition_final
  final_partition=$?
  unset 'pids[partition_base]' 'pids[partition_final]'
else
  results+=("FAIL partition_base_floorplan")
fi

for revision in base final; do
  partition_status=$base_partition
  [ "$revision" = final ] && partition_status=$final_partition
  if [ "$partition_status" -eq 0 ]; then
    background "signoff_partition_$revision" env REVISION=$revision SIGNOFF_LEVELS=imsic_cluster SIGNOFF_OWN=0 \
      SIGNOFF_JOBS="$partition_jobs" scripts/signoff_all.sh
  fi
done

schedule=${TOP_SCHEDULE:-parallel}
echo "== tops: $schedule"

top_base=1
case "$schedule" in
serial)
  if [ "$base_partition" -eq 0 ]; then
    if step top_base make --no-print-directory REVISION=base top-gds; then
      results+=("PASS top_base")
      top_base=0
      partition_signoff_done base
      background signoff_top_base env REVISION=base SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
        scripts/signoff_all.sh
      collect signoff_top_base
      unset 'pids[signoff_top_base]'
    else
      results+=("FAIL top_base")
    fi
  fi
  if [ "$top_base" -eq 0 ] && [ "$final_partition" -eq 0 ]; then
    if step top_final make --no-print-directory REVISION=final top-gds; then
      results+=("PASS top_final")
      partition_signoff_done final
      background signoff_top_final env REVISION=final SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
        scripts/signoff_all.sh
    else
      results+=("FAIL top_final")
    fi
  fi
  ;;
parallel)
  # The final top's floorplan is read from the base top's
  top_final=1
  if [ "$base_partition" -eq 0 ] && step top_base_floorplan make --no-print-directory REVISION=base top-floorplan; then
    background top_base make --no-print-directory REVISION=base top-gds
    if [ "$final_partition" -eq 0 ]; then
      background top_final make --no-print-directory REVISION=final top-gds
    fi
    collect top_base && top_base=0
    unset 'pids[top_base]'
    if [ "$top_base" -eq 0 ]; then
      partition_signoff_done base
      background signoff_top_base env REVISION=base SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
        scripts/signoff_all.sh
    fi
    if [ -n "${pids[top_final]:-}" ]; then
      collect top_final && top_final=0
      unset 'pids[top_final]'
    fi
  else
    results+=("FAIL top_base")
  fi
  # The final top's frozen check reads the base top's final database
  if [ "$top_base" -eq 0 ] && [ "$top_final" -eq 0 ]; then
    partition_signoff_done final
    background signoff_top_final env REVISION=final SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
      scripts/signoff_all.sh
  fi
  ;;
*)
  echo "TOP_SCHEDULE is serial or parallel, not $schedule"
  exit 2
  ;;
esac
for name in signoff_partition_base signoff_partition_final signoff_top_base signoff_top_final; do
  if [ -n "${pids[$name]:-}" ]; then
    collect "$name"
  fi
done

echo "== make signoff"
sort -t "$(printf '\t')" -k2,2n "$logs/memory.tsv" | tail -n 1 |
  awk '{printf "memory: peak %d MiB in use at %s, swap %d MiB\n", $2, $1, $3}'
failed=0
for step_name in partition_base partition_final top_base top_final \
  signoff_partition_base signoff_partition_final signoff_top_base signoff_top_final; do
  found=""
  for result in "${results[@]}"; do
    if [ "${result#* }" = "$step_name" ]; then
      found=$result
    fi
  done
  if [ -z "$found" ]; then
    found="FAIL $step_name (not run: a step that it needs failed)"
  fi
  echo "$found"
  case "$found" in
    PASS*) ;;
    *) failed=1 ;;
  esac
done
exit "$failed"
