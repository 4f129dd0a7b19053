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

# Content of every input, and the revision
sum=$( (sha256sum $inputs; echo "revision $REVISION") | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$(basename "$stamp" .stamp): up to date"
  exit 0
fi

mkdir -p "$(dirname "$log")"
rm -f "$stamp"
echo "$(basename "$stamp" .stamp): running, log in $log"
start=$(date +%s)
export STAGE_LOG=$log
if ! "$@" > "$log" 2>&1; then
  tail -20 "$log" >&2
  echo "$(basename "$stamp" .stamp): failed, see $log" >&2
  exit 1
fi
echo "$(basename "$stamp" .stamp): done in $(( $(date +%s) - start )) s"
echo "$sum" > "$stamp"
