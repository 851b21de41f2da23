#!/usr/bin/env python3
"""Four-state X check of the RTL in Icarus Verilog, at one or both levels."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

BENCHES = {
    "txs_top": ("tb/xcheck/txs_xcheck_top.sv", "txs_xcheck_top"),
    "txs_bank": ("tb/xcheck/txs_xcheck_bank.sv", "txs_xcheck_bank"),
}
MEMORY_MODEL = "rtl/macros/fakeregfile_128x64.sv"
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
COMPILE_SECONDS = 120
RUN_SECONDS = 120

# Icarus notes on the RTL and the kit's timing checks, which change nothing in a zero-delay run
QUIET = (
    "constant selects in always_* processes are not fully supported",
    "Timing checks are not supported. Delayed reference and data signals become copies",
    "ifnone with an edge-sensitive path is not supported",
)


class CannotRun(Exception):
    pass


def design(level):
    path = pathlib.Path("designs") / f"{level}.json"
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    return json.loads(path.read_text())


def design_files(level, substitutions):
    files = design(level)["files"]
    for original, replacement in substitutions:
        if original not in files:
            raise CannotRun(f"{original} is not a file of {level}")
        files = [replacement if name == original else name for name in files]
    return files


# writes STEM.cmd and STEM.log, and returns the status and the output
def run_tool(command, seconds, what, stem):
    pathlib.Path(f"{stem}.cmd").write_text(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{what} still running after {seconds} s")
    except OSError as error:
        raise CannotRun(f"{what} cannot start: {error}")
    output = result.stdout + result.stderr
    pathlib.Path(f"{stem}.log").write_text(output)
    return result.returncode, output


def run_level(level, substitutions, out):
    bench, top = BENCHES[level]
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, so the kit's cell models cannot be found")
    cells = pathlib.Path(flow_home) / CELL_MODELS
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    sources = [bench] + design_files(level, substitutions) + [MEMORY_MODEL]
    for name in sources + [str(cells)]:
        if not pathlib.Path(name).is_file():
            raise CannotRun(f"{name} is missing")

    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{level}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-gspecify", "-s", top, "-o", str(image)]
    command += sources + ["-l", str(cells)]
    status, output = run_tool(command, COMPILE_SECONDS, "compile", out / f"{level}.compile")
    notes = [line for line in output.splitlines() if line.strip() and not any(text in line for text in QUIET)]
    if status != 0 or not image.is_file():
        shown = "\n  ".join(notes[:10])
        raise CannotRun(f"compile failed with status {status}:\n  {shown}")

    # Icarus 12 leaves the delayed clock of the kit's clock gate undriven, so every gated register reads x
    if any("will not be driven" in line for line in notes):
        raise CannotRun("this Icarus leaves the delayed signals of the kit's cell models undriven (13 or later needed)")

    status, output = run_tool(["vvp", "-n", str(image)], RUN_SECONDS, "simulation", out / f"{level}.run")
    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK ")]
    failures = [line for line in verdicts if line.startswith("XCHECK FAIL")]
    passes = [line for line in verdicts if line.startswith("XCHECK PASS")]
    if status != 0:
        raise CannotRun(f"simulation ended with status {status} (see {out / level}.run.log)")
    if failures:
        return "fail", failures
    if len(passes) != 1:
        raise CannotRun(f"simulation gave no verdict (see {out / level}.run.log)")
    return "pass", passes


def judge(level, substitutions, out):
    start = time.monotonic()
    try:
        outcome, lines = run_level(level, substitutions, out)
    except CannotRun as reason:
        outcome, lines = "error", [f"cannot run: {reason}"]
    return level, outcome, lines, time.monotonic() - start


def add_run_options(parser, out, runs):
    parser.add_argument("--out", default=out, help="folder for images and logs")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=REPLACEMENT",
                        help="build with REPLACEMENT in place of the design file FILE")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help=f"pass only when {runs} fails with TEXT in a message")


def read_substitutions(name, items):
    substitutions = []
    for item in items:
        original, separator, replacement = item.partition("=")
        if not separator or not original or not replacement:
            sys.exit(f"{name}: --substitute takes FILE=REPLACEMENT, not {item}")
        substitutions.append((original, replacement))
    return substitutions


# a run that cannot run is never as expected, nor a failure without the expected text
def as_expected(outcome, lines, expect_fail):
    if expect_fail:
        return outcome == "fail" and any(expect_fail in line for line in lines)
    return outcome == "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=sorted(BENCHES))
    add_run_options(parser, "build/xcheck", "every level")
    args = parser.parse_args()
    substitutions = read_substitutions("xcheck", args.substitute)

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.levels)) as pool:
        jobs = [pool.submit(judge, level, substitutions, pathlib.Path(args.out)) for level in args.levels]
        results = [job.result() for job in jobs]

    passed = True
    for level, outcome, lines, seconds in results:
        print(f"xcheck: {level} {outcome.upper()} in {seconds:.1f} s")
        for line in lines:
            print(f"  {line}")
        if not as_expected(outcome, lines, args.expect_fail):
            if args.expect_fail:
                print(f"xcheck: {level} was expected to fail with '{args.expect_fail}'")
            passed = False

    verdict = "PASS" if passed else "FAIL"
    wanted = " (failure expected)" if args.expect_fail else ""
    print(f"xcheck: {verdict}{wanted}, {time.monotonic() - start:.1f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
