#!/usr/bin/env bash
# Sign-off of both levels on their final layouts, then the project's own
# checks of what signoff does not judge. Every step runs. FAIL, ERROR or no
# verdict from signoff, or an own check that does not pass, fails the run;
# OPEN does not, but its pending rows are printed.
set -uo pipefail
cd "$(dirname "$0")/.."

revision=${REVISION:-base}
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_RECORD=1 writes each level's figures to runs/signoff.csv
record=()
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=(--record)
fi
# SIGNOFF_RELEASE=1 adds a second run of each level with signoff's release
# bars (--release), under which an open item fails. signoff refuses
# --release with --record (a release compares its figures with the record),
# so it is a run of its own, after the recorded one, in a folder of its own.
release=${SIGNOFF_RELEASE:-0}
out=build/owncheck/signoff/$revision
mkdir -p "$out"
verdicts=()
failed=0

wait_for_memory() {
  local gib=$1
  local announced=0
  while [ "$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)" -lt "$gib" ]; do
    if [ "$announced" = 0 ]; then
      echo "waiting for $gib GiB of available memory"
      announced=1
    fi
    sleep 30
  done
}

# The memory lock of the flow's heaviest stages (build/.memory.lock, which
# the tops' detailed routing and ECO stages take). A top's sign-off run
# holds it too: its largest process took 17.2 and 17.7 GB in P27, where the
# two tops' runs, the base top's own checks and a release run side by side
# put the machine out of memory and the kernel ended the final top's
# routing-rules check. The flat timing of both levels holds it as well.
memory_lock=build/.memory.lock
with_memory_lock() {
  (
    exec 9> "$memory_lock"
    if ! flock -n 9; then
      echo "waiting for $memory_lock"
      local start=$SECONDS
      flock 9
      echo "waited $((SECONDS - start)) s for $memory_lock"
    fi
    "$@"
  )
}

run_signoff() {
  local level=$1
  local log=$out/$level.signoff.log
  echo "== signoff $level"
  local config=signoff/$level.toml
  if [ "$revision" != base ]; then
    config=signoff/${level}_$revision.toml
  fi
  # The top's run holds the memory lock and starts only with 20 GiB
  # available besides.
  local guard=()
  if [ "$level" = imsic_top ]; then
    guard=(with_memory_lock)
    wait_for_memory 20
  fi
  "${guard[@]}" /usr/bin/time -f %M -o "$out/$level.peak" \
    signoff run "$config" -D "revision=$revision" -j "$jobs" "${record[@]}" 2>&1 | tee "$log"
  local kib
  kib=$(tail -n 1 "$out/$level.peak" 2>/dev/null)
  if [[ "$kib" =~ ^[0-9]+$ ]]; then
    echo "signoff $level: largest process $((kib / 1024)) MiB"
  else
    echo "signoff $level: peak memory not measured"
  fi
  local verdict
  verdict=$(tail -n 1 "$log" | grep -E '^SIGNOFF ')
  case "$verdict" in
    "SIGNOFF PASS "*) ;;
    "SIGNOFF OPEN "*)
      for file in tb/pending signoff/pending; do
        if [ -f "$file" ]; then
          grep -Ev '^[[:space:]]*(#|$)' "$file" | sed "s|^|  pending in $file: |"
        fi
      done
      ;;
    *)
      failed=1
      ;;
  esac
  verdicts+=("signoff $level: ${verdict:-no verdict, see $log}")
  if [ "$release" = 1 ]; then
    local release_log=$out/$level.release.log
    echo "== signoff $level --release"
    "${guard[@]}" signoff run "$config" -D "revision=$revision" -j "$jobs" --release --out "$out/release_$level" 2>&1 \
      | tee "$release_log"
    local release_verdict
    release_verdict=$(tail -n 1 "$release_log" | grep -E '^SIGNOFF ')
    [[ "$release_verdict" == "SIGNOFF PASS"* ]] || failed=1
    verdicts+=("signoff $level --release: ${release_verdict:-no verdict, see $release_log}")
  fi
}

# An own check passes only with exit 0 and a last verdict line of PASS
run_own() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "== $name"
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^(FLAT|SCAN|FOURSTATE|FIGURES) [A-Z]+' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [[ ! "$verdict" =~ ^[A-Z]+\ PASS ]]; then
    failed=1
  fi
  verdicts+=("$name: ${verdict:-no verdict, see $log} (exit $status)")
}

# SIGNOFF_LEVELS names the levels to sign off (both by default) and
# SIGNOFF_OWN=0 leaves the own checks out, so that make signoff can run a
# revision's partition beside the other revision's flow. The partition
# comes first: the top's levels check reads the partition's run.
levels=${SIGNOFF_LEVELS:-imsic_cluster imsic_top}
for level in $levels; do
  case "$level" in
    imsic_cluster|imsic_top) run_signoff "$level" ;;
    *) echo "unknown level $level in SIGNOFF_LEVELS"; exit 2 ;;
  esac
done
if [ "${SIGNOFF_OWN:-1}" = 0 ]; then
  echo "== sign-off of $revision, $levels"
  printf '%s\n' "${verdicts[@]}"
  [ "$failed" -eq 0 ] || exit 1
  exit 0
fi

run_own flat_timing with_memory_lock scripts/flat_timing.sh
run_own scan_shift_imsic_cluster python3 scripts/scan_shift.py --level imsic_cluster --revision "$revision" \
  --odb "build/imsic_cluster/$revision/final.odb"
run_own scan_shift_imsic_top python3 scripts/scan_shift.py --level imsic_top --revision "$revision" \
  --odb "build/imsic_top/$revision/final.odb" --partition-odb "build/imsic_cluster/$revision/final.odb"
run_own fourstate scripts/fourstate.sh
# The top's clock figures come from the flat timing run above
run_own figures_imsic_cluster make --no-print-directory -s cluster-figures
run_own figures_imsic_top make --no-print-directory -s top-figures

echo "== sign-off of $revision"
printf '%s\n' "${verdicts[@]}"
if [ "$failed" -ne 0 ]; then
  echo "sign-off of $revision not passed, logs in $out"
  exit 1
fi
echo "sign-off of $revision passed"
