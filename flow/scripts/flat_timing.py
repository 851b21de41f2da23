#!/usr/bin/env python3
"""Flat timing of the top with its eight bank instances, or of the bank alone, in OpenSTA at every corner and in
every mode: worst setup and hold slack inside each bank, across each bank's port groups and in the top's own
paths."""
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import time

TCL = "flow/scripts/flat_timing.tcl"
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
GROUPS = ["internal", "spine_in", "spine_out", "record_in", "record_out", "scan_in", "scan_out", "test_control", "own"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
BLACK_BOX = re.compile(r"module (\S+) not found\. Creating black box")


def netlist_default(level):
    signoff = pathlib.Path(f"build/signoff/{level}/layout/final.v")
    return str(signoff if signoff.is_file() else pathlib.Path(f"build/{level}/final.v"))


def spef_default(level):
    """sign-off's parasitics of each corner where they exist, else the flow's one set for every corner"""
    signoff = pathlib.Path(f"build/signoff/{level}/parasitics")
    return f"{signoff}/{{tag}}.spef" if list(signoff.glob("*.spef")) else f"build/{level}/final.spef"


def corner_path(pattern, corner):
    return pattern.format(corner=corner, tag=CORNER_TAGS.get(corner, corner))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run_session(scope, corner, mode, files, folder, timeout):
    prefix = folder / f"{mode}_{corner}"
    for suffix in (".csv", ".annotation.txt", ".unannotated.txt", ".clock.json"):
        pathlib.Path(f"{prefix}{suffix}").unlink(missing_ok=True)
    environment = dict(os.environ, SCOPE=scope, CORNER=corner, MODE=mode, RESULT=str(prefix),
                       TOP_NETLIST=files["top_netlist"], BANK_NETLIST=files["bank_netlist"],
                       TOP_SPEF=corner_path(files["top_spef"], corner),
                       BANK_SPEF=corner_path(files["bank_spef"], corner))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = pathlib.Path(f"{prefix}.log")
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["sta", "-no_init", "-exit", TCL], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return corner, mode, [f"sta did not finish in {timeout} s, see {log}"], time.time() - start
    except OSError as error:
        return corner, mode, [f"sta could not be started: {error}"], time.time() - start
    problems = []
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if status != 0:
        problems.append(f"sta stopped with status {status}: {errors[0] if errors else 'see ' + str(log)}")
    elif errors:
        problems.append(f"sta reported {len(errors)} errors, the first: {errors[0]}")
    boxes = sorted({name for name in BLACK_BOX.findall(text) if not PHYSICAL_ONLY.match(name)})
    if boxes:
        problems.append(f"cells without a timing view: {', '.join(boxes[:5])}")
    if not pathlib.Path(f"{prefix}.csv").is_file():
        problems.append(f"no result written, see {log}")
    return corner, mode, problems, time.time() - start


def read_rows(folder, corner, mode):
    with open(folder / f"{mode}_{corner}.csv", newline="") as handle:
        return list(csv.DictReader(handle))


def unannotated(folder, corner, mode):
    path = folder / f"{mode}_{corner}.unannotated.txt"
    return [line for line in path.read_text().splitlines() if line.strip()] if path.is_file() else None


def number(text):
    return float(text) if text not in ("", None) else None


def cell(row, kind):
    value = number(row[f"{kind}_ps"])
    return "-" if value is None else f"{value:.1f}"


def summary(rows, corners, modes):
    lines = []
    for mode in modes:
        for corner in corners:
            here = [row for row in rows if row["mode"] == mode and row["corner"] == corner]
            if not here:
                continue
            overall = next(row for row in here if row["group"] == "design")
            lines.append(f"{mode} {corner}: worst setup {cell(overall, 'setup')} ps ({overall['setup_path']}),"
                         f" worst hold {cell(overall, 'hold')} ps ({overall['hold_path']})")
            scopes = [name for name in dict.fromkeys(row["scope"] for row in here) if name != "all"]
            groups = [group for group in GROUPS if any(row["group"] == group for row in here)]
            lines.append("  " + f"{'setup/hold ps':14s}" + "".join(f"{group:>19s}" for group in groups))
            for name in scopes:
                cells = []
                for group in groups:
                    row = next((row for row in here if row["scope"] == name and row["group"] == group), None)
                    cells.append(f"{cell(row, 'setup') + ' / ' + cell(row, 'hold'):>19s}" if row else f"{'':>19s}")
                lines.append(f"  {name:14s}" + "".join(cells))
            lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scope", choices=["top", "bank"], default="top",
                        help="the top with its banks, or the bank alone with its own constraints")
    parser.add_argument("--top-netlist", default=netlist_default("txs_top"))
    parser.add_argument("--bank-netlist", default=netlist_default("txs_bank"))
    parser.add_argument("--top-spef", default=spef_default("txs_top"),
                        help="the top's parasitics; {corner} in the name stands for the corner (slow), {tag} for its tag (SS)")
    parser.add_argument("--bank-spef", default=spef_default("txs_bank"),
                        help="the bank's parasitics, read once for every instance; {corner} and {tag} as for --top-spef")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--max-unannotated", type=int, default=10,
                        help="most drivers with loads but without parasitics in a run (default 10)")
    parser.add_argument("--measure-only", action="store_true", help="report negative slack without failing on it")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at a time (default 2)")
    parser.add_argument("--timeout", type=int, default=4 * 3600, help="seconds for each sta session")
    parser.add_argument("--out", default="build/checks/flat_timing")
    args = parser.parse_args()

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    files = {"top_netlist": args.top_netlist, "bank_netlist": args.bank_netlist, "top_spef": args.top_spef,
             "bank_spef": args.bank_spef}
    needed = ["bank_netlist", "bank_spef"] + (["top_netlist", "top_spef"] if args.scope == "top" else [])
    failures = []
    for key in needed:
        for corner in args.corners:
            path = corner_path(files[key], corner)
            if not pathlib.Path(path).is_file():
                failures.append(f"{key.replace('_', ' ')} {path} does not exist")
    failures = list(dict.fromkeys(failures))
    if failures:
        for failure in failures:
            print(f"flat_timing: FAIL {failure}")
        return 1
    for key in needed:
        print(f"{key.replace('_', ' ')}: {files[key]}")

    # the inputs by content, so that a later reader of the results can tell whether they are current
    manifest = {"scope": args.scope, "inputs": {}}
    for key in needed:
        for path in dict.fromkeys(corner_path(files[key], corner) for corner in args.corners):
            manifest["inputs"][path] = digest(path)
    (folder / "inputs.json").write_text(json.dumps(manifest, indent=1) + "\n")

    started = time.time()
    sessions = [(corner, mode) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 2))) as pool:
        runs = [pool.submit(run_session, args.scope, corner, mode, files, folder, args.timeout)
                for corner, mode in sessions]
        results = [run.result() for run in runs]

    # an input rewritten while the sessions ran (a sign-off run empties its folder first) leaves them inconsistent
    for path, recorded in manifest["inputs"].items():
        if not pathlib.Path(path).is_file() or digest(path) != recorded:
            failures.append(f"{path} changed while the sessions ran")

    rows = []
    sessions_text = []
    for corner, mode, problems, seconds in results:
        failures.extend(f"{mode} {corner}: {problem}" for problem in problems)
        if problems:
            sessions_text.append(f"{mode} {corner}: sta took {seconds:.0f} s and failed")
            continue
        missing = unannotated(folder, corner, mode)
        sessions_text.append(f"{mode} {corner}: sta took {seconds:.0f} s, "
                             f"{'?' if missing is None else len(missing)} drivers with loads lack parasitics")
        if missing is None:
            failures.append(f"{mode} {corner}: no annotation report")
        elif len(missing) > args.max_unannotated:
            failures.append(f"{mode} {corner}: {len(missing)} drivers with loads lack parasitics (at most"
                            f" {args.max_unannotated}), the first: {missing[0]}")
        for row in read_rows(folder, corner, mode):
            rows.append(dict(row, corner=corner, mode=mode))

    table = folder / "flat_timing.csv"
    with open(table, "w", newline="") as handle:
        fields = ["mode", "corner", "scope", "group", "setup_ps", "setup_path", "hold_ps", "hold_path"]
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({field: row[field] for field in fields})
    lines = [f"flat timing of {'txs_top with every txs_bank instance' if args.scope == 'top' else 'txs_bank alone'}"]
    lines += [f"{key.replace('_', ' ')}: {files[key]}" for key in needed]
    lines += sessions_text + [f"sessions took {time.time() - started:.0f} s in all", ""]
    lines += summary(rows, args.corners, args.modes)
    violated = [row for row in rows if any(
        number(row[f"{kind}_ps"]) is not None and number(row[f"{kind}_ps"]) < 0 for kind in ("setup", "hold"))]
    for row in violated:
        lines.append(f"violated: {row['mode']} {row['corner']} {row['scope']} {row['group']}"
                     f" setup {cell(row, 'setup')} ps, hold {cell(row, 'hold')} ps")
    text = folder / "flat_timing.txt"
    text.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"table {table}, summary {text}")

    if violated and not args.measure_only:
        failures.append(f"{len(violated)} rows with negative slack")
    for failure in failures:
        print(f"flat_timing: FAIL {failure}")
    if failures:
        return 1
    print("flat_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
