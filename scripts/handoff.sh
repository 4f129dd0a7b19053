#!/usr/bin/env bash
# Hand-off views of both levels and revisions, into build/handoff/LEVEL/REVISION
# (--check reads back the views already there, --self-test runs the read-back
# check on bad inputs)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

action=write
case "${1:-}" in
  "") ;;
  --check) action=check ;;
  --self-test) action=self-test ;;
  *)
    echo "handoff: FAIL unknown argument $1" >&2
    exit 2
    ;;
esac

platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
revisions=${HANDOFF_REVISIONS:-base final}
threads=${NUM_CORES:-4}
time_limit=${HANDOFF_TIMEOUT:-3600}
# Sign-off's run folders, one for each level and revision (LEVEL-REVISION)
signoff_runs=${SIGNOFF_RUNS:-build/signoff}
# Largest difference from sign-off's slack that the read-back accepts
# (Integration notes, section "Hand-off views")
tolerance_ps=2.0
modes="func shift"
corners="slow typical fast"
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

  # Constraints, one mode and corner a session
  for mode in $modes; do
    for corner in $corners; do
      session openroad "$work/sdc_${mode}_$corner.log" "${level_env[@]}" HANDOFF_STEP=sdc SDC_MODE=$mode \
        HANDOFF_CORNER=$corner
    done
  done
}

# Read-back timing of one mode and corner, from the SDC given
time_views() {
  local mode=$1 corner=$2 sdc=$3 log=$4
  shift 4
  session openroad "$log" "${level_env[@]}" HANDOFF_STEP=link HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
    HANDOFF_SDC="$sdc" HANDOFF_CLOCKS="$clocks" "$@"
  read_cleanly "$log" "${level}_$corner.spef"
  read_cleanly "$log" "$(basename "$sdc")"
}

# Read-back slacks against sign-off's for the level and revision. Each
# argument is a log of time_views. Fails on a slack below zero, a difference
# beyond the tolerance, a missing figure or a sign-off run of other inputs.
compare_signoff() {
  local report=$1
  shift
  timeout "$time_limit" "$python" - "$report" "$level" "$revision" "$run/final.odb" "constraints/$level.sdc" \
    "$tolerance_ps" "$@" <<'EOF'
import hashlib
import json
import re
import sys

report_path, level, revision, odb, sdc, tolerance = sys.argv[1:7]
tolerance = float(tolerance)
logs = sys.argv[7:]
failures = [] if logs else ["no read-back to compare"]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


try:
    with open(report_path) as file:
        report = json.load(file)
except (OSError, ValueError) as error:
    sys.exit(f"handoff: FAIL no sign-off report to compare with: {error}")

# Sign-off must have judged this database under these constraints.
inputs = report.get("inputs", {})
for key, path in ((f"build/{level}/{revision}/final.odb", odb), (sdc, sdc)):
    if key not in inputs:
        failures.append(f"{report_path} lists no input {key}")
    elif inputs[key] != digest(path):
        failures.append(f"sign-off judged another {key} than {path}")

corner_names = {"slow": "SS", "typical": "TT", "fast": "FF"}
pattern = re.compile(r"^handoff: timing (\w+) (\w+) setup (-?[\d.]+) ps, hold (-?[\d.]+) ps$")
figures = report.get("figures", {})
print(f"handoff: {level} {revision} slack read back and from sign-off ({report_path}), ps")
print(f"handoff: {'mode':6} {'corner':7} {'check':5} {'read back':>10} {'sign-off':>10} {'difference':>10}")
for log in logs:
    found = [match for line in open(log) if (match := pattern.match(line.strip()))]
    if len(found) != 1:
        failures.append(f"{log} holds {len(found)} timing lines, not one")
        continue
    mode, corner, setup, hold = found[0].groups()
    for check, value in (("setup", float(setup)), ("hold", float(hold))):
        key = f"{check}_slack_{mode}_{corner_names[corner]}_ns"
        if key not in figures:
            failures.append(f"no sign-off figure {key} in {report_path}")
            continue
        signoff = figures[key] * 1000
        difference = round(value - signoff, 2) + 0.0
        print(f"handoff: {mode:6} {corner:7} {check:5} {value:10.2f} {signoff:10.2f} {difference:+10.2f}")
        if value < 0:
            failures.append(f"{check} in {mode} at {corner} reads back negative, {value:.2f} ps")
        if abs(difference) > tolerance:
            failures.append(f"{check} in {mode} at {corner} reads back {value:.2f} ps, "
                            f"{difference:+.2f} ps from sign-off's {signoff:.2f} ps")
for failure in failures:
    print(f"handoff: FAIL {failure}")
sys.exit(1 if failures else 0)
EOF
}

