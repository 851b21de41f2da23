#!/usr/bin/env python3
"""Per-instance slack of two flat timing runs side by side: for each bank instance and port group, the worst setup
and the worst hold over every corner of one mode, before and after, from the CSV tables that
flow/scripts/flat_timing.py writes. A missing table, mode, instance or group is an error."""
import argparse
import csv
import sys

GROUPS = ["internal", "spine_in", "spine_out", "record_in", "record_out"]
SCOPES = [f"u_bank_{index}" for index in range(8)] + ["top"]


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="flat_timing.csv of the earlier run")
    parser.add_argument("--after", required=True, help="flat_timing.csv of the later run")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    before = worst(args.before, args.mode)
    after = worst(args.after, args.mode)
    missing = []
    print(f"worst over every corner of {args.mode}, setup / hold in ps, before -> after")
    print(f"{'scope':10}" + "".join(f"{group:>30}" for group in GROUPS))
    for scope in SCOPES:
        cells = []
        for group in GROUPS if scope != "top" else ["own"]:
            text = []
            for kind in ("setup", "hold"):
                key = (scope, group, kind)
                if key not in before or key not in after:
                    missing.append(f"{scope} {group} {kind}")
                    text.append("?")
                else:
                    text.append(f"{before[key]:.1f}->{after[key]:.1f}")
            cells.append(" / ".join(text))
        print(f"{scope:10}" + "".join(f"{cell:>30}" for cell in cells))
    if missing:
        sys.exit(f"flat_compare: no figure for {', '.join(missing)}")


if __name__ == "__main__":
    main()
