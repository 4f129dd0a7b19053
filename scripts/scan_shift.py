#!/usr/bin/env python3
"""Scan shift simulation of one level through every chain, in Icarus."""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "imsic_cluster"
PARTITION_CHAINS = 6
SPARE_CYCLES = 160


class CannotRun(Exception):
    pass


class Failed(Exception):
    pass


# Liberty reader
# Only the cells in use are parsed, each from its own block of the file.

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\')


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(tokens, index):
    """Statements up to the closing brace: (name, args, value or children)."""
    statements = []
    while index < len(tokens) and tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            value = tokens[index + 1].strip('"')
            index += 2
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            statements.append((name, None, value))
        elif tokens[index] == "(":
            args = []
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                children, index = parse_group(tokens, index + 1)
                index += 1
                statements.append((name, args, children))
            else:
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
                statements.append((name, args, None))
        else:
            raise CannotRun(f"Liberty: unexpected token {tokens[index]!r} after {name}")
    return statements, index


def cell_blocks(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 1
            position = match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                if brace is None:
                    raise CannotRun(f"Liberty: cell {name} in {path} is not closed")
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            statements, _ = parse_group(tokenize(text[match.end():position - 1]), 0)
            found[name] = statements
    return found


# Liberty functions use ! or ', * or & or a space, + or |, and ^.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def verilog_expression(function, names):
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if match is None:
            raise CannotRun(f"Liberty: cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()

    def operand(token):
        return token not in ("!", "'", "*", "&", "+", "|", "^", "(", ")")

    out = []
    for number, token in enumerate(tokens):
        previous = tokens[number - 1] if number else None
        # Implicit AND between adjacent operands
        if previous is not None and (operand(previous) or previous in (")", "'")) \
                and (operand(token) or token in ("(", "!")):
            out.append("&")
        if token == "'":
            # Postfix complement of the last operand or bracket
            if out[-1] == ")":
                depth = 0
                for back in range(len(out) - 1, -1, -1):
                    depth += {")": 1, "(": -1}.get(out[back], 0)
                    if depth == 0:
                        out.insert(back, "~")
                        break
            else:
                out.insert(len(out) - 1, "~")
        elif token == "!":
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token in ("0", "1"):
            out.append("1'b" + token)
        elif operand(token):
            if token not in names:
                raise CannotRun(f"Liberty: function {function!r} names unknown {token}")
            out.append(names[token])
        else:
            out.append(token)
    return " ".join(out)


def attributes(statements):
    return {name: value for name, args, value in statements if args is None}


def groups(statements, kind):
    return [(args, value) for name, args, value in statements if name == kind and isinstance(value, list)]


def cell_model(name, statements):
    cell = attributes(statements)
    pins = {}
    for args, body in groups(statements, "pin"):
        for pin in args:
            pins[pin] = attributes(body)
    ports = [pin for pin, attrs in pins.items() if attrs.get("direction") in ("input", "output")]
    inputs = [pin for pin in ports if pins[pin]["direction"] == "input"]
    outputs = [pin for pin in ports if pins[pin]["direction"] == "output"]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    names = {pin: pin for pin in inputs}

    flops = groups(statements, "ff")
    unsupported = [kind for kind in ("latch", "ff_bank", "latch_bank") if groups(statements, kind)]
    if unsupported or len(flops) > 1:
        raise CannotRun(f"no model for cell {name}: {unsupported or 'two ff groups'}")

    gating = cell.get("clock_gating_integrated_cell")
    if gating is not None:
        # The testbench can hold every functional enable low, so that only the
        # test enable opens the gate, and each gate reports a test enable
        # that is not 1 in shift.
        if gating != "latch_posedge_precontrol":
            raise CannotRun(f"no model for clock gate {name} of kind {gating}")
        role = {}
        for pin, attrs in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                if attrs.get(key) == "true":
                    role[key] = pin
        if len(role) != 3:
            raise CannotRun(f"clock gate {name} lacks a clock, enable or test pin")
        clock = role["clock_gate_clock_pin"]
        enable = role["clock_gate_enable_pin"]
        test = role["clock_gate_test_pin"]
        internal = [pin for pin, attrs in pins.items() if attrs.get("direction") == "internal"]
        if len(internal) != 1:
            raise CannotRun(f"clock gate {name} has no single internal state pin")
        names[internal[0]] = "enable_latched"
        lines += [
            "  reg enable_latched;",
            "  reg hold_enables;",
            "  reg reported = 1'b0;",
            '  initial hold_enables = $test$plusargs("hold_enables");',
            f"  always @({clock} or {enable} or {test})",
            f"    if (!{clock}) enable_latched <= (hold_enables ? 1'b0 : {enable}) | {test};",
            f"  always @(posedge {clock})",
            f"    if (hold_enables && {test} !== 1'b1 && !reported) begin",
            f'      $display("SCAN GATE %m test enable is %b at %0t", {test}, $time);',
            "      reported = 1'b1;",
            "    end",
        ]
        for pin in outputs:
            function = pins[pin].get("state_function") or pins[pin].get("function")
            if function is None:
                raise CannotRun(f"clock gate {name} pin {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
        lines.append("endmodule")
        return "\n".join(lines)

    if flops:
        (state, state_inverse), body = flops[0][0], attributes(flops[0][1])
        names[state] = "state"
        names[state_inverse] = "state_inverse"
        clocked_on = verilog_expression(body["clocked_on"], names)
        next_state = verilog_expression(body["next_state"], names)
        clear = verilog_expression(body["clear"], names) if "clear" in body else "1'b0"
        preset = verilog_expression(body["preset"], names) if "preset" in body else "1'b0"
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": "state", "T": "~state"}
        both_state = both.get(body.get("clear_preset_var1", "X"), "1'bx")
        both_inverse = both.get(body.get("clear_preset_var2", "X"), "1'bx")
        lines += [
            "  reg state;",
            "  reg state_inverse;",
            f"  wire clock_event = {clocked_on};",
            f"  wire clear_on = {clear};",
            f"  wire preset_on = {preset};",
            "  always @(posedge clock_event or posedge clear_on or posedge preset_on)",
            "    if (clear_on && preset_on) begin",
            f"      state <= {both_state};",
            f"      state_inverse <= {both_inverse};",
            "    end else if (clear_on) begin",
            "      state <= 1'b0;",
            "      state_inverse <= 1'b1;",
            "    end else if (preset_on) begin",
            "      state <= 1'b1;",
            "      state_inverse <= 1'b0;",
            "    end else begin",
            f"      state <= {next_state};",
            f"      state_inverse <= ~({next_state});",
            "    end",
        ]
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise CannotRun(f"cell {name} pin {pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Chains as the stitching stage wrote them

def read_chains(path):
    if not os.path.exists(path):
        raise CannotRun(f"no chain file {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            header = re.match(r"^chain (\d+): (\d+) flops$", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = {"length": int(header.group(2)), "cells": []}
            elif line.strip() and current is not None:
                chains[current]["cells"].append(line.strip())
            elif line.strip():
                raise CannotRun(f"{path}: cannot read line {line.strip()!r}")
    for number, chain in chains.items():
        cells = chain["cells"]
        if len(cells) != chain["length"] + 2 or cells[0] != f"scan_in[{number}]" \
                or cells[-1] != f"scan_out[{number}]":
            raise CannotRun(f"{path}: chain {number} does not list scan_in, {chain['length']} flops and scan_out")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path}: chains are not numbered from 0")
    return {number: chain["length"] for number, chain in chains.items()}


def run(command, log, env=None, timeout=3600):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                    cwd=ROOT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


def write_netlist(odb, name, out):
    if not os.path.exists(odb):
        raise CannotRun(f"no database {odb}")
    netlist = os.path.join(out, f"{name}.v")
    masters = os.path.join(out, f"{name}.masters")
    env = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist, SCAN_MASTERS=masters)
    run(["openroad", "-exit", "-no_init", os.path.join(ROOT, "scripts/scan_shift.tcl")],
        os.path.join(out, f"{name}.netlist.log"), env)
    used = {}
    with open(masters) as handle:
        module = handle.readline().split()[1]
        for line in handle:
            kind, master, count = line.split()
            used[master] = (kind, int(count))
    if module != name:
        raise CannotRun(f"{odb} holds {module}, not {name}")
    return netlist, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default=os.environ.get("LEVEL", "imsic_cluster"))
    parser.add_argument("--revision", default=os.environ.get("REVISION", "base"))
    parser.add_argument("--odb", default=os.environ.get("SCAN_ODB"),
                        help="database of the level (default: its placed database)")
    parser.add_argument("--chains", help="chain file of the level (default: beside its run)")
    parser.add_argument("--partition-odb", default=os.environ.get("SCAN_PARTITION_ODB"),
                        help="database of the partition, at the top")
    parser.add_argument("--partition-chains")
    parser.add_argument("--out", help="output folder under build/")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    level = args.level
    run_dir = os.path.join(ROOT, "build", level, args.revision)
    partition_dir = os.path.join(ROOT, "build", PARTITION, args.revision)
    odb = args.odb or os.path.join(run_dir, "5_4_detail_place.odb")
    out = args.out or os.path.join(ROOT, "build", "owncheck", "scan", f"{level}-{args.revision}")
    if os.path.exists(out):
        shutil.rmtree(out)
    os.makedirs(out)
    print(f"scan_shift: {level} {args.revision} from {odb}")

    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")

    # Chains: the level's own, then the partitions' behind their ports
    own = read_chains(args.chains or os.path.join(os.path.dirname(os.path.abspath(odb)), "scan_chains.txt"))
    lengths = dict(own)
    netlists = []
    used = {}
    if level == "imsic_top":
        partition_odb = args.partition_odb or os.path.join(partition_dir, os.path.basename(odb))
        partition_chains = read_chains(args.partition_chains or
                                       os.path.join(os.path.dirname(os.path.abspath(partition_odb)),
                                                    "scan_chains.txt"))
        if len(partition_chains) != PARTITION_CHAINS:
            raise Failed(f"the partition has {len(partition_chains)} chains, not {PARTITION_CHAINS}")
        netlist, partition_used = write_netlist(partition_odb, PARTITION, out)
        netlists.append(netlist)
        used.update(partition_used)
        print(f"scan_shift: partition from {partition_odb}")
    elif level != PARTITION:
        raise CannotRun(f"unknown level {level}")
    netlist, level_used = write_netlist(odb, level, out)
    netlists.append(netlist)
    for master, entry in level_used.items():
        used.setdefault(master, entry)

    if level == "imsic_top":
        instances = level_used.get(PARTITION, ("block", 0))[1]
        if instances == 0:
            raise Failed("the top has no partition instance")
        for instance in range(instances):
            for chain, length in partition_chains.items():
                lengths[len(own) + PARTITION_CHAINS * instance + chain] = length

    # Every scan flop is on a listed chain
    scan_flops = sum(count for master, (kind, count) in level_used.items() if master.startswith("SDF"))
    if scan_flops != sum(own.values()):
        raise Failed(f"the netlist has {scan_flops} scan flops, the chains list {sum(own.values())}")
    if level == "imsic_top":
        partition_flops = sum(count for master, (kind, count) in partition_used.items() if master.startswith("SDF"))
        if partition_flops != sum(partition_chains.values()):
            raise Failed(f"the partition has {partition_flops} scan flops, its chains list "
                         f"{sum(partition_chains.values())}")

    # Cell models from the Liberty of every threshold voltage
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7"))
    libraries = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not libraries:
        raise CannotRun(f"no Liberty under {platform}/lib/NLDM")
    cells = {master for master, (kind, count) in used.items() if kind == "cell"}
    blocks = {master for master, (kind, count) in used.items() if kind == "block"} - {PARTITION}
    found = cell_blocks(libraries, cells)
    missing = cells - set(found)
    if missing:
        raise CannotRun(f"no Liberty for {sorted(missing)}")
    models = os.path.join(out, "cell_models.v")
    with open(models, "w") as handle:
        for name in sorted(found):
            handle.write(cell_model(name, found[name]) + "\n\n")
    macro_models = os.path.join(ROOT, "tests/models/fakeram_models.v")
    with open(macro_models) as handle:
        modelled = set(re.findall(r"^module (\w+)", handle.read(), flags=re.M))
    if blocks - modelled:
        raise CannotRun(f"no model for macros {sorted(blocks - modelled)}")
    print(f"scan_shift: {len(found)} cell models from {len(libraries)} Liberty files")

    # Stimulus: random bits on every chain
    chains = len(lengths)
    if sorted(lengths) != list(range(chains)):
        raise Failed(f"chains are not numbered 0 to {chains - 1}")
    cycles = max(lengths.values()) + SPARE_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for chain in range(chains)] for cycle in range(cycles)]
    stimulus = os.path.join(out, "stimulus.txt")
    response = os.path.join(out, "response.txt")
    with open(stimulus, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Simulation
    simulation = os.path.join(out, "scan_shift.vvp")
    defines = [f"-DSCAN_DUT={level}"] + (["-DSCAN_CTL_RESET"] if level == "imsic_top" else [])
    run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.CYCLES={cycles}", *defines,
         models, macro_models, *netlists, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")],
        os.path.join(out, "compile.log"))
    log = os.path.join(out, "simulation.log")
    run(["vvp", "-n", simulation, f"+stimulus={stimulus}", f"+response={response}", "+hold_enables"], log)
    with open(log) as handle:
        text = handle.read()
    if "SCAN TB DONE" not in text:
        raise CannotRun(f"the simulation did not finish, see {log}")
    gates = re.findall(r"^SCAN GATE (\S+) .*$", text, flags=re.M)

    # Judgement
    # Every flop passes its QN to the next, so a chain of n flops returns its
    # input after n edges, inverted when n is odd.
    with open(response) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CannotRun(f"{response} does not hold {cycles} rows of {chains} bits")
    observed = [[row[chains - 1 - chain] for row in rows] for chain in range(chains)]
    problems = []
    for chain in range(chains):
        length = lengths[chain]
        inverted = length % 2
        expected = [str(pattern[cycle - length + 1][chain] ^ inverted) for cycle in range(length - 1, cycles)]
        seen = observed[chain][length - 1:]
        if seen == expected:
            continue
        wrong = sum(a != b for a, b in zip(seen, expected))
        unknown = sum(bit not in "01" for bit in seen)
        diagnosis = f"chain {chain} ({length} flops): {wrong} of {len(seen)} bits wrong, {unknown} unknown"
        for delay in range(1, cycles - SPARE_CYCLES // 2 + 1):
            for flip in (0, 1):
                window = [str(pattern[cycle - delay + 1][chain] ^ flip) for cycle in range(delay - 1, cycles)]
                if observed[chain][delay - 1:] == window:
                    diagnosis += f"; it shifts through {delay} stages{', inverted' if flip else ''}"
        problems.append(diagnosis)
    for gate in gates:
        problems.append(f"clock gate {gate} has no test enable in shift")

    report = os.path.join(out, "scan_shift.rpt")
    with open(report, "w") as handle:
        handle.write(f"{level} {args.revision} {odb}\n")
        for chain in range(chains):
            handle.write(f"chain {chain}: {lengths[chain]} flops\n")
        for problem in problems:
            handle.write(problem + "\n")
    for problem in problems[:20]:
        print(f"scan_shift: {problem}")
    summary = f"{chains} chains of {min(lengths.values())} to {max(lengths.values())} flops, {cycles} cycles"
    if problems:
        raise Failed(f"{len(problems)} problems; {summary}")
    print(f"SCAN PASS {level} {args.revision}: {summary}, clock gates open on scan_en alone")


if __name__ == "__main__":
    try:
        main()
    except Failed as error:
        print(f"SCAN FAIL {error}")
        sys.exit(1)
    except CannotRun as error:
        print(f"SCAN FAIL cannot run: {error}")
        sys.exit(2)
