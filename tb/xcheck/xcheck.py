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


def design_files(level, substitutions):
    design = pathlib.Path("designs") / f"{level}.json"
    if not design.is_file():
        raise CannotRun(f"{design} is missing")
    files = json.loads(design.read_text())["files"]
    for original, replacement in substitutions:
        if original not in files:
            raise CannotRun(f"{original} is not a file of {level}")
        files = [replacement if name == original else name for name in files]
    return files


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
    (out / f"{level}.compile.cmd").write_text(" ".join(command) + "\n")
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"compile still running after {COMPILE_SECONDS} s")
    (out / f"{level}.compile.log").write_text(compiled.stdout + compiled.stderr)
    notes = [line for line in (compiled.stdout + compiled.stderr).splitlines()
             if line.strip() and not any(text in line for text in QUIET)]
    if compiled.returncode != 0 or not image.is_file():
        shown = "\n  ".join(notes[:10])
        raise CannotRun(f"compile failed with status {compiled.returncode}:\n  {shown}")

    # Icarus 12 leaves the delayed clock of the kit's clock gate undriven, so every gated register reads x
    if any("will not be driven" in line for line in notes):
        raise CannotRun("this Icarus leaves the delayed signals of the kit's cell models undriven (13 or later needed)")

    command = ["vvp", "-n", str(image)]
    (out / f"{level}.run.cmd").write_text(" ".join(command) + "\n")
    try:
        simulated = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation still running after {RUN_SECONDS} s")
    output = simulated.stdout + simulated.stderr
    (out / f"{level}.log").write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith("XCHECK ")]
    failures = [line for line in verdicts if line.startswith("XCHECK FAIL")]
    passes = [line for line in verdicts if line.startswith("XCHECK PASS")]
    if simulated.returncode != 0:
        raise CannotRun(f"simulation ended with status {simulated.returncode} (see {out / level}.log)")
    if failures:
        return "fail", failures
    if len(passes) != 1:
        raise CannotRun(f"simulation gave no verdict (see {out / level}.log)")
    return "pass", passes


def judge(level, substitutions, out):
    start = time.monotonic()
    try:
        outcome, lines = run_level(level, substitutions, out)
    except CannotRun as reason:
        outcome, lines = "error", [f"cannot run: {reason}"]
    return level, outcome, lines, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", choices=sorted(BENCHES))
    parser.add_argument("--out", default="build/xcheck", help="folder for images and logs")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=REPLACEMENT",
                        help="build with REPLACEMENT in place of the design file FILE")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only when every level fails with TEXT in a message")
    args = parser.parse_args()

    substitutions = []
    for item in args.substitute:
        original, separator, replacement = item.partition("=")
        if not separator or not original or not replacement:
            sys.exit(f"xcheck: --substitute takes FILE=REPLACEMENT, not {item}")
        substitutions.append((original, replacement))

    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.levels)) as pool:
        jobs = [pool.submit(judge, level, substitutions, pathlib.Path(args.out)) for level in args.levels]
        results = [job.result() for job in jobs]

    passed = True
    for level, outcome, lines, seconds in results:
        print(f"xcheck: {level} {outcome.upper()} in {seconds:.1f} s")
        for line in lines:
            print(f"  {line}")
        if args.expect_fail:
            if outcome != "fail" or not any(args.expect_fail in line for line in lines):
                print(f"xcheck: {level} was expected to fail with '{args.expect_fail}'")
                passed = False
        elif outcome != "pass":
            passed = False

    verdict = "PASS" if passed else "FAIL"
    wanted = " (failure expected)" if args.expect_fail else ""
    print(f"xcheck: {verdict}{wanted}, {time.monotonic() - start:.1f} s")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
