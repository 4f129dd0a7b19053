#!/usr/bin/env bash
# make signoff: both revisions of both levels to GDS, signoff at each level
# and the own checks, with the steps that do not wait for each other side by
# side (each flow keeps the thread count that its configuration pins):
#   1. the partition of each revision, once the base partition's floorplan
#      is written, since the final one is read from it
#   2. the base revision's top, beside the partitions' sign-off runs
#   3. the base top's sign-off run and own checks
#   4. the final revision's top, from the base top's floorplan
#   5. the final top's sign-off run and own checks
# A top's detailed routing and ECO rounds take up to 22 GB: on the 47 GB
# machine without swap one was killed for memory beside the other top's
# routing, and one beside the other top's sign-off run (DRC) and flat
# timing. So the tops run one after the other (TOP_SCHEDULE=serial), unless
# memory and swap together reach 64 GiB, where the final top runs beside the
# base top once the base floorplan is written, and the two tops' sign-off
# runs follow side by side (TOP_SCHEDULE=parallel, the default there).
# A step that fails stops the steps that need it; the others run on. The
# run fails unless every step passes. Logs: build/owncheck/logs.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/owncheck/logs
mkdir -p "$logs"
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

# Memory and swap in KiB decide whether the two tops run side by side
memory_kib=$(awk '/^(MemTotal|SwapTotal):/ {sum += $2} END {print sum + 0}' /proc/meminfo)
schedule=${TOP_SCHEDULE:-}
if [ -z "$schedule" ]; then
  schedule=serial
  [ "$memory_kib" -ge $((64 * 1024 * 1024)) ] && schedule=parallel
fi
echo "== tops: $schedule ($((memory_kib / 1024 / 1024)) GiB of memory and swap)"

top_base=1
case "$schedule" in
serial)
  if [ "$base_partition" -eq 0 ]; then
    if step top_base make --no-print-directory REVISION=base top-gds; then
      results+=("PASS top_base")
      top_base=0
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
    if [ -n "${pids[top_final]:-}" ]; then
      collect top_final && top_final=0
    fi
    unset 'pids[top_base]' 'pids[top_final]'
  else
    results+=("FAIL top_base")
  fi
  # The final top's frozen check reads the base top's final database
  if [ "$top_base" -eq 0 ]; then
    background signoff_top_base env REVISION=base SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
      scripts/signoff_all.sh
    if [ "$top_final" -eq 0 ]; then
      background signoff_top_final env REVISION=final SIGNOFF_LEVELS=imsic_top SIGNOFF_JOBS="$top_jobs" \
        scripts/signoff_all.sh
    fi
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
