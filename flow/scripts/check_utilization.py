#!/usr/bin/env python3
"""Utilization of each level by its own outline: standard cells, taps and macros over the core."""
import argparse
import pathlib
import sys

import check_database


def measure(summary):
    areas = {"cell": 0.0, "tap": 0.0, "block": 0.0, "fill": 0.0}
    counts = {"cell": 0, "tap": 0, "block": 0, "fill": 0}
    for name, entry in summary["masters"].items():
        kind = check_database.role(entry)
        areas[kind] += entry["count"] * entry["area_um2"]
        counts[kind] += entry["count"]
    die_width, die_height, die_area = check_database.box_size(summary["die_um"])
    core_width, core_height, core_area = check_database.box_size(summary["core_um"])
    if core_area <= 0:
        raise check_database.CheckError(f"{summary['design']}: the core has no area")
    used = areas["cell"] + areas["tap"] + areas["block"]
    free = core_area - areas["block"]
    return {
        "design": summary["design"],
        "die": (die_width, die_height, die_area),
        "core": (core_width, core_height, core_area),
        "areas": areas,
        "counts": counts,
        "utilization_pct": 100.0 * used / core_area,
        "cell_pct_of_free": 100.0 * (areas["cell"] + areas["tap"]) / free if free > 0 else float("inf"),
        "unplaced": summary.get("unplaced", 0),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its database (.odb) or database summary (.json)")
    parser.add_argument("--limit", action="append", default=[], metavar="[NAME=]PERCENT",
                        help="highest utilization, for every level or for the one named (default 70)")
    parser.add_argument("--out", default="build/checks/utilization", help="folder for the summaries")
    args = parser.parse_args()

    failures = []
    limits = {}
    for limit in args.limit:
        name, _, value = limit.rpartition("=")
        try:
            limits[name] = float(value)
        except ValueError:
            failures.append(f"--limit {limit}: no number")

    labels = [level.partition("=")[0] for level in args.level]
    for name in limits:
        if name and name not in labels:
            failures.append(f"--limit {name}=...: no level of that name")

    for level in args.level:
        label, _, source = level.partition("=")
        if not source:
            failures.append(f"{level}: give NAME=FILE")
            continue
        try:
            figures = measure(check_database.load(source, pathlib.Path(args.out), label))
        except check_database.CheckError as error:
            failures.append(str(error))
            continue
        limit = limits.get(label, limits.get("", 70.0))
        die_width, die_height, die_area = figures["die"]
        core_width, core_height, core_area = figures["core"]
        areas = figures["areas"]
        counts = figures["counts"]
        print(f"{label} ({figures['design']}, {source})")
        print(f"  die    {die_width:9.3f} x {die_height:8.3f} um  {die_area:11.1f} um2")
        print(f"  core   {core_width:9.3f} x {core_height:8.3f} um  {core_area:11.1f} um2")
        print(f"  cells  {counts['cell']:9d}  {areas['cell']:11.1f} um2")
        print(f"  taps   {counts['tap']:9d}  {areas['tap']:11.1f} um2")
        print(f"  macros {counts['block']:9d}  {areas['block']:11.1f} um2")
        print(f"  fill   {counts['fill']:9d}  {areas['fill']:11.1f} um2 (not counted)")
        print(f"  cells and taps over the core less macros {figures['cell_pct_of_free']:.1f}%")
        print(f"  utilization {figures['utilization_pct']:.1f}% (limit {limit:g}%)")
        if figures["unplaced"]:
            print(f"  note: {figures['unplaced']} instances are not placed yet")
        if figures["utilization_pct"] > limit:
            failures.append(f"{label}: utilization {figures['utilization_pct']:.1f}% is above {limit:g}%")

    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    if failures:
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
