# Targets of a level that sign-off does not measure, run by make cluster-figures or top-figures,
# which give it DESIGN_NAME, REVISION and the level's flow settings, as for check_floorplan.py.

import os
import re
import subprocess
import sys

import odb

SLVT_MAX_PCT = 35.0
BALANCE_MAX_PS = 30.0

design = os.environ.get("DESIGN_NAME", "")
revision = os.environ.get("REVISION", "base")
run_dir = f"build/{design}/{revision}"
final_odb = os.environ.get("FIGURES_ODB", f"{run_dir}/final.odb")
placed_odb = os.environ.get("FIGURES_PLACED_ODB", f"{run_dir}/5_4_detail_place.odb")
flat_dir = os.environ.get("FIGURES_FLAT", f"build/owncheck/flat/{revision}")

rows = []
failures = []
notes = []


def row(name, value, target, ok):
    rows.append((name, value, target, "ok" if ok else "MISSED"))
    if not ok:
        failures.append(f"{name} is {value}, target {target}")


def cannot_run(message):
    print(f"FIGURES FAIL cannot run: {message}")
    sys.exit(2)


if design not in ("imsic_cluster", "imsic_top"):
    cannot_run(f"unknown design '{design}'")
for path in (final_odb, placed_odb):
    if not os.path.exists(path):
        cannot_run(f"no database {path}")

# Utilization, channels and outline
# The plan measures utilization on the placed database before the clock
# tree, so the floorplan check runs there and its own targets apply.
check = subprocess.run(["openroad", "-python", "-exit", "scripts/check_floorplan.py"],
                       env=dict(os.environ, CHECK_ODB=placed_odb), capture_output=True, text=True)
figures = dict(re.findall(r"^check_floorplan: (\w+) = (.+)$", check.stdout, flags=re.M))
if not re.search(rf"^check_floorplan: {design} (passed|FAILED)$", check.stdout, flags=re.M):
    cannot_run(f"the floorplan check did not finish: {(check.stdout + check.stderr).strip().splitlines()[-1:]}")
for message in re.findall(r"^check_floorplan: FAIL (.+)$", check.stdout, flags=re.M):
    failures.append(f"floorplan check: {message}")
floorplan_ok = check.returncode == 0
if "utilization_pct" not in figures:
    cannot_run("the floorplan check gave no utilization")
if design == "imsic_cluster":
    goal = {"base": 52, "final": 56}.get(revision, "?")
    rows.append(("utilization_pct (placed)", figures["utilization_pct"], f"{goal} +- 2, floorplan check",
                 "ok" if floorplan_ok else "MISSED"))
else:
    rows.append(("utilization_pct (placed)", figures["utilization_pct"], "", ""))
for name, value in sorted(figures.items()):
    if name.startswith("channel_"):
        rows.append((name, value, "<= 10", "ok" if float(value) <= 10.0 else "MISSED"))
if design == "imsic_top":
    width, height = (float(part) for part in figures["die_um"].split(" x "))
    rows.append(("aspect", f"{width / height:.2f}", "about 1.6", "ok" if floorplan_ok else "MISSED"))

# Threshold-voltage mix of the level's own standard cells, taps and other
# physical-only cells left out
db = odb.dbDatabase.create()
odb.read_db(db, final_odb)
block = db.getChip().getBlock()
counts = {"L": 0, "SL": 0, "R": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
            or re.match(r"(TAPCELL|DECAP|FILL)", master.getName()):
        continue
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master.getName())
    if match is None:
        cannot_run(f"cell {master.getName()} has no threshold-voltage suffix")
    counts[match.group(1)] += 1
total = sum(counts.values())
if total == 0:
    cannot_run(f"no standard cells in {final_odb}")
share = 100.0 * counts["SL"] / total
row("slvt_share_pct", f"{share:.1f}", f"<= {SLVT_MAX_PCT:.0f}", share <= SLVT_MAX_PCT)
rows.append(("cells (L / SL / R)", f"{counts['L']} / {counts['SL']} / {counts['R']}", "", ""))

# Clock figures of both levels, at the top, from the flat timing run
for corner in ("SS", "TT", "FF") if design == "imsic_top" else ():
    summary = f"{flat_dir}/func_{corner}/summary.txt"
    arrivals = f"{flat_dir}/func_{corner}/clock_arrival.rpt"
    if not os.path.exists(summary) or not os.path.exists(arrivals):
        cannot_run(f"no flat timing result {summary}; run scripts/flat_timing.sh first")
    with open(summary) as handle:
        text = handle.read()
    if "ideal clocks" in text:
        notes.append(f"clock figures at {corner} not measured: the flat run had ideal clocks")
        continue
    groups = {}
    with open(arrivals) as handle:
        for line in handle.readlines()[1:]:
            group, flops, mean, low, high = line.split()
            groups[group] = (float(mean), float(low), float(high))
    if "top" not in groups or len(groups) != 5:
        cannot_run(f"{arrivals} does not hold the top and four partitions")
    top_mean, top_low, top_high = groups["top"]
    partitions = [value for group, value in groups.items() if group != "top"]
    rows.append((f"{corner} top insertion_ps", f"{top_mean:.1f}", "", ""))
    rows.append((f"{corner} top skew_ps", f"{top_high - top_low:.1f}", "", ""))
    rows.append((f"{corner} partition insertion_ps", f"{sum(p[0] for p in partitions) / 4:.1f}", "", ""))
    rows.append((f"{corner} partition skew_ps", f"{max(p[2] - p[1] for p in partitions):.1f}", "", ""))
    balance = max(abs(p[0] - top_mean) for p in partitions)
    row(f"{corner} balance_ps", f"{balance:.1f}", f"<= {BALANCE_MAX_PS:.0f}", balance <= BALANCE_MAX_PS)

print(f"figures: {design} {revision}, cells from {final_odb}, utilization from {placed_odb}")
print(f"{'figure':32} {'value':>20}  {'target':28} result")
for name, value, target, result in rows:
    print(f"{name:32} {value:>20}  {target:28} {result}")
for message in failures:
    print(f"figures: {message}")
for message in notes:
    print(f"figures: note: {message}")
if failures:
    print(f"FIGURES FAIL {design} {revision}: {len(failures)} targets missed")
    sys.exit(1)
if notes:
    print(f"FIGURES PARTIAL {design} {revision}: {'; '.join(notes)}")
    sys.exit(0)
print(f"FIGURES PASS {design} {revision}")
