#!/usr/bin/env python3
"""Clock insertion delay and skew of each level and of the flat design at every corner, in functional mode, and the
distance of the port registers from the mean arrival."""
import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

LEVEL_TCL = "flow/scripts/clock_tree_level.tcl"
BANK = re.compile(r"^(u_bank_\d+)/")


class CheckError(Exception):
    pass


def run_level(label, database, spef, corner, folder, timeout):
    """Clock arrivals of one level at one corner, measured by openroad on its database."""
    if not pathlib.Path(f"flow/{label}/setup.tcl").is_file():
        raise CheckError(f"{label}: no level of that name (flow/{label}/setup.tcl)")
    if not pathlib.Path(database).is_file():
        raise CheckError(f"{label}: {database} does not exist")
    if spef and not pathlib.Path(spef).is_file():
        raise CheckError(f"{label}: {spef} does not exist")
    folder.mkdir(parents=True, exist_ok=True)
    result = folder / f"{label}_{corner}.json"
    log = folder / f"{label}_{corner}.log"
    result.unlink(missing_ok=True)
    environment = dict(os.environ, BLOCK=label, OUT=f"build/{label}", DB=database, CORNER=corner,
                       RESULT=str(result), SPEF=spef or "")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(["openroad", "-no_init", "-exit", LEVEL_TCL], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label}: openroad did not finish at {corner} in {timeout} s, see {log}")
    if status != 0 or not result.is_file():
        raise CheckError(f"{label}: openroad failed at {corner}, see {log}")
    return result


def read_arrivals(path, label):
    try:
        clocks = json.loads(pathlib.Path(path).read_text())["clocks"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{label}: cannot read clock arrivals from {path} ({error})")
    if not any(clock["registers"] for clock in clocks.values()):
        raise CheckError(f"{label}: {path} lists no register")
    return clocks


def current(folder):
    """The flat run's inputs, by content, are the files that now lie at their paths."""
    try:
        manifest = json.loads((pathlib.Path(folder) / "inputs.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"flat: no record of the run's inputs in {folder} ({error})")
    if manifest.get("scope") != "top":
        raise CheckError(f"flat: the run in {folder} timed the bank alone, not the top with its banks")
    for path, recorded in manifest["inputs"].items():
        hasher = hashlib.sha256()
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    hasher.update(block)
        except OSError:
            raise CheckError(f"flat: {path}, an input of the run in {folder}, is gone")
        if hasher.hexdigest() != recorded:
            raise CheckError(f"flat: {path} has changed since the run in {folder}; run the flat timing again")
    return list(manifest["inputs"])


def spread(registers):
    """Latency of each register as the midpoint of its early and late arrival, as the port budgets count it."""
    latencies = [(early + late) / 2 for _, early, late, _ in registers]
    mean = sum(latencies) / len(latencies)
    return latencies, mean


def judge(title, clock, data, limit, failures, groups=None):
    registers = data["registers"]
    if not registers:
        return
    latencies, mean = spread(registers)
    ports = [latency for latency, register in zip(latencies, registers) if register[3]]
    print(f"  {title} {clock}: {len(registers)} registers, insertion min {min(latencies):.1f} mean {mean:.1f}"
          f" max {max(latencies):.1f} ps, skew {max(latencies) - min(latencies):.1f} ps")
    for group, members in (groups if groups and len(groups) > 1 else {}).items():
        values = [latencies[index] for index in members]
        print(f"    {group:9s} {len(values):6d} registers, min {min(values):7.1f} mean {sum(values) / len(values):7.1f}"
              f" max {max(values):7.1f} ps")
    if not ports:
        print("    no register on a port path")
        return
    distance, farthest = max((abs(latency - mean), register[0])
                             for latency, register in zip(latencies, registers) if register[3])
    # sign-off's bar for ASAP7: 5% of the clock's period or 30 ps, the larger
    bar = max(0.05 * data["period"], 30.0)
    if limit is not None:
        bar = min(bar, limit)
    print(f"    {len(ports)} port registers, {min(ports):.1f} to {max(ports):.1f} ps, at most {distance:.1f} ps from"
          f" the mean at {farthest} (limit {bar:.1f} ps at a period of {data['period']:g} ps)")
    if distance > bar:
        failures.append(f"{title} {clock}: a port register lies {distance:.1f} ps from the mean, above {bar:.1f} ps")


def bank_groups(registers):
    groups = {}
    for index, register in enumerate(registers):
        match = BANK.match(register[0])
        groups.setdefault(match.group(1) if match else "top", []).append(index)
    return dict(sorted(groups.items(), key=lambda item: (item[0] != "top", item[0])))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DATABASE",
                        help="a level by its block name (txs_bank, txs_top) and its database with a built clock tree")
    parser.add_argument("--spef", action="append", default=[], metavar="NAME=SPEF",
                        help="extracted parasitics of a level; without them the wires are estimated")
    parser.add_argument("--flat", help="folder of the flat timing run, with func_CORNER.clock.json")
    parser.add_argument("--arrivals", action="append", default=[], metavar="NAME=JSON",
                        help="clock arrivals already measured, as clock_tree_latency.tcl writes them")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit", type=float,
                        help="largest distance of a port register from the mean arrival in ps, where tighter than"
                             " 5%% of the clock's period or 30 ps, the larger")
    parser.add_argument("--out", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each openroad session")
    args = parser.parse_args()

    failures = []
    folder = pathlib.Path(args.out)
    spefs = dict(entry.partition("=")[::2] for entry in args.spef)
    if not args.level and not args.flat and not args.arrivals:
        failures.append("no level, flat run or arrivals given")
    for entry in args.level:
        label, _, database = entry.partition("=")
        print(f"{label} ({database}, {'parasitics from ' + spefs[label] if label in spefs else 'wires estimated'})")
        for corner in args.corners:
            try:
                clocks = read_arrivals(run_level(label, database, spefs.get(label), corner, folder, args.timeout),
                                       label)
            except CheckError as error:
                failures.append(str(error))
                continue
            for clock, data in clocks.items():
                judge(f"{label} {corner}", clock, data, args.limit, failures)

    if args.flat:
        print(f"flat design ({args.flat}, each register's arrival timed through the top and its bank)")
        try:
            print(f"  from {', '.join(current(args.flat))}")
        except CheckError as error:
            failures.append(str(error))
        for corner in args.corners:
            try:
                clocks = read_arrivals(pathlib.Path(args.flat) / f"func_{corner}.clock.json", "flat")
            except CheckError as error:
                failures.append(str(error))
                continue
            for clock, data in clocks.items():
                judge(f"flat {corner}", clock, data, args.limit, failures, bank_groups(data["registers"]))

    for entry in args.arrivals:
        label, _, path = entry.partition("=")
        print(f"{label} ({path})")
        try:
            clocks = read_arrivals(path, label)
        except CheckError as error:
            failures.append(str(error))
            continue
        for clock, data in clocks.items():
            judge(label, clock, data, args.limit, failures, bank_groups(data["registers"]))

    for failure in dict.fromkeys(failures):
        print(f"check_clock_tree: FAIL {failure}")
    if failures:
        return 1
    print("check_clock_tree: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
