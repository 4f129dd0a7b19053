#!/usr/bin/env bash
# Flat timing of imsic_top and its four partitions in OpenSTA.
#   scripts/flat_timing.sh            final netlists and SPEF from both levels' sign-off runs
#   scripts/flat_timing.sh --placed   placed databases, estimated parasitics, ideal clocks
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

revision=${REVISION:-base}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
out=${FLAT_OUT_DIR:-build/owncheck/flat/$revision}
placed=0
if [ "${1:-}" = "--placed" ]; then
  placed=1
  out=${FLAT_OUT_DIR:-build/owncheck/flat/$revision-placed}
elif [ $# -gt 0 ]; then
  echo "FLAT FAIL cannot run: unknown argument $1"
  exit 2
fi

cannot_run() {
  echo "FLAT FAIL cannot run: $*"
  exit 2
}

for tool in sta openroad; do
  command -v "$tool" > /dev/null || cannot_run "$tool is not installed"
done
rm -rf "$out"
mkdir -p "$out"

declare -A netlist spef
if [ "$placed" = 1 ]; then
  # Netlists and placement parasitics written from the databases
  for level in imsic_top imsic_cluster; do
    variable=FLAT_${level#imsic_}_ODB
    variable=${variable^^}
    odb=${!variable:-build/$level/$revision/5_4_detail_place.odb}
    [ -f "$odb" ] || cannot_run "no database $odb"
    libs=$platform/lib/NLDM/fakeram_256x128.lib
    if [ "$level" = imsic_top ]; then
      partition_lib=${FLAT_PARTITION_LIB:-build/imsic_cluster/$revision/imsic_cluster_slow.lib}
      [ -f "$partition_lib" ] || cannot_run "no partition view $partition_lib"
      libs="$platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_256x32.lib $partition_lib"
    fi
    netlist[$level]=$out/$level.v
    spef[$level]=$out/$level.spef
    openroad -exit -no_init > "$out/$level.write.log" 2>&1 <<EOF || cannot_run "writing $level from $odb failed, see $out/$level.write.log"
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_\${group}_\${vt}_SS_nldm_*.lib*]
  }
}
foreach lib {$libs} {
  read_liberty \$lib
}
read_db $odb
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file ${spef[$level]}
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match TAPCELL* [[\$inst getMaster] getName]] ? [[\$inst getMaster] getName] : [continue]}
}]]
write_verilog -remove_cells \$taps ${netlist[$level]}
EOF
  done
  parasitics=estimated
  clocks=ideal
else
  top_run=${FLAT_TOP_RUN:-build/signoff/imsic_top-$revision}
  partition_run=${FLAT_PARTITION_RUN:-build/signoff/imsic_cluster-$revision}
  netlist[imsic_top]=$top_run/layout/final.v
  netlist[imsic_cluster]=$partition_run/layout/final.v
  parasitics=extracted
  clocks=propagated
fi
for level in imsic_top imsic_cluster; do
  [ -f "${netlist[$level]}" ] || cannot_run "no netlist ${netlist[$level]}"
done

# One session for each mode and corner, FLAT_JOBS at a time
corners="SS TT FF"
parallel=${FLAT_JOBS:-4}
for mode in func shift; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    mkdir -p "$session"
    if [ "$placed" = 1 ]; then
      top_spef=${spef[imsic_top]}
      partition_spef=${spef[imsic_cluster]}
    else
      top_spef=$top_run/parasitics/$corner.spef
      partition_spef=$partition_run/parasitics/$corner.spef
    fi
    PLATFORM_DIR=$platform FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session \
      FLAT_PARASITICS=$parasitics FLAT_CLOCKS=$clocks FLAT_SDC=${FLAT_SDC:-constraints/imsic_top.sdc} \
      FLAT_TOP_NETLIST=${netlist[imsic_top]} FLAT_PARTITION_NETLIST=${netlist[imsic_cluster]} \
      FLAT_TOP_SPEF=$top_spef FLAT_PARTITION_SPEF=$partition_spef \
      timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > "$session/sta.log" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
  done
done
wait

# Verdict
failures=()
for mode in func shift; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    result=$(grep -E "^flat_timing: $mode $corner (PASS|FAIL)$" "$session/sta.log")
    grep -E "^flat_timing: $mode $corner [a-z]" "$session/sta.log"
    if [ -z "$result" ]; then
      failures+=("$mode $corner did not finish ($(grep -m1 -E 'Error|error' "$session/sta.log"))")
    elif [ "${result##* }" = FAIL ]; then
      while read -r line; do
        failures+=("$mode $corner ${line#fail: }")
      done < <(grep '^fail:' "$session/summary.txt")
    fi
  done
done
notes=$(grep -h '^note:' "$out"/*/summary.txt 2>/dev/null | sort -u | sed 's/^note: //' | paste -sd ';' -)

if [ ${#failures[@]} -gt 0 ]; then
  printf 'flat_timing: %s\n' "${failures[@]}"
  echo "FLAT FAIL ${#failures[@]} problems${notes:+ ($notes)}"
  exit 1
fi
if [ "$placed" = 1 ]; then
  echo "FLAT PARTIAL placed databases, not signed off: $notes"
  exit 0
fi
echo "FLAT PASS func and shift at SS, TT and FF, extracted parasitics, propagated clocks"
