#!/usr/bin/env python3
"""Per-instance slack of flat timing runs side by side: for each bank instance and port group, and for the top's own
paths, the worst setup and the worst hold over every corner of one mode, one column a run, from the CSV tables that
flow/scripts/flat_timing.py writes. Runs are named on the command line as NAME=TABLE, in the columns' order. A
missing table, mode, instance or group is an error."""
import argparse
import csv
import sys

GROUPS = ["internal", "spine_in", "spine_out", "record_in", "record_out"]
ROWS = [(f"u_bank_{index}", group) for index in range(8) for group in GROUPS] + [("top", "own")]


def worst(table, mode):
    result = {}
    try:
        handle = open(table)
    except OSError as error:
        sys.exit(f"flat_compare: {table} cannot be read ({error.strerror})")
    with handle:
        for row in csv.DictReader(handle):
            if row["mode"] != mode:
                continue
            for kind, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                if row[column] in ("", "-"):
                    continue
                key = (row["scope"], row["group"], kind)
                value = float(row[column])
                if key not in result or value < result[key]:
                    result[key] = value
    return result


def run(text):
    name, separator, table = text.partition("=")
    if not separator or not name or not table:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=TABLE")
    return name, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=run, metavar="NAME=TABLE", help="a run's name and its flat_timing.csv")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    args = parser.parse_args()
    figures = {name: worst(table, args.mode) for name, table in args.runs}
    missing = []
    cells = {}
    for scope, group in ROWS:
        for name, found in figures.items():
            text = []
            for kind in ("setup", "hold"):
                key = (scope, group, kind)
                if key in found:
                    text.append(f"{found[key]:.1f}")
                else:
                    missing.append(f"{name} {scope} {group} {kind}")
                    text.append("?")
            cells[(scope, group, name)] = " / ".join(text)

    names = list(figures)
    if args.format == "rst":
        print(".. list-table::\n   :header-rows: 1\n")
        lines = [["instance", "group"] + names]
        lines += [[scope, group] + [cells[(scope, group, name)] for name in names] for scope, group in ROWS]
        for line in lines:
            print("\n".join([f"   * - {line[0]}"] + [f"     - {field}" for field in line[1:]]))
    else:
        print(f"worst over every corner of {args.mode}, setup / hold in ps")
        print(f"{'instance':10} {'group':11}" + "".join(f"{name:>20}" for name in names))
        for scope, group in ROWS:
            print(f"{scope:10} {group:11}" + "".join(f"{cells[(scope, group, name)]:>20}" for name in names))
    if missing:
        sys.exit(f"flat_compare: no figure for {', '.join(missing)}")


if __name__ == "__main__":
    main()
