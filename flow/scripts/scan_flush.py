#!/usr/bin/env python3
"""Flush a pattern through every scan chain of a bank netlist, or of a top netlist with its bank copies.

Traces the chains, builds the gate-level testbench in tb/scan with Verilator and runs it once per seed.
Exits 1 when a chain cannot be traced, the build or a run fails, or a scan output delivers a wrong sequence.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_cells  # noqa: E402
import scan_trace  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACRO_MODEL = ROOT / "rtl/macros/fakeregfile_128x64.sv"
BENCH = ROOT / "tb/scan"
THREADS = 4
BUILD_LIMIT = 1800
RUN_LIMIT = 300


class FlushError(Exception):
    pass


def say(messages, text):
    print(text, flush=True)
    messages.append(text)


def tail(path, count=15):
    lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    return "\n".join(lines[-count:])


def run_logged(command, log, limit, what, cwd=None):
    with open(log, "a") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise FlushError(f"{what} ran past {limit} s, see {log}")
    if result.returncode != 0:
        raise FlushError(f"{what} failed, see {log}\n{tail(log)}")


def verilate(top, netlists, models, out):
    bench = "scan_flush_top" if top else "scan_flush_bank"
    objects = out / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(THREADS), "--top-module", bench,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--timescale", "1ns/1ps", "-Mdir", str(objects)]
    # the bank is built once for its eight copies
    if top:
        command += ["--hierarchical", str(BENCH / "scan_flush_top.vlt")]
    command += [str(BENCH / "scan_shifter.sv"), str(BENCH / f"{bench}.sv")]
    command += [str(path) for path in models] + [str(MACRO_MODEL)] + [str(path) for path in netlists]
    log = out / "verilate.log"
    log.write_text("")
    run_logged(command, log, BUILD_LIMIT, "Verilator", cwd=ROOT)

    # compiled in a second step, since under a parallel make the makefile of a hierarchical build verilates the
    # bank twice at once and then the top a second time; the generated code compiles fastest unoptimized
    if top:
        make = ["make", "-f", f"V{bench}_hier.mk", "hier_build"]
    else:
        make = ["make", "-f", f"V{bench}.mk"]
    make += [f"-j{THREADS}", "-C", str(objects), "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    run_logged(make, log, BUILD_LIMIT, "the C++ build")
    binary = objects / f"V{bench}"
    if not binary.exists():
        raise FlushError(f"the build made no {binary.name}, see {log}")
    return binary


def simulate(binary, chains_file, seed, out):
    log = out / f"run_{seed}.log"
    command = [str(binary), f"+chains={chains_file}", f"+seed={seed}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
        except subprocess.TimeoutExpired:
            raise FlushError(f"the simulation ran past {RUN_LIMIT} s, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    return result.returncode, [line for line in lines if not line.startswith("- ")]


def flush(bank, top, out, figures_from=None, seeds=(1, 2)):
    """Run the flush and return whether it passed, with its messages; figures_from traces another bank netlist."""
    messages = []
    out = pathlib.Path(out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in [bank, top, figures_from]:
            if path is not None and not pathlib.Path(path).is_file():
                raise FlushError(f"netlist {path} not found")
        netlists = [pathlib.Path(bank).resolve()] + ([pathlib.Path(top).resolve()] if top else [])
        if shutil.which("verilator") is None:
            raise FlushError("verilator is not installed")

        start = time.monotonic()
        models = scan_cells.write_models(out / "models", netlists, [MACRO_MODEL])
        directions = scan_trace.port_directions(models + [MACRO_MODEL])
        chains, lines, errors = scan_trace.trace(figures_from or bank, top, directions)
        for line in lines:
            say(messages, line)
        for error in errors:
            say(messages, f"scan_trace: {error}")
        if errors:
            raise FlushError(f"{len(errors)} faults in the chains")
        chains_file = out / "chains.txt"
        scan_trace.write_figures(chains, chains_file)
        if figures_from:
            say(messages, f"scan_flush: figures traced in {figures_from}, simulated on {bank}")
        traced = time.monotonic()

        binary = verilate(top, netlists, models, out)
        built = time.monotonic()

        for seed in seeds:
            status, lines = simulate(binary, chains_file, seed, out)
            for line in lines:
                say(messages, line)
            if status != 0:
                raise FlushError(f"the simulation with seed {seed} ended with status {status}")
            if not any(line.startswith("SCAN FLUSH PASS") for line in lines):
                raise FlushError(f"the simulation with seed {seed} did not pass")
        simulated = time.monotonic()
    except (FlushError, scan_trace.TraceError, scan_cells.ModelError, OSError) as error:
        say(messages, f"scan_flush: FAIL, {error}")
        return False, messages
    say(messages, f"scan_flush: PASS, {len(chains)} chains, lengths {min(len(chain.flops) for chain in chains)} to "
                  f"{max(len(chain.flops) for chain in chains)}; trace {traced - start:.0f} s, build "
                  f"{built - traced:.0f} s, simulation {simulated - built:.1f} s for {len(seeds)} seeds")
    return True, messages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="netlist of txs_bank")
    parser.add_argument("--top", help="netlist of txs_top; its txs_bank instances take the bank netlist")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()
    passed, _ = flush(args.bank, args.top, args.out)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
