#!/usr/bin/env bash
# Hand-off views of both levels and revisions, into build/handoff/LEVEL/REVISION
# (--check reads back the views already there)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

check_only=0
if [ "${1:-}" = --check ]; then
  check_only=1
elif [ $# -gt 0 ]; then
  echo "handoff: FAIL unknown argument $1" >&2
  exit 2
fi

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
revisions=${HANDOFF_REVISIONS:-base final}
threads=${NUM_CORES:-4}
time_limit=${HANDOFF_TIMEOUT:-3600}
mkdir -p "${HANDOFF_DIR:-build/handoff}"
out_root=$(cd "${HANDOFF_DIR:-build/handoff}" && pwd)
export PLATFORM_DIR=$platform FLOW_SCRIPTS=$root/flow/scripts
unset SDC_MODE SDC_NO_DRIVERS LIB_CORNER LIB_CORNERS

fail() {
  echo "handoff: FAIL $*" >&2
  exit 1
}

for tool in openroad sta timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
python=${PYTHON_EXE:-python3}
"$python" -c "import klayout.db" 2> /dev/null || fail "$python has no klayout module"

# build/LEVEL/REVISION, unless named by CLUSTER_BASE_RUN, TOP_FINAL_RUN and
# so on, as for copies of a run
run_folder() {
  local name=${1#imsic_}_${2}_RUN
  name=${name^^}
  echo "${!name:-build/$1/$2}"
}

# One OpenROAD or OpenSTA session of handoff_views.tcl
session() {
  local tool=$1 log=$2
  shift 2
  local command=(openroad -exit -no_init -threads "$threads")
  if [ "$tool" = sta ]; then
    command=(sta -no_init -exit)
  fi
  if ! env "$@" timeout "$time_limit" "${command[@]}" flow/scripts/handoff_views.tcl > "$log" 2>&1; then
    tail -15 "$log" >&2
    fail "session failed or timed out, see $log"
  fi
}

# A file read back must raise no warning while it is read.
read_cleanly() {
  local log=$1 file=$2
  local found
  found=$(sed -n "/^handoff: reading $file\$/,/^handoff: read $file\$/p" "$log")
  [ -n "$found" ] || fail "$file was not read, see $log"
  if grep -m 5 -E "WARNING|ERROR|Warning|Error" <<< "$found" >&2; then
    fail "$file reads back with warnings, see $log"
  fi
}

write_views() {
  local inputs=(final.odb final.spef final.gds)
  if [ "$level" = imsic_cluster ]; then
    inputs+=(imsic_cluster.lef imsic_cluster_slow.lib imsic_cluster_typical.lib imsic_cluster_fast.lib
      imsic_cluster_slow_early.lib imsic_cluster_typical_early.lib imsic_cluster_fast_early.lib)
  fi
  for input in "${inputs[@]}"; do
    [ -s "$run/$input" ] || fail "$run/$input is missing or empty"
  done
  rm -rf "$out" "$work"
  mkdir -p "$out" "$work"

  # Layout, abstract and timing views
  cp "$run/final.gds" "$out/$level.gds"
  if [ "$level" = imsic_cluster ]; then
    # Each Liberty view with its early view, whose clock-to-output arcs
    # come from the earliest paths, for hold (views.tcl)
    for view in imsic_cluster.lef imsic_cluster_slow.lib imsic_cluster_typical.lib imsic_cluster_fast.lib \
      imsic_cluster_slow_early.lib imsic_cluster_typical_early.lib imsic_cluster_fast_early.lib; do
      cp "$run/$view" "$out/$view"
    done
  else
    # The top is timed in the flow's mode, as the partition's views are.
    for corner in slow typical fast; do
      session openroad "$work/model_$corner.log" "${level_env[@]}" HANDOFF_STEP=model \
        HANDOFF_CORNER=$corner SDC_MODE=flow
    done
  fi

  # Netlist and parasitics
  session openroad "$work/netlist.log" "${level_env[@]}" HANDOFF_STEP=netlist
  # The ASAP7 extraction rules hold one RC model, so the three corners'
  # SPEF files are copies of one extraction.
  for corner in slow typical fast; do
    cp "$run/final.spef" "$out/${level}_$corner.spef"
  done

  # Constraints, one mode a session
  for mode in func shift; do
    session openroad "$work/sdc_$mode.log" "${level_env[@]}" HANDOFF_STEP=sdc SDC_MODE=$mode
  done
}

check_views() {
  local expected=("$level.gds" "$level.lef" "$level.v" "${level}_func.sdc" "${level}_shift.sdc")
  for corner in slow typical fast; do
    expected+=("${level}_$corner.lib" "${level}_$corner.spef")
    if [ "$level" = imsic_cluster ]; then
      expected+=("${level}_${corner}_early.lib")
    fi
  done
  for view in "${expected[@]}"; do
    [ -s "$out/$view" ] || fail "$out/$view was not written or is empty"
  done
  for file in ports.txt supplies.txt cells.txt die.txt; do
    [ -s "$work/$file" ] || fail "$work/$file is missing; write the views again"
  done
  rm -f "$work"/check_*.log

  # Constraints that read on their own
  for mode in func shift; do
    if grep -nE "^ *source |::env|\\\$env\\(" "$out/${level}_$mode.sdc" >&2; then
      fail "${level}_$mode.sdc is not standalone"
    fi
  done

  session openroad "$work/check_lef.log" "${level_env[@]}" HANDOFF_STEP=lef
  session sta "$work/check_liberty.log" "${level_env[@]}" HANDOFF_STEP=liberty
  for mode in func shift; do
    session openroad "$work/check_$mode.log" "${level_env[@]}" HANDOFF_STEP=link HANDOFF_MODE=$mode \
      HANDOFF_CLOCKS="$clocks"
    read_cleanly "$work/check_$mode.log" "${level}_slow.spef"
    read_cleanly "$work/check_$mode.log" "${level}_$mode.sdc"
  done
  for corner in typical fast; do
    cmp -s "$out/${level}_slow.spef" "$out/${level}_$corner.spef" || fail "${level}_$corner.spef differs from the slow one"
  done

  # The GDS in KLayout: one top cell whose die area is the database's, no
  # drawn layer outside it, and at the top four partitions with layout
  read -r die_width die_height < "$work/die.txt"
  timeout "$time_limit" "$python" - "$out/$level.gds" "$level" "$die_width" "$die_height" \
    "$platform/KLayout/asap7.lyt" > "$work/check_gds.log" 2>&1 <<'EOF' \
    || { cat "$work/check_gds.log" >&2; fail "$level.gds does not pass in KLayout"; }
import re
import sys
import klayout.db as db

path, name, width, height, tech = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
drawn = {}
for layer_name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(tech).read()):
    drawn[(int(number), int(datatype))] = layer_name
if "DIEAREA" not in drawn.values():
    sys.exit(f"no DIEAREA layer in {tech}")

layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    sys.exit(f"top cells {tops}, not {name}")
top = layout.top_cell()
die = db.DBox(0, 0, width, height).to_itype(layout.dbu)
outline = None
others = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    box = top.bbox_per_layer(index)
    if box.empty():
        continue
    label = drawn.get((info.layer, info.datatype))
    if label == "DIEAREA":
        outline = box
    elif die.contains(box.p1) and die.contains(box.p2):
        continue
    elif label is None:
        others.append(f"{info.layer}/{info.datatype} {box.to_dtype(layout.dbu)}")
    else:
        sys.exit(f"{label} reaches {box.to_dtype(layout.dbu)}, outside the die")
if outline != die:
    sys.exit(f"die area {outline}, the database's {die} (in database units)")

if name == "imsic_top":
    partition = layout.cell("imsic_cluster")
    if partition is None:
        sys.exit("no imsic_cluster cell")
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == partition.cell_index())
    if placed != 4:
        sys.exit(f"{placed} imsic_cluster instances, not 4")
    if partition.is_empty():
        sys.exit("imsic_cluster has no layout")
print(f"handoff: {name}.gds die {width:.3f} x {height:.3f} um, {layout.cells()} cells")
for other in others:
    print(f"handoff: {name}.gds note: layer {other}, outside the die, is not in the platform's layer map")
EOF

  grep -h "^handoff: [^r]" "$work"/check_*.log
}

