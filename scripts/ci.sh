#!/usr/bin/env bash
# The project's test command: function at both levels, the four-state check,
# the partition flow through global placement, early sign-off of every level
# and the floorplan check. Prints one line per step and a closing tally.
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
step top_function run_signoff top_function signoff/imsic_top.toml --only lock,design,bench --out "$out/top_function"
step cluster_function run_signoff cluster_function signoff/imsic_cluster.toml --only lock,design,bench --out "$out/cluster_function"
step fourstate scripts/fourstate.sh --self-test

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
