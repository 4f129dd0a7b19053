#!/usr/bin/env bash
# scripts/worst_paths.py on a two-path hold report (worst_paths_hold.rpt,
# cut from a sign-off run's report of the base partition): the good report
# must give its worst path's figures, and the same report without a slack
# line, or with a line that is not understood, must fail.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${CASES_OUT_DIR:-build/owncheck/cases}/worst_paths
rm -rf "$out"
mkdir -p "$out"
good=tests/cases/worst_paths_hold.rpt
wrong=0

if scripts/worst_paths.py "$good" > "$out/good.log" 2>&1 \
  && grep -q 'min slack +11.8 ps, group clk, from g_hart\[7\]' "$out/good.log" \
  && grep -q 'launch clock +137.5, data path +41.3 in 2 cells, capture clock +164.8' "$out/good.log"; then
  echo "good report: worst path read"
else
  echo "good report: worst path not read as expected"
  cat "$out/good.log"
  wrong=1
fi

# The first path without its slack line
sed '0,/slack (MET)/{/slack (MET)/d}' "$good" > "$out/no_slack.rpt"
# A path line whose figures are cut off
sed '0,/^     1 /s/^     1 .*/     1    garbled/' "$good" > "$out/garbled.rpt"
for case in no_slack garbled; do
  if scripts/worst_paths.py "$out/$case.rpt" > "$out/$case.log" 2>&1; then
    echo "$case: passed, should have failed"
    wrong=1
  elif grep -q '^WORST FAIL' "$out/$case.log"; then
    echo "$case: failed as it should ($(head -n 1 "$out/$case.log"))"
  else
    echo "$case: failed without its reason"
    wrong=1
  fi
done
exit "$wrong"
