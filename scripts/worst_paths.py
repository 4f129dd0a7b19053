#!/usr/bin/env python3
"""Worst path of OpenSTA path reports (report_checks -format full), for run
records: start, end, group, slack, and the main stages of the path (launch
clock arrival at the start point, or at the reference pin of an input
port's delay, that delay, data path, capture clock arrival at the end
point, the library's setup or hold time, uncertainty and reconvergence
pessimism).

    scripts/worst_paths.py [--excerpt FILE] REPORT...

Prints one line of figures per report, in ps. --excerpt writes each worst
path as it stands in its report. A report with no path, a path without its
slack, its arrival or its required time, or a line of the path that is not
understood fails the run (exit 1): the script never reports a figure that
it did not read.
"""
import argparse
import re
import sys

NUMBER = r"-?\d+\.\d+"
# Fanout, cap, slew, delay, time, edge, description (cells and nets)
POINT = re.compile(rf"^\s*(?:\d+\s+)?(?:{NUMBER}\s+){{0,2}}({NUMBER})\s+({NUMBER})\s*([\^v])?\s*(.*)$")


class ReportError(Exception):
    pass


def blocks(text):
    """Path blocks of a report, each as its list of lines"""
    parts = re.split(r"(?m)^(?=Startpoint: )", text)
    return [part.splitlines() for part in parts if part.startswith("Startpoint: ")]


def name_after(lines, key):
    """A start or end point's name, which may continue on the next line"""
    for index, line in enumerate(lines):
        if line.startswith(key):
            return line[len(key):].strip()
    raise ReportError(f"no '{key}' line")


def parse(lines, source):
    start_line = name_after(lines, "Startpoint:")
    port = "(input port" in start_line
    start = start_line.split(" (")[0]
    end = name_after(lines, "Endpoint:")
    group = name_after(lines, "Path Group:")
    kind = name_after(lines, "Path Type:")
    if kind not in ("max", "min"):
        raise ReportError(f"{source}: path type '{kind}' is neither max nor min")
    slack = arrival = required = None
    values = {}
    section = "header"
    launch = capture = edge = None
    stages = 0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(("Startpoint:", "Endpoint:", "Path Group:", "Path Type:", "Fanout", "---")) or not stripped:
            continue
        if stripped.startswith("(") and section == "header":
            continue
        match = re.match(rf"^({NUMBER})\s+slack \((MET|VIOLATED)\)$", stripped)
        if match:
            slack = float(match.group(1))
            continue
        match = re.match(rf"^({NUMBER})\s+data (arrival|required) time$", stripped)
        if match:
            if match.group(2) == "arrival":
                arrival = float(match.group(1)) if arrival is None else arrival
                section = "required"
            elif required is None:
                required = float(match.group(1))
            continue
        match = POINT.match(line)
        if not match:
            raise ReportError(f"{source}: line not understood: {line!r}")
        delay, time, _, description = match.groups()
        if section == "header":
            section = "arrival"
        if section == "arrival":
            if launch is None and description == "input external delay":
                # A port's delay counts from its reference clock arrival
                launch = float(time) - float(delay)
                values["input external delay"] = float(delay)
            elif launch is None and (description.startswith(start + "/") or description.startswith(start + " (in)")):
                launch = float(time)
            elif launch is not None and re.search(r"/\S+ \(\S+\)$", description) and not description.startswith(start + "/"):
                stages += 1
        else:
            if description.startswith("clock ") and description.endswith("edge)"):
                edge = float(time)
            elif description.startswith(end + "/"):
                capture = float(time)
            elif description in ("clock uncertainty", "clock reconvergence pessimism",
                                 "library setup time", "library hold time", "library recovery time",
                                 "library removal time", "output external delay", "max_delay", "min_delay"):
                values[description] = float(delay)
    for label, value in (("slack", slack), ("data arrival time", arrival), ("data required time", required)):
        if value is None:
            raise ReportError(f"{source}: path from {start} to {end} has no {label}")
    # An input port whose delay counts from a reference pin, with no input
    # delay line of its own (a -min delay of 0), shows no point where the
    # clock ends and the data begin: launch and data path stay unknown.
    if launch is None and not port:
        raise ReportError(f"{source}: path from {start} to {end} has no launch point")
    return {
        "start": start_line if port else start, "end": end, "group": group, "type": kind, "slack": slack,
        "launch": launch, "data": None if launch is None else arrival - launch - values.get("input external delay", 0.0),
        "capture": None if capture is None or edge is None else capture - edge,
        "values": values, "stages": None if launch is None else stages, "lines": lines,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--excerpt", help="file for the worst paths as they stand in their reports")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    excerpts = []
    failed = False
    for report in args.reports:
        try:
            with open(report) as handle:
                paths = [parse(block, report) for block in blocks(handle.read())]
            if not paths:
                raise ReportError(f"{report}: no path")
        except (OSError, ReportError) as error:
            print(f"WORST FAIL {error}")
            failed = True
            continue
        worst = min(paths, key=lambda path: path["slack"])
        ps = lambda value: "n/a" if value is None else f"{value * 1000:+.1f}"
        extra = ", ".join(f"{name} {ps(value)}" for name, value in worst["values"].items())
        print(f"{report}: {worst['type']} slack {ps(worst['slack'])} ps, group {worst['group']}, "
              f"from {worst['start']} to {worst['end']}; launch clock {ps(worst['launch'])}, "
              f"data path {ps(worst['data'])} in {'n/a' if worst['stages'] is None else worst['stages']} cells, "
              f"capture clock {ps(worst['capture'])}; {extra}")
        excerpts.append(f"# {report}\n" + "\n".join(worst["lines"]).rstrip() + "\n")
    if args.excerpt:
        with open(args.excerpt, "w") as handle:
            handle.write("\n".join(excerpts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
