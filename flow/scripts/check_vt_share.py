#!/usr/bin/env python3
"""SLVT share of the standard cells of the bank, of the top's own cells, and of the whole design."""
import argparse
import collections
import pathlib
import sys

import check_database

THRESHOLDS = ("LVT", "RVT", "SLVT", "SRAM", "other")


def tally(summary):
    """Cell count and area by threshold voltage, taps and fill left out since they hold no logic."""
    counts = collections.Counter()
    areas = collections.Counter()
    blocks = collections.Counter()
    for name, entry in summary["masters"].items():
        kind = check_database.role(entry)
        if kind == "block":
            blocks[name] += entry["count"]
            continue
        if kind != "cell":
            continue
        threshold = check_database.threshold_voltage(name) or "other"
        counts[threshold] += entry["count"]
        areas[threshold] += entry["count"] * entry["area_um2"]
    return counts, areas, blocks


def share(part, whole):
    return 100.0 * part / whole if whole else 0.0


def show(label, counts, areas, limit, failures):
    cells = sum(counts.values())
    area = sum(areas.values())
    if not cells:
        failures.append(f"{label}: no standard cell")
        return
    print(label)
    for threshold in THRESHOLDS:
        if counts[threshold]:
            print(f"  {threshold:5s} {counts[threshold]:9d} cells {share(counts[threshold], cells):5.1f}%"
                  f"  {areas[threshold]:11.1f} um2 {share(areas[threshold], area):5.1f}%")
    by_count = share(counts["SLVT"], cells)
    by_area = share(areas["SLVT"], area)
    print(f"  SLVT share {by_count:.1f}% of {cells} cells, {by_area:.1f}% of {area:.1f} um2 (limit {limit:g}%)")
    if by_count > limit or by_area > limit:
        failures.append(f"{label}: SLVT takes {by_count:.1f}% of the cells and {by_area:.1f}% of their area,"
                        f" above {limit:g}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", required=True, help="the bank's database (.odb) or database summary (.json)")
    parser.add_argument("--top", required=True, help="the top's database (.odb) or database summary (.json)")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent (default 25)")
    parser.add_argument("--out", default="build/checks/vt_share", help="folder for the summaries")
    args = parser.parse_args()

    failures = []
    folder = pathlib.Path(args.out)
    try:
        bank = check_database.load(args.bank, folder, "bank")
        top = check_database.load(args.top, folder, "top")
    except check_database.CheckError as error:
        print(f"check_vt_share: FAIL {error}")
        return 1

    bank_counts, bank_areas, _ = tally(bank)
    top_counts, top_areas, top_blocks = tally(top)
    copies = top_blocks[bank["design"]]
    if not copies:
        failures.append(f"{top['design']} holds no instance of {bank['design']}")
    show(f"{bank['design']} ({args.bank})", bank_counts, bank_areas, args.limit, failures)
    show(f"{top['design']} own cells ({args.top})", top_counts, top_areas, args.limit, failures)

    total_counts = collections.Counter(top_counts)
    total_areas = collections.Counter(top_areas)
    for threshold in THRESHOLDS:
        total_counts[threshold] += copies * bank_counts[threshold]
        total_areas[threshold] += copies * bank_areas[threshold]
    show(f"whole design, {top['design']} with {copies} x {bank['design']}", total_counts, total_areas, args.limit,
         failures)

    for failure in failures:
        print(f"check_vt_share: FAIL {failure}")
    if failures:
        return 1
    print("check_vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