for revision in $revisions; do
  for level in imsic_cluster imsic_top; do
    run=$(run_folder "$level" "$revision")
    out=$out_root/$level/$revision
    work=$out_root/logs/$level/$revision

    # Macros of the level, the partition by its hand-off views
    partition=$out_root/imsic_cluster/$revision
    if [ "$level" = imsic_cluster ]; then
      macro_lefs="$platform/lef/fakeram_256x128.lef"
      macro_libs="$platform/lib/NLDM/fakeram_256x128.lib"
      clocks="clk"
    else
      [ -s "$partition/imsic_cluster.lef" ] || fail "no hand-off views of imsic_cluster $revision in $partition"
      macro_lefs="$platform/lef/fakeram7_2048x39.lef $platform/lef/fakeram7_256x32.lef $partition/imsic_cluster.lef"
      macro_libs="$platform/lib/NLDM/fakeram7_2048x39.lib $platform/lib/NLDM/fakeram7_256x32.lib $partition/imsic_cluster_slow.lib"
      clocks="clk ctl_clk"
    fi
    level_env=(DESIGN_NAME=$level RUN_DIR=$run SDC_FILE=$root/constraints/$level.sdc
      MACRO_LEFS="$macro_lefs" MACRO_LIBS="$macro_libs" HANDOFF_OUT=$out HANDOFF_WORK=$work)

    if [ "$check_only" = 0 ]; then
      echo "handoff: $level $revision from $run"
      write_views
    else
      echo "handoff: $level $revision in $out"
    fi
    check_views
  done
done

if [ "$check_only" = 1 ]; then
  exit 0
fi

cat > "$out_root/README" <<EOF
Hand-off views of imsic_cluster and imsic_top, by scripts/handoff.sh ('make handoff').
Each LEVEL/REVISION folder holds the GDS, the abstract LEF, Liberty at SS (slow), TT (typical)
and FF (fast), the netlist of the final database without taps, decaps and fillers, SPEF, and
the SDC of the func and shift modes, which reads without any environment variable.
The three SPEF files of a level are copies of one extraction: the ASAP7 extraction rules hold a
single RC model, which the flow and sign-off apply at every corner.
The SRAM Liberty views are typical-only and serve every corner, and the SDC derates their cells by 10%.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
Logs and read-back checks are in logs/.
EOF

echo "handoff: written"
find "$out_root" -path "$out_root/logs" -prune -o -type f -printf '%12s  %P\n' | sort -k2
