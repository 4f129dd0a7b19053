#!/bin/sh
# Runs one flow stage unless the content of its inputs is unchanged since its last run.
# Usage: run_stage.sh STAMP LOG INPUT... -- COMMAND...
set -e

stamp=$1
log=$2
shift 2

inputs=""
while [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "$(basename "$stamp"): input $1 is missing" >&2
    exit 1
  fi
  inputs="$inputs $1"
  shift
done
shift

# Content of every input, and the revision. Inputs inside the checkout are
# named from its root, so that a build folder does not depend on where the
# checkout stands.
sum=$( (sha256sum $inputs | sed "s|  $PROJECT_ROOT/|  |"; echo "revision $REVISION") | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

mkdir -p "$(dirname "$log")"
rm -f "$stamp"
name=$(basename "$stamp" .stamp)

# A stage that needs most of the machine's memory takes STAGE_LOCK, so that
# no two such stages run side by side.
if [ -n "${STAGE_LOCK:-}" ]; then
  exec 9> "$STAGE_LOCK"
  if ! flock -n 9; then
    echo "$name: waiting for $STAGE_LOCK"
    waited=$(date +%s)
    flock 9
    echo "$name: waited $(( $(date +%s) - waited )) s"
  fi
fi

# A stage that needs STAGE_MEMORY GiB waits until the machine has that much
# available.
if [ -n "${STAGE_MEMORY:-}" ]; then
  waited=$(date +%s)
  announced=""
  while [ "$(awk '/^MemAvailable:/ {print int($2 / 1048576)}' /proc/meminfo)" -lt "$STAGE_MEMORY" ]; do
    if [ -z "$announced" ]; then
      echo "$name: waiting for $STAGE_MEMORY GiB of available memory"
      announced=1
    fi
    sleep 30
  done
  [ -z "$announced" ] || echo "$name: waited $(( $(date +%s) - waited )) s for memory"
fi

echo "$name: running, log in $log"
start=$(date +%s)
export STAGE_LOG=$log
# Peak resident memory of the stage's largest process, in KiB
# (beside the log, since synthesis empties the run folder of its files)
peak=$(dirname "$log")/$name.peak
if ! /usr/bin/time -f %M -o "$peak" "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "$name: failed, see $log" >&2
  exit 1
fi
kib=$(tail -n 1 "$peak" 2>/dev/null || true)
case $kib in
  '' | *[!0-9]*) memory="peak not measured" ;;
  *) memory="peak $((kib / 1024)) MiB" ;;
esac
echo "$name: done in $(( $(date +%s) - start )) s, $memory"
echo "$sum" > "$stamp"