check_views() {
  local expected=("$level.gds" "$level.lef" "$level.v")
  for corner in $corners; do
    expected+=("${level}_$corner.lib" "${level}_$corner.spef")
    if [ "$level" = imsic_cluster ]; then
      expected+=("${level}_${corner}_early.lib")
    fi
    for mode in $modes; do
      expected+=("${level}_${mode}_$corner.sdc")
    done
  done
  for view in "${expected[@]}"; do
    [ -s "$out/$view" ] || fail "$out/$view was not written or is empty"
  done
  for file in ports.txt supplies.txt cells.txt die.txt; do
    [ -s "$work/$file" ] || fail "$work/$file is missing; write the views again"
  done
  rm -f "$work"/check_*.log "$work"/check_*.rpt

  # Constraints that read on their own
  for mode in $modes; do
    for corner in $corners; do
      if grep -nE "^ *source |::env|\\\$env\\(|-reference_pin" "$out/${level}_${mode}_$corner.sdc" >&2; then
        fail "${level}_${mode}_$corner.sdc is not standalone"
      fi
    done
  done

  session openroad "$work/check_lef.log" "${level_env[@]}" HANDOFF_STEP=lef
  session sta "$work/check_liberty.log" "${level_env[@]}" HANDOFF_STEP=liberty

  # Every mode at every corner from the delivered files alone, against sign-off
  local timing_logs=()
  for mode in $modes; do
    for corner in $corners; do
      time_views "$mode" "$corner" "$out/${level}_${mode}_$corner.sdc" "$work/check_${mode}_$corner.log"
      timing_logs+=("$work/check_${mode}_$corner.log")
    done
  done
  compare_signoff "$signoff_runs/$level-$revision/report.json" "${timing_logs[@]}" | tee "$work/check_signoff.txt" \
    || fail "$level $revision does not read back as sign-off timed it, see $work/check_signoff.txt"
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

  grep -h "^handoff: [^r]" "$work"/check_*.log | awk '!seen[$0]++'
}

# Folders, macros and clocks of a level and revision
select_level() {
  level=$1
  revision=$2
  run=$(run_folder "$level" "$revision")
  out=$out_root/$level/$revision
  work=$out_root/logs/$level/$revision

  # The partition by its hand-off views
  local partition=$out_root/imsic_cluster/$revision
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
}

