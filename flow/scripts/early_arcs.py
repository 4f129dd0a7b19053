#!/usr/bin/env python3
"""Finish a partition's timing view from its own timing: derated input
constraints, and an early view whose clock-to-output arcs come from the
earliest paths.

write_timing_model writes one rising_edge arc per output, from the latest
path to it, and the top then reads hold on that pin as if the earliest path
were as late: P14's flat timing missed hold by 40.7 ps at FF from
u_cfg_port.ready (185.8 ps from the clock pin) where the view gave 265.9.
It also writes the inputs' setup and hold constraints without the SDC's
derates, which the top does not apply to a constraint: the hold of
hart_req_wdata[10] at FF is 72.2 ps in the model and 83.3 ps derated, and
P14's flat timing read that input path 15 ps worse than the top did.

Usage: early_arcs.py MODEL.lib OUTPUTS.tsv INPUTS.tsv VIEW.lib EARLY.lib

OUTPUTS.tsv: per output port, the name, the latest and the earliest arrival
in ps from the clock pin, at the load of the level's SDC, without derates.
INPUTS.tsv: per input port, the name, the setup and the hold constraint in
ps against the clock pin, derated as the SDC derates, without uncertainty
("none" for an input without paths of that kind).

VIEW.lib is MODEL.lib with each input's setup_rising and hold_rising
constraints raised to the derated ones (a constraint is never lowered).
EARLY.lib is VIEW.lib with each output's rising_edge arc lowered by the
difference between the latest and the earliest arrival in its delay tables;
transition tables and everything else stay as written. The top's flow reads
EARLY.lib for hold (read_liberty -min) beside VIEW.lib for setup (-max).

Fails on an arc or a constraint without its line, a line that names no such
pin, an earliest arrival after the latest, or a table that it cannot read.
"""
import re
import sys


def fail(message):
    sys.stderr.write(f"early_arcs: {message}\n")
    sys.exit(1)


def read_table(path, what):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected a name and {what}, got {line.strip()!r}")
            name = fields[0]
            try:
                values = tuple(None if field == "none" else float(field) for field in fields[1:])
            except ValueError:
                fail(f"{path}:{number}: not numbers: {line.strip()!r}")
            if name in rows:
                fail(f"{path}:{number}: {name} given twice")
            rows[name] = values
    return rows


VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')


def rewrite_values(lines, pin, tables, change):
    """The group's lines with each value of the named tables changed."""
    out = []
    table = None
    for line in lines:
        match = re.match(r"\s*(\w+)\s*\(", line)
        if match and match.group(1) != "values" and match.group(1) != "index_1":
            table = match.group(1)
        match = VALUES.match(line.rstrip("\n"))
        if match and table in tables:
            try:
                numbers = [float(value) for value in match.group(2).split(",")]
            except ValueError:
                fail(f"pin {pin}: cannot read the table {match.group(2)!r}")
            numbers = [change(value) for value in numbers]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + match.group(3) + "\n"
        out.append(line)
    return out


def main():
    if len(sys.argv) != 6:
        fail("usage: early_arcs.py MODEL.lib OUTPUTS.tsv INPUTS.tsv VIEW.lib EARLY.lib")
    model, outputs_path, inputs_path, view_path, early_path = sys.argv[1:]
    outputs = read_table(outputs_path, "the latest and the earliest arrival")
    inputs = read_table(inputs_path, "the setup and the hold constraint")
    for name, (latest, earliest) in outputs.items():
        if latest is None or earliest is None:
            fail(f"{name} lacks its latest or its earliest arrival")
        if earliest > latest + 1e-6:
            fail(f"{name} arrives earliest at {earliest} after its latest {latest}")
    with open(model) as handle:
        lines = handle.readlines()

    view, early = [], []
    arcs, constrained = set(), set()
    raised = 0
    constraint_count = 0
    largest = 0.0
    pin = None
    direction = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pin is not None:
            direction = match.group(1)
        if not re.match(r"\s*timing\(\)\s*\{", line):
            view.append(line)
            early.append(line)
            index += 1
            continue
        depth = 0
        group = []
        while True:
            if index >= len(lines):
                fail(f"pin {pin}: a timing group does not end")
            group.append(lines[index])
            depth += lines[index].count("{") - lines[index].count("}")
            index += 1
            if depth == 0:
                break
        text = "".join(group)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
        kind = kind.group(1) if kind else None
        if direction == "output" and kind == "rising_edge":
            if pin not in outputs:
                fail(f"output {pin} has a clock-to-output arc but no arrivals")
            if pin in arcs:
                fail(f"output {pin} has more than one clock-to-output arc")
            if len(re.findall(r"\bvalues\(", text)) != 4:
                fail(f"output {pin}: expected two delay and two transition tables")
            latest, earliest = outputs[pin]
            shift = latest - earliest
            lowered = rewrite_values(group, pin, {"cell_rise", "cell_fall"}, lambda value: value - shift)
            for lowered_line in lowered:
                match = VALUES.match(lowered_line.rstrip("\n"))
                if match and min(float(value) for value in match.group(2).split(",")) < 0:
                    fail(f"output {pin}: the early arc would fall below zero")
            lowered.insert(1, f"        /* from the earliest path, {shift:.3f} ps before the latest */\n")
            view.extend(group)
            early.extend(lowered)
            arcs.add(pin)
            largest = max(largest, shift)
        elif direction == "input" and kind in ("setup_rising", "hold_rising"):
            if pin not in inputs:
                fail(f"input {pin} has a {kind} constraint but no derated one")
            setup, hold = inputs[pin]
            bound = setup if kind == "setup_rising" else hold
            if bound is None:
                fail(f"input {pin} has a {kind} constraint but no path of that kind")
            if len(re.findall(r"\bvalues\(", text)) not in (1, 2):
                fail(f"input {pin}: expected a rise or a fall {kind} constraint, or both")

            def raise_to(value, bound=bound):
                nonlocal raised
                if bound > value:
                    raised += 1
                    return bound
                return value

            group = rewrite_values(group, pin, {"rise_constraint", "fall_constraint"}, raise_to)
            constraint_count += len(re.findall(r"\bvalues\(", text))
            view.extend(group)
            early.extend(group)
            constrained.add(pin)
        else:
            view.extend(group)
            early.extend(group)

    unused = sorted(set(outputs) - arcs)
    if unused:
        fail(f"{len(unused)} arrivals name no output with a clock-to-output arc, such as {unused[0]}")
    unused = sorted(set(inputs) - constrained)
    if unused:
        fail(f"{len(unused)} constraints name no constrained input, such as {unused[0]}")
    if not arcs or not constrained:
        fail("the model has no clock-to-output arc or no input constraint")
    with open(view_path, "w") as handle:
        handle.writelines(view)
    with open(early_path, "w") as handle:
        handle.writelines(early)
    print(f"early_arcs: {len(arcs)} outputs with an early arc (largest difference {largest:.1f} ps), "
          f"{raised} of {constraint_count} input constraints raised to their derated values")


if __name__ == "__main__":
    main()
