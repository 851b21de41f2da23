#!/usr/bin/env python3
"""Copy the hand-off views of both levels from a build folder into one folder, read each back with the tool that
consumes it (LEF, Liberty, netlists, SDC and SPEF in openroad, GDS in KLayout) and, if every one was read, write
MANIFEST with each file's size, SHA-256, the make target that produced it and the commit of this checkout.
With --check, only read back a folder that holds hand-off views."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

from flat_timing import digest

TCL = "flow/scripts/handoff_read.tcl"
LEVELS = {"txs_bank": "bank", "txs_top": "top"}
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
BANK = "txs_bank"


def spef_views(build, level):
    """sign-off's parasitics of each corner where its run wrote them, else the flow's one extraction"""
    signoff = [pathlib.Path(build, "signoff", level, "parasitics", f"{corner}.spef") for corner in CORNERS]
    if all(path.is_file() for path in signoff):
        return [(f"spef/{level}_{corner}.spef", path, "signoff") for corner, path in zip(CORNERS, signoff)]
    return [(f"spef/{level}.spef", pathlib.Path(build, level, "final.spef"), f"{LEVELS[level]}-final")]


def views(build):
    """each view as (name in the hand-off, source, make target)"""
    bank_views = pathlib.Path(build, "txs_top", "bank")
    rows = [(f"gds/{level}.gds", pathlib.Path(build, level, "final.gds"), f"{short}-gds")
            for level, short in LEVELS.items()]
    rows.append((f"lef/{BANK}.lef", bank_views / f"{BANK}.lef", "top-views"))
    rows += [(f"lib/{BANK}_{corner}.lib", bank_views / f"{BANK}_{corner}.lib", "top-views") for corner in CORNERS]
    rows += [(f"verilog/{level}.v", pathlib.Path(build, level, "final.v"), f"{short}-final")
             for level, short in LEVELS.items()]
    for level in LEVELS:
        rows += spef_views(build, level)
    rows += [(f"sdc/{level}/{mode}.sdc", pathlib.Path("constraints", level, f"{mode}.sdc"), "committed")
             for level in LEVELS for mode in MODES]
    return rows


def expected(folder):
    """the views a hand-off folder must hold; SPEF as one file a corner or one for every corner"""
    names = [name for name, _, _ in views("-") if not name.startswith("spef/")]
    for level in LEVELS:
        single = folder / "spef" / f"{level}.spef"
        names += [f"spef/{level}.spef"] if single.exists() else [f"spef/{level}_{corner}.spef" for corner in CORNERS]
    return names


def openroad(folder, log, variables, timeout):
    environment = dict(os.environ, **variables)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        with open(log, "w") as handle:
            subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", TCL], env=environment,
                           stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {}, f"openroad did not finish in {timeout} s, see {log}"
    except OSError as error:
        return {}, f"openroad could not be started: {error}"
    text = log.read_text(errors="replace")
    verdicts = {}
    for state, path, detail in re.findall(r"^readback: (PASS|FAIL) (\S+): (.*)$", text, re.MULTILINE):
        verdicts[str(pathlib.Path(path).relative_to(folder)) if path.startswith(str(folder)) else path] = (
            state == "PASS", detail)
    if "readback: end" not in text:
        return verdicts, f"openroad stopped before the end, see {log}"
    return verdicts, None


def read_gds(path, level):
    try:
        import klayout.db
    except ImportError:
        return False, "no klayout module in this Python"
    if not path.is_file():
        return False, "missing"
    if path.stat().st_size == 0:
        return False, "empty"
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        return False, f"not read: {str(error).splitlines()[0]}"
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return False, f"top cells {', '.join(tops) or 'none'}, not {level}"
    top = layout.cell(level)
    box = top.dbbox()
    shapes = sum(top.shapes(index).size() for index in layout.layer_indexes())
    if box.empty() or not shapes:
        return False, f"top cell {level} holds no shape"
    return True, (f"top cell {level}, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um,"
                  f" {shapes} shapes in the top cell, {top.child_instances()} instances")


def read_back(folder, timeout):
    """every expected view's verdict, from one openroad session for LEF and Liberty, one for each level and mode,
    and KLayout for each GDS"""
    folder = folder.resolve()
    names = expected(folder)
    spefs = {level: [str(folder / name) for name in names if name.startswith(f"spef/{level}")] for level in LEVELS}
    logs = folder / "readback"
    logs.mkdir(exist_ok=True)
    sessions = {"views": {"READ": "views", "CELL": BANK, "LEF": str(folder / f"lef/{BANK}.lef"),
                          "LIBERTY": " ".join(str(folder / f"lib/{BANK}_{corner}.lib") for corner in CORNERS)}}
    for level in LEVELS:
        for mode in MODES:
            top = level != BANK
            sessions[f"{level}_{mode}"] = {
                "READ": "netlist", "LEVEL": level, "NETLIST": str(folder / f"verilog/{level}.v"),
                "LEFS": str(folder / f"lef/{BANK}.lef") if top else "",
                "LIBERTY": str(folder / f"lib/{BANK}_SS.lib") if top else "",
                "SDC": str(folder / f"sdc/{level}/{mode}.sdc"),
                "SPEF": " ".join(spefs[level]) if mode == MODES[0] else ""}
    verdicts = {}
    problems = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = {name: pool.submit(openroad, folder, logs / f"{name}.log", variables, timeout)
                for name, variables in sessions.items()}
        for level in LEVELS:
            verdicts[f"gds/{level}.gds"] = read_gds(folder / f"gds/{level}.gds", level)
        for name, run in runs.items():
            found, problem = run.result()
            verdicts.update(found)
            if problem:
                problems.append(f"{name}: {problem}")
    # a netlist that failed to link leaves its SDC and SPEF unread
    for name in names:
        path = folder / name
        reason = "missing" if not path.is_file() else "empty" if not path.stat().st_size else "not read back"
        verdicts.setdefault(name, (False, reason))
    return names, verdicts, problems


def checkout():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        sys.exit(f"handoff: git rev-parse HEAD failed: {head.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                             text=True).stdout.splitlines()
    state = f"dirty, {len(changed)} tracked files changed" if changed else "clean"
    return head.stdout.strip(), state


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", help="the build folder whose results are handed off")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--check", metavar="FOLDER", help="read back this folder only, and write no manifest")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    args = parser.parse_args()
    started = time.time()

    if args.check:
        folder = pathlib.Path(args.check)
        rows = []
    else:
        folder = pathlib.Path(args.out)
        rows = views(args.build)
        missing = [str(source) for _, source, _ in rows if not source.is_file()]
        if missing:
            for source in missing:
                print(f"handoff: FAIL {source} does not exist")
            return 1
        if folder.exists():
            shutil.rmtree(folder)
        for name, source, _ in rows:
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, folder / name)
        print(f"handoff: {len(rows)} views copied from {args.build} to {folder}")

    names, verdicts, problems = read_back(folder, args.timeout)
    for name in names:
        passed, detail = verdicts[name]
        print(f"handoff: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    failed = problems or not all(verdicts[name][0] for name in names)
    print(f"handoff: read back in {time.time() - started:.0f} s, logs in {folder / 'readback'}")
    if failed:
        print("handoff: FAIL a view was not read back")
        return 1

    if rows:
        commit, state = checkout()
        lines = [f"# hand-off views of {', '.join(LEVELS)}, written by flow/scripts/handoff.py",
                 f"# commit {commit} ({state})", f"# results from {args.build}",
                 "file\tbytes\tsha256\ttarget\tsource"]
        sums = {name: digest(folder / name) for name, _, _ in rows}
        notes = []
        for level in LEVELS:
            corners = {sums[name] for name in sums if re.fullmatch(rf"spef/{level}_\w\w\.spef", name)}
            if len(corners) == 1:
                notes.append(f"# spef: {level}'s files of every corner hold one extraction (equal sha256)")
            elif not corners:
                notes.append(f"# spef: {level}'s one file is the flow's extraction, which serves every corner")
        lines[3:3] = notes
        for name, source, target in rows:
            lines.append(f"{name}\t{(folder / name).stat().st_size}\t{sums[name]}\t{target}\t{source}")
        (folder / "MANIFEST").write_text("\n".join(lines) + "\n")
        print(f"handoff: {folder / 'MANIFEST'} lists {len(rows)} files")
    print("handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
