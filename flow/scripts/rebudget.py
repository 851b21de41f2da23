#!/usr/bin/env python3
"""Port budgets of the bank from flat timing: for each functional port group, the worst instance's flat slack is
split evenly between bank and top. With B the budget (input or output delay against the engine clock), S the slack,
alone the bank's own run and flat the whole design's:

    setup (max delay):  B' = B + S_alone - S_flat / 2     the bank's own slack becomes S_flat / 2
    hold (min delay):   B' = B + H_flat / 2 - H_alone     the bank's own slack becomes H_flat / 2

A budget moves only where the flat run misses (S_flat or H_flat below zero); where it meets, the budget stays, since
splitting a met margin only tightens one side: a hold budget moved for a group that met by 5 ps flat had the bank's
hold repair buffer every one of its 512 record inputs at the west edge, and the bank's global route overflowed.

Setup is taken at the worst corner of the functional mode, and hold likewise. Reads the bank's constraints and the
CSV tables of flow/scripts/flat_timing.py for the bank alone and for the top with its banks."""
import argparse
import csv
import re
import sys

GROUPS = ["spine_in", "spine_out", "record_in", "record_out"]
BUDGET = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$engine\s+-(max|min)\s+(-?[\d.]+)\s+\$(\w+)\s*$")


def budgets(sdc):
    found = {}
    with open(sdc) as handle:
        for line in handle:
            match = BUDGET.match(line.strip())
            if match and match.group(4) in GROUPS:
                found[(match.group(4), match.group(2))] = float(match.group(3))
    missing = [(group, kind) for group in GROUPS for kind in ("max", "min") if (group, kind) not in found]
    if missing:
        sys.exit(f"rebudget: no budget in {sdc} for {missing}")
    return found


def worst(table, mode, scopes):
    """worst setup and hold slack of each group over the given scopes and every corner, with where it was"""
    result = {}
    with open(table) as handle:
        for row in csv.DictReader(handle):
            if row["mode"] != mode or row["group"] not in GROUPS or row["scope"] not in scopes:
                continue
            for kind, column in (("max", "setup_ps"), ("min", "hold_ps")):
                if row[column] in ("", "-"):
                    continue
                value = float(row[column])
                key = (row["group"], kind)
                if key not in result or value < result[key][0]:
                    result[key] = (value, f"{row['scope']} {row['corner']}")
    missing = [(group, kind) for group in GROUPS for kind in ("max", "min") if (group, kind) not in result]
    if missing:
        sys.exit(f"rebudget: no slack in {table} for {missing}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", default="constraints/txs_bank/func.sdc")
    parser.add_argument("--alone", required=True, help="flat_timing.csv of the bank alone")
    parser.add_argument("--flat", required=True, help="flat_timing.csv of the top with its banks")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    given = budgets(args.sdc)
    alone = worst(args.alone, args.mode, {"txs_bank"})
    flat = worst(args.flat, args.mode, {f"u_bank_{index}" for index in range(8)})
    print(f"{'group':12} {'kind':4} {'budget':>8} {'alone':>8} {'flat':>8} {'worst at':>16} {'new budget':>11} "
          f"{'bank after':>11}")
    for group in GROUPS:
        for kind in ("max", "min"):
            budget = given[(group, kind)]
            own = alone[(group, kind)][0]
            whole, where = flat[(group, kind)]
            if whole >= 0:
                new = budget
            elif kind == "max":
                new = budget + own - whole / 2
            else:
                new = budget + whole / 2 - own
            after = own - (new - budget) if kind == "max" else own + (new - budget)
            print(f"{group:12} {kind:4} {budget:8.1f} {own:8.1f} {whole:8.1f} {where:>16} {new:11.1f} {after:11.1f}")


if __name__ == "__main__":
    main()
