#!/usr/bin/env python3
"""Tables of a release record, in reStructuredText, from one make signoff's
build folder:

- the flow's final stage (reports/final.summary, one session per mode and
  corner) beside sign-off's report.json: worst setup at SS and hold at FF
  of the func mode, for each level and revision;
- base against final revision for each level: utilization by the
  specification's measure without and with the spare cells, cells, setup
  WNS at SS, hold WNS at FF, TNS, SLVT share, static IR drop, clock slew and
  port skew, and the spare cells.

    scripts/release_figures.py [--build build] [--levels imsic_cluster imsic_top]

It reads, for each level and revision:
  BUILD/signoff/LEVEL-REVISION/report.json      sign-off's figures and items
  BUILD/LEVEL/REVISION/reports/final.summary    the flow's final stage
  BUILD/owncheck/signoff/REVISION/figures_LEVEL.log   the own figures (SLVT)
  BUILD/owncheck/release_figures/LEVEL_REVISION.check the floorplan check
      (make -s LEVEL-check REVISION=REVISION), for utilization with spares
A missing file or a figure that is not found fails the script (exit 1), and
nothing is printed in place of it.
"""
import argparse
import json
import re
import sys

REVISIONS = ("base", "final")
NAMES = {"imsic_cluster": "partition", "imsic_top": "top"}


class Missing(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error.strerror}")


def find(pattern, text, source):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        raise Missing(f"{source}: no match for {pattern!r}")
    return match


def gather(build, level, revision):
    source = f"{build}/signoff/{level}-{revision}/report.json"
    report = json.loads(read(source))
    figures = report["figures"]

    def figure(name):
        if name not in figures:
            raise Missing(f"{source}: no figure {name}")
        return figures[name]

    checks = report["checks"]
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    ir = {}
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        if match:
            ir[match.group(1)] = float(find(r"^([0-9.]+) %", item["text"], source).group(1))
    if set(ir) != {"VDD", "VSS"}:
        raise Missing(f"{source}: IR drop items of VDD and VSS not found")

    summary_file = f"{build}/{level}/{revision}/reports/final.summary"
    summary = read(summary_file)
    flow = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            match = find(rf"^final: {mode} {corner} setup wns (-?[0-9.]+) ps, tns (-?[0-9.]+) ns, hold wns (-?[0-9.]+) ps$",
                         summary, summary_file)
            flow[mode, corner] = tuple(float(value) for value in match.groups())

    figures_file = f"{build}/owncheck/signoff/{revision}/figures_{level}.log"
    own = read(figures_file)
    slvt = float(find(r"^slvt_share_pct\s+([0-9.]+)", own, figures_file).group(1))
    find(rf"^FIGURES PASS {level} {revision}$", own, figures_file)

    check_file = f"{build}/owncheck/release_figures/{level}_{revision}.check"
    check = read(check_file)
    find(rf"^check_floorplan: {level} passed$", check, check_file)
    floorplan = dict(re.findall(r"^check_floorplan: (\w+) = (.+)$", check, flags=re.M))
    for name in ("utilization_pct", "utilization_with_spares_pct", "spare_groups", "spare_share_pct", "spare_farthest_um"):
        if name not in floorplan:
            raise Missing(f"{check_file}: no {name}")
    # The check's make output holds the partition's stages before the top's,
    # so the level's own spare stage is the last one reported.
    spare_lines = re.findall(r"^spares: (\d+) groups, (\d+) cells", check, flags=re.M)
    if not spare_lines or int(spare_lines[-1][0]) != int(floorplan["spare_groups"]):
        raise Missing(f"{check_file}: no spare stage line with the check's {floorplan['spare_groups']} groups")
    spare_cells = int(spare_lines[-1][1])

    return {
        "verdict": report["verdict"], "passed": passed,
        "setup": figure("setup_slack_func_SS_ns") * 1000, "hold": figure("hold_slack_func_FF_ns") * 1000,
        "flow": flow, "synth_cells": figure("synth_cells"), "placed_cells": figure("placed_cells"),
        "cell_area": figure("cell_area_um2"), "clock_slew": figure("clock_slew_ps"),
        "port_skew": figure("port_skew_ns") * 1000, "ir": ir, "slvt": slvt, "power": figure("power_mw"),
        "utilization": float(floorplan["utilization_pct"]),
        "utilization_spares": float(floorplan["utilization_with_spares_pct"]),
        "spare_groups": int(floorplan["spare_groups"]), "spare_cells": spare_cells,
        "spare_share": float(floorplan["spare_share_pct"]), "spare_farthest": float(floorplan["spare_farthest_um"]),
    }


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def signed(value):
    return f"{value:+.1f} ps"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", default="build")
    parser.add_argument("--levels", nargs="+", default=["imsic_cluster", "imsic_top"], choices=sorted(NAMES))
    args = parser.parse_args()
    data = {}
    try:
        for level in args.levels:
            for revision in REVISIONS:
                data[level, revision] = gather(args.build, level, revision)
    except (Missing, json.JSONDecodeError, KeyError) as error:
        print(f"RELEASE FIGURES FAIL {error}")
        return 1

    rows = []
    for level in args.levels:
        for revision in REVISIONS:
            item = data[level, revision]
            rows.append([f"{NAMES[level]}, {revision}", signed(item["flow"]["func", "SS"][0]), signed(item["setup"]),
                         signed(item["flow"]["func", "FF"][2]), signed(item["hold"])])
    print(table(["level, revision", "setup at SS, flow", "setup at SS, sign-off", "hold at FF, flow",
                 "hold at FF, sign-off"], rows))

    for level in args.levels:
        base, final = data[level, "base"], data[level, "final"]
        def both(render):
            return [render(base), render(final)]
        rows = [
            ["utilization, placed, without spares (quoted)", *both(lambda d: f"{d['utilization']:.2f}%")],
            ["utilization, placed, with spares", *both(lambda d: f"{d['utilization_spares']:.2f}%")],
            ["spare groups, cells (share of the level's cells)",
             *both(lambda d: f"{d['spare_groups']}, {d['spare_cells']} ({d['spare_share']:.2f}%)")],
            ["farthest point of the rows from a spare group", *both(lambda d: f"{d['spare_farthest']:.1f} um")],
            ["cells at synthesis / placed and routed (spares included)",
             *both(lambda d: f"{d['synth_cells']:,} / {d['placed_cells']:,}")],
            ["standard-cell area", *both(lambda d: f"{d['cell_area']:,.1f} um2")],
            ["setup WNS at SS (func)", *both(lambda d: signed(d["setup"]))],
            ["hold WNS at FF (func)", *both(lambda d: signed(d["hold"]))],
            ["worst TNS of the flow's final stage (func and shift at SS, TT, FF)",
             *both(lambda d: f"{min(value[1] for value in d['flow'].values()):.2f} ns")],
            ["SLVT share of the cells", *both(lambda d: f"{d['slvt']:.1f}%")],
            ["static IR drop, VDD / VSS", *both(lambda d: f"{d['ir']['VDD']:.2f}% / {d['ir']['VSS']:.2f}%")],
            ["clock slew at TT / port skew at SS", *both(lambda d: f"{d['clock_slew']:.1f} ps / {d['port_skew']:.1f} ps")],
            ["power on the workload", *both(lambda d: f"{d['power']:.2f} mW")],
            ["sign-off", *both(lambda d: f"SIGNOFF {d['verdict']}, {d['passed']} checks passed")],
        ]
        print(f"{NAMES[level]}:\n")
        print(table(["figure", "base revision", "final revision"], rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
