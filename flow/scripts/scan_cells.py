#!/usr/bin/env python3
"""Write behavioural simulation models of the ASAP7 standard cells, made from the kit's Liberty files."""
import argparse
import gzip
import os
import pathlib
import re
import subprocess
import sys

GROUPS = [("AO", "211120"), ("OA", "211120"), ("SIMPLE", "211120"), ("INVBUF", "220122"), ("SEQ", "220123")]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
# logic functions are the same at every corner
CORNER = "TT"

# the one clock gate table that the generated latch model implements
CLOCK_GATE_TABLE = ["L L L : - : L", "L L H : - : H", "L H L : - : H", "L H H : - : H", "H - - : - : N"]

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                      re.MULTILINE | re.DOTALL)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)
BRACE = re.compile(r"[{}]")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}


class ModelError(Exception):
    pass


def liberty_files(kit):
    files = []
    for threshold in THRESHOLDS:
        for group, revision in GROUPS:
            name = f"asap7sc7p5t_{group}_{threshold}_{CORNER}_nldm_{revision}.lib"
            path = kit / name
            if not path.exists():
                path = kit / (name + ".gz")
            if not path.exists():
                raise ModelError(f"Liberty file {name} not found in {kit}")
            files.append(path)
    return files


def liberty_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


def cell_blocks(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.MULTILINE):
        depth = 0
        for brace in BRACE.finditer(text, match.end() - 1):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                yield match.group(1), text[match.end():brace.start()]
                break


def verilog_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[A-Za-z0-9_ ()~&|^]+", expression):
        raise ModelError(f"unsupported function '{function}'")
    return expression


# clock gates carry a statetable, which read_liberty leaves out
def clock_gate_models(files):
    models = {}
    for path in files:
        if "_SEQ_" not in path.name:
            continue
        for cell, body in cell_blocks(liberty_text(path)):
            if "clock_gating_integrated_cell" not in body:
                continue
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body).group(1)
            table = re.search(r"table\s*:\s*\"(.*?)\"", body, re.DOTALL)
            rows = [re.sub(r"\s+", " ", row.replace("\\", "")).strip() for row in table.group(1).split(",")] \
                if table else []
            if kind != "latch_posedge_precontrol" or rows != CLOCK_GATE_TABLE:
                raise ModelError(f"{cell} is a clock gate of another kind ({kind}, table {rows})")
            pins = {}
            for role in ("clock", "enable", "test", "out"):
                pattern = r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_" + role + r"_pin\s*:\s*true"
                found = re.search(pattern, body)
                if not found:
                    raise ModelError(f"{cell} has no clock_gate_{role}_pin")
                pins[role] = found.group(1)
            state = re.search(r"state_function\s*:\s*\"(.*?)\"", body)
            if not state:
                raise ModelError(f"{cell} has no state_function on {pins['out']}")
            output = verilog_expression(state.group(1))
            models[cell] = "\n".join([
                f"module {cell} ({pins['clock']}, {pins['enable']}, {pins['test']}, {pins['out']});",
                f"  input {pins['clock']};",
                f"  input {pins['enable']};",
                f"  input {pins['test']};",
                f"  output {pins['out']};",
                "  reg IQ;",
                "",
                "  always_latch",
                f"    if (!{pins['clock']})",
                f"      IQ = {pins['enable']} | {pins['test']};",
                "",
                f"  assign {pins['out']} = {output};",
                "endmodule",
                "",
            ])
    return models


def instantiated_cells(netlists):
    masters = {}
    defined = set()
    for path in netlists:
        text = pathlib.Path(path).read_text()
        defined.update(MODULE.findall(text))
        for master, _, connections in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            connected = bool(connections.strip())
            masters[master] = masters.get(master, False) or connected
    return masters, defined


def write_models(out, netlists, extra_models):
    """Write the models into out and return their files; extra_models and the netlists' own modules count as models."""
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    files = liberty_files(kit)

    # combinational cells, flops and latches; the clean-up drops the unused second state of each flop
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" opt_expr; opt_merge; opt_clean -purge; write_verilog -noattr {out / 'cells.v'}"
    try:
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    except OSError as error:
        raise ModelError(f"yosys cannot run: {error}")
    if result.returncode != 0:
        raise ModelError(f"yosys failed\n{result.stdout}{result.stderr}")

    gates = clock_gate_models(files)
    (out / "clock_gates.sv").write_text("\n".join(gates[cell] for cell in sorted(gates)))

    # cells without pins (taps) get empty modules; any other cell without a model stops the run
    modelled = set(MODULE.findall((out / "cells.v").read_text())) | set(gates)
    for path in extra_models:
        modelled.update(MODULE.findall(pathlib.Path(path).read_text()))
    masters, defined = instantiated_cells(netlists)
    stubs = []
    missing = []
    for master, connected in sorted(masters.items()):
        if master in modelled or master in defined:
            continue
        if connected:
            missing.append(master)
        else:
            stubs.append(f"module {master} ();\nendmodule\n")
    (out / "stubs.v").write_text("\n".join(stubs))
    if missing:
        raise ModelError(f"no model for {', '.join(missing)}")
    print(f"scan_cells: {len(modelled)} cell models, {len(gates)} clock gates, {len(stubs)} empty cells "
          f"from {len(files)} Liberty files")
    return [out / "cells.v", out / "clock_gates.sv", out / "stubs.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for cells.v, clock_gates.sv and stubs.v")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists whose cells must all have a model")
    parser.add_argument("--models", nargs="*", default=[], help="other model files, for example of the macros")
    args = parser.parse_args()
    try:
        write_models(args.out, args.netlist, args.models)
    except (ModelError, OSError) as error:
        sys.exit(f"scan_cells: FAIL, {error}")


if __name__ == "__main__":
    main()
