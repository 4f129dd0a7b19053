#!/usr/bin/env bash
# Runs the scan, flat timing and figures scripts on bad inputs made here from
# the placed databases, and fails unless every one of them fails.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

revision=${REVISION:-base}
out=${CASES_OUT_DIR:-build/owncheck/cases}
mkdir -p "$out"
partition_odb=${FLAT_CLUSTER_ODB:-build/imsic_cluster/$revision/5_4_detail_place.odb}
top_odb=${FLAT_TOP_ODB:-build/imsic_top/$revision/5_4_detail_place.odb}
chains=$(dirname "$partition_odb")/scan_chains.txt
export FLAT_CLUSTER_ODB=$partition_odb FLAT_TOP_ODB=$top_odb
wrong=0

# The command must exit non-zero and print the expected verdict and reason
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$out/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -Eq "$pattern" "$log"; then
    echo "bad input $name failed as it should: $(grep -E '^(SCAN|FLAT|FIGURES) ' "$log" | tail -n 1)"
  else
    echo "bad input $name was not caught (exit $status), see $log"
    wrong=$((wrong + 1))
  fi
}

# Scan: a chain that skips a flop, and a clock gate without its test enable
for break in chain gate; do
  GOOD_ODB=$partition_odb BAD_ODB=$out/scan_$break.odb SCAN_BREAK=$break \
    openroad -exit -no_init tests/cases/scan_break.tcl > "$out/scan_$break.make.log" 2>&1
done
expect_failure scan_chain 'chain [0-9]+ .*shifts through' \
  python3 scripts/scan_shift.py --level imsic_cluster --revision "$revision" --odb "$out/scan_chain.odb" \
  --chains "$chains" --out "$out/scan_chain"
expect_failure scan_gate 'clock gate .* has no test enable' \
  python3 scripts/scan_shift.py --level imsic_cluster --revision "$revision" --odb "$out/scan_gate.odb" \
  --chains "$chains" --out "$out/scan_gate"

# Flat timing: margins that no layout meets
expect_failure flat_tight 'func SS setup slack' \
  env FLAT_SDC=tests/cases/flat_tight.sdc FLAT_OUT_DIR=$out/flat_tight scripts/flat_timing.sh --placed

# Flat timing: one clock gate held open by its test enable, so that its
# flops see no rising edge
expect_failure flat_gate_held 'register clock pins without their active edge' \
  env FLAT_SDC=tests/cases/flat_gate_held.sdc FLAT_OUT_DIR=$out/flat_gate_held scripts/flat_timing.sh --placed

# Flat timing: sign-off runs with one SPEF missing, and one that lacks nets,
# from the netlists and parasitics that the first case wrote
placed=$out/flat_tight
for case in missing cut; do
  for level in imsic_top imsic_cluster; do
    run=$out/flat_$case/$level
    mkdir -p "$run/layout" "$run/parasitics"
    cp "$placed/$level.v" "$run/layout/final.v"
    for corner in SS TT FF; do
      cp "$placed/$level.spef" "$run/parasitics/$corner.spef"
    done
  done
done
rm "$out/flat_missing/imsic_cluster/parasitics/FF.spef"
# Every tenth net of the partition's SPEF dropped
awk '/^\*D_NET/ { count++; drop = (count % 10 == 0) } /^\*END/ && drop { drop = 0; next } !drop' \
  "$placed/imsic_cluster.spef" > "$out/flat_cut/imsic_cluster/parasitics/SS.spef"
for corner in TT FF; do
  cp "$out/flat_cut/imsic_cluster/parasitics/SS.spef" "$out/flat_cut/imsic_cluster/parasitics/$corner.spef"
done
for case in missing cut; do
  reason=$([ "$case" = missing ] && echo 'FLAT_PARTITION_SPEF is not a readable file' || echo 'drivers unannotated')
  expect_failure flat_$case "$reason" \
    env FLAT_TOP_RUN=$out/flat_$case/imsic_top FLAT_PARTITION_RUN=$out/flat_$case/imsic_cluster \
    FLAT_OUT_DIR=$out/flat_$case/result scripts/flat_timing.sh
done

# Figures: half the partition's logic cells in SLVT
GOOD_ODB=$partition_odb BAD_ODB=$out/slvt.odb openroad -exit -no_init tests/cases/slvt_swap.tcl \
  > "$out/slvt.make.log" 2>&1
expect_failure figures_slvt 'slvt_share_pct is' \
  env FIGURES_ODB=$out/slvt.odb FIGURES_PLACED_ODB=$partition_odb make --no-print-directory -s cluster-figures

echo "$wrong bad inputs not caught"
[ "$wrong" -eq 0 ]