# The read-back check on bad inputs (tests/cases/handoff_*), made from the
# top's written views. Each must fail for its own reason, and the delivered
# SDC must pass beside them.
self_test() {
  command -v jq > /dev/null || fail "jq is not installed"
  select_level imsic_top "${revisions%% *}"
  [ -s "$out/$level.v" ] || fail "no hand-off views of $level $revision in $out, run make handoff first"
  local cases=$out_root/logs/self_test
  rm -rf "$cases"
  mkdir -p "$cases"
  cp "$work/cells.txt" "$cases/"
  local report=$signoff_runs/$level-$revision/report.json
  local wrong=0

  expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$cases/$name.txt" 2>&1; then
      echo "handoff: self-test $name was not caught, see $cases/$name.txt"
      wrong=1
    elif grep -Eq "$pattern" "$cases/$name.txt"; then
      echo "handoff: self-test $name fails as it must: $(grep -m 1 'FAIL' "$cases/$name.txt")"
    else
      echo "handoff: self-test $name failed for another reason, see $cases/$name.txt"
      wrong=1
    fi
  }

  # The delivered shift SDC at SS
  time_views shift slow "$out/${level}_shift_slow.sdc" "$cases/good.log" HANDOFF_WORK="$cases"
  if compare_signoff "$report" "$cases/good.log" > "$cases/good.txt" 2>&1; then
    echo "handoff: self-test good passes"
  else
    echo "handoff: self-test good fails, see $cases/good.txt"
    wrong=1
  fi

  # scan_en held at the port again
  cat "$out/${level}_shift_slow.sdc" tests/cases/handoff_case_at_port.sdc > "$cases/${level}_shift_slow_case_at_port.sdc"
  time_views shift slow "$cases/${level}_shift_slow_case_at_port.sdc" "$cases/case_at_port.log" HANDOFF_WORK="$cases"
  expect_failure case_at_port "reads back negative" compare_signoff "$report" "$cases/case_at_port.log"

  # Loosened uncertainty, every slack above sign-off's by more than the tolerance
  cat "$out/${level}_func_slow.sdc" tests/cases/handoff_loose.sdc > "$cases/${level}_func_slow_loose.sdc"
  time_views func slow "$cases/${level}_func_slow_loose.sdc" "$cases/loose.log" HANDOFF_WORK="$cases"
  expect_failure loose "from sign-off's" compare_signoff "$report" "$cases/loose.log"
  if grep -q "negative" "$cases/loose.txt"; then
    echo "handoff: self-test loose reads back negative, so it does not test the tolerance alone"
    wrong=1
  fi

  # A sign-off report without the figure
  mkdir -p "$cases/no_figure/$level-$revision"
  jq -f tests/cases/handoff_no_figure.jq "$report" > "$cases/no_figure/$level-$revision/report.json" \
    || fail "cannot write the report without the figure"
  expect_failure no_figure "no sign-off figure" compare_signoff "$cases/no_figure/$level-$revision/report.json" \
    "$cases/good.log"

  [ "$wrong" = 0 ] || fail "the self-test of the read-back check did not go as it must"
  echo "handoff: self-test passed"
}

if [ "$action" = self-test ]; then
  self_test
  exit 0
fi

for revision in $revisions; do
  for level in imsic_cluster imsic_top; do
    select_level "$level" "$revision"
    if [ "$action" = write ]; then
      echo "handoff: $level $revision from $run"
      write_views
    else
      echo "handoff: $level $revision in $out"
    fi
    check_views
  done
done

if [ "$action" = check ]; then
  exit 0
fi

cat > "$out_root/README" <<EOF
Hand-off views of imsic_cluster and imsic_top, by scripts/handoff.sh ('make handoff').
Each LEVEL/REVISION folder holds the GDS, the abstract LEF, Liberty at SS (slow), TT (typical)
and FF (fast), the netlist of the final database without taps, decaps and fillers, SPEF, and
an SDC for each mode (func, shift) and corner, LEVEL_MODE_CORNER.sdc. An SDC reads without any
environment variable and holds the port budgets as numbers of its own corner, so each corner
is timed with its own SDC, Liberty and SPEF.
The three SPEF files of a level are copies of one extraction: the ASAP7 extraction rules hold a
single RC model, which the flow and sign-off apply at every corner.
The SRAM Liberty views are typical-only and serve every corner, and the SDC derates their cells by 10%.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.
Logs and read-back checks are in logs/.
EOF

echo "handoff: written"
find "$out_root" -path "$out_root/logs" -prune -o -type f -printf '%12s  %P\n' | sort -k2
