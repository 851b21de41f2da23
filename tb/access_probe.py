#!/usr/bin/env python3
"""Configuration resets inside an access cycle, on the top's RTL in Verilator with the access strobe probe bound."""
import argparse
import os
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tb/xcheck"))
sys.path.insert(0, str(ROOT / "flow/scripts"))
import scan_cells  # noqa: E402
import xcheck  # noqa: E402

LEVEL = "txs_top"
PROBE = "tb/txs_access_probe.sv"
PLUSARGS = ["+test=config_access_reset", "+period_ns=1.111", "+verilator+seed+1"]
THREADS = 4
BUILD_SECONDS = 600
RUN_SECONDS = 120

PLACED = re.compile(r"configuration resets inside an access cycle: (\d+) of (\d+) placed")
COUNTED = re.compile(r"access strobe probe: (\d+) configuration resets fell inside an access cycle")
BOUND = "access strobe probe bound in "


# the kit's Verilog model of the clock gate is built on a table primitive, which Verilator does not read
def clock_gate_models(out):
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    try:
        files = [path for path in scan_cells.liberty_files(kit) if "_SEQ_" in path.name]
        gates = scan_cells.clock_gate_models(files)
    except scan_cells.ModelError as error:
        raise xcheck.CannotRun(f"no clock gate models: {error}")
    path = out / "clock_gates.sv"
    path.write_text("\n".join(gates[cell] for cell in sorted(gates)))
    return path


def build(substitutions, out):
    if not os.environ.get("FLOW_HOME"):
        raise xcheck.CannotRun("FLOW_HOME is not set, so the kit's clock gate cannot be modelled")
    if shutil.which("verilator") is None:
        raise xcheck.CannotRun("verilator is not on PATH")
    design = xcheck.design(LEVEL)
    bench = design["bench"]
    sources = xcheck.design_files(LEVEL, substitutions) + [xcheck.MEMORY_MODEL] + bench["files"] + [PROBE]
    for name in sources:
        if not pathlib.Path(name).is_file():
            raise xcheck.CannotRun(f"{name} is missing")

    out.mkdir(parents=True, exist_ok=True)
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(THREADS),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-o", "bench", "--Mdir", str(objects),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += [str(clock_gate_models(out))] + sources
    status, output = xcheck.run_tool(command, BUILD_SECONDS, "build", out / "build")
    binary = objects / "bench"
    if status != 0 or not binary.is_file():
        errors = [line for line in output.splitlines() if line.startswith("%Error")]
        shown = "\n  ".join(errors[:10] or output.splitlines()[-10:])
        raise xcheck.CannotRun(f"build failed with status {status}:\n  {shown}")
    return binary


def run(substitutions, out):
    start = time.monotonic()
    binary = build(substitutions, out)
    built = time.monotonic()
    status, output = xcheck.run_tool([str(binary)] + PLUSARGS, RUN_SECONDS, "simulation", out / "run")
    lines = [line for line in output.splitlines() if not line.startswith("- ")]
    timing = f"build {built - start:.1f} s, simulation {time.monotonic() - built:.1f} s"
    if status != 0:
        raise xcheck.CannotRun(f"simulation ended with status {status} (see {out}/run.log)")
    errors = [line for line in lines if line.startswith("ERROR ")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if len(verdicts) != 1:
        raise xcheck.CannotRun(f"simulation gave {len(verdicts)} verdicts, not one (see {out}/run.log)")
    if verdicts[0] != "BENCH PASS":
        return "fail", errors + verdicts, timing

    # the bench passes without the probe, so the probe's own lines are judged too
    probes = [line for line in lines if BOUND in line]
    if len(probes) != 1:
        return "fail", probes + [f"access strobe probe bound in {len(probes)} instances, not one"], timing
    placed = [PLACED.search(line) for line in lines if PLACED.search(line)]
    counted = [COUNTED.search(line) for line in lines if COUNTED.search(line)]
    if len(placed) != 1 or len(counted) != 1:
        raise xcheck.CannotRun(f"no count of placed and probed resets (see {out}/run.log)")
    placed_count = int(placed[0].group(1))
    counted_count = int(counted[0].group(1))
    summary = (f"{placed_count} of {placed[0].group(2)} resets placed inside an access cycle, "
               f"{counted_count} counted by the probe ({probes[0].split(BOUND)[1]})")
    if placed_count == 0 or counted_count < placed_count:
        return "fail", [summary], timing
    return "pass", [summary], timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    xcheck.add_run_options(parser, "build/access_probe", "the run")
    args = parser.parse_args()
    substitutions = xcheck.read_substitutions("access_probe", args.substitute)

    start = time.monotonic()
    try:
        outcome, lines, timing = run(substitutions, pathlib.Path(args.out))
    except xcheck.CannotRun as reason:
        outcome, lines, timing = "error", [f"cannot run: {reason}"], "no run"
    seconds = time.monotonic() - start
    print(f"access_probe: {outcome.upper()}, {seconds:.1f} s in all, {timing}")
    for line in lines:
        print(f"  {line}")
    passed = xcheck.as_expected(outcome, lines, args.expect_fail)
    if args.expect_fail and not passed:
        print(f"access_probe: the run was expected to fail with '{args.expect_fail}'")
    wanted = " (failure expected)" if args.expect_fail else ""
    print(f"access_probe: {'PASS' if passed else 'FAIL'}{wanted}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
