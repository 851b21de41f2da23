#!/usr/bin/env python3
"""Utilization of each level's outline, the channels between the block outlines placed in it, and the density of the
level's own cells outside those outlines."""
import argparse
import pathlib
import sys

import check_database


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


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
    return {
        "design": summary["design"],
        "die": (die_width, die_height, die_area),
        "core": (core_width, core_height, core_area),
        "areas": areas,
        "counts": counts,
        "utilization_pct": 100.0 * used / core_area,
        "unplaced": summary.get("unplaced", 0),
    }


def outlines(summary, label):
    blocks = summary.get("blocks")
    if blocks is None:
        raise check_database.CheckError(f"{label}: the summary lists no block outlines")
    if not blocks:
        raise check_database.CheckError(f"{label}: the database holds no block")
    unplaced = [block["name"] for block in blocks if not block["placed"]]
    if unplaced:
        raise check_database.CheckError(f"{label}: blocks not placed: {', '.join(unplaced)}")
    return blocks


def density(summary, figures, label):
    """Own cells and taps over the core less the block outlines that lie in it."""
    blocks = outlines(summary, label)
    covered = sum(overlap(block["box_um"], summary["core_um"]) for block in blocks)
    free = figures["core"][2] - covered
    if free <= 0:
        raise check_database.CheckError(f"{label}: the block outlines cover the core")
    own = figures["areas"]["cell"] + figures["areas"]["tap"]
    return 100.0 * own / free, own, free, len(blocks)


def rows(blocks):
    """Block outlines grouped into rows by their vertical extent, each row west to east."""
    grouped = []
    for block in sorted(blocks, key=lambda block: (block["box_um"][1], block["box_um"][0])):
        box = block["box_um"]
        for row in grouped:
            first = row[0]["box_um"]
            if min(first[3], box[3]) - max(first[1], box[1]) > 0:
                row.append(block)
                break
        else:
            grouped.append([block])
    return [sorted(row, key=lambda block: block["box_um"][0]) for row in grouped]


def parse_rules(entries, fields, option, failures):
    rules = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        try:
            numbers = [float(part) for part in value.split(":")]
        except ValueError:
            numbers = []
        if not name or len(numbers) != fields:
            failures.append(f"{option} {entry}: give NAME={':'.join(['NUMBER'] * fields)}")
            continue
        rules[name] = numbers
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=FILE",
                        help="a level and its database (.odb) or database summary (.json)")
    parser.add_argument("--band", action="append", default=[], metavar="NAME=TARGET:BELOW:ABOVE",
                        help="utilization of cells, taps and macros over the core, in percent, and the points that it"
                             " may lie below and above the target")
    parser.add_argument("--channel", action="append", default=[], metavar="NAME=UM",
                        help="widest gap between neighbouring block outlines in a row")
    parser.add_argument("--density", action="append", default=[], metavar="NAME=PERCENT",
                        help="highest share of the core less the block outlines that the level's own cells and taps"
                             " take")
    parser.add_argument("--out", default="build/checks/utilization", help="folder for the summaries")
    args = parser.parse_args()

    failures = []
    bands = parse_rules(args.band, 3, "--band", failures)
    channels = parse_rules(args.channel, 1, "--channel", failures)
    densities = parse_rules(args.density, 1, "--density", failures)

    labels = [level.partition("=")[0] for level in args.level]
    for rules, option in ((bands, "--band"), (channels, "--channel"), (densities, "--density")):
        for name in rules:
            if name not in labels:
                failures.append(f"{option} {name}=...: no level of that name")

    for level in args.level:
        label, _, source = level.partition("=")
        if not source:
            failures.append(f"{level}: give NAME=FILE")
            continue
        if label not in bands and label not in channels and label not in densities:
            failures.append(f"{label}: no rule to judge it by (--band, --channel or --density)")
            continue
        try:
            summary = check_database.load(source, pathlib.Path(args.out), label)
            figures = measure(summary)
        except check_database.CheckError as error:
            failures.append(str(error))
            continue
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
        if figures["unplaced"]:
            print(f"  note: {figures['unplaced']} instances are not placed yet")

        # utilization band
        utilization = figures["utilization_pct"]
        if label in bands:
            target, below, above = bands[label]
            low, high = target - below, target + above
            print(f"  utilization {utilization:.1f}% (target {target:g}%, -{below:g} to +{above:g} points:"
                  f" {low:.1f} to {high:.1f}%)")
            if not low <= utilization <= high:
                failures.append(f"{label}: utilization {utilization:.1f}% lies outside {low:.1f} to {high:.1f}%")
        else:
            print(f"  utilization {utilization:.1f}% with the macros counted (not judged)")

        # channels
        if label in channels:
            limit = channels[label][0]
            try:
                grouped = rows(outlines(summary, label))
            except check_database.CheckError as error:
                failures.append(str(error))
                grouped = None
            if grouped is not None:
                gaps = []
                for row in grouped:
                    bottom = min(block["box_um"][1] for block in row)
                    top = max(block["box_um"][3] for block in row)
                    widths = []
                    for west, east in zip(row, row[1:]):
                        gap = east["box_um"][0] - west["box_um"][2]
                        widths.append(f"{gap:.3f}")
                        gaps.append((gap, west["name"], east["name"]))
                    print(f"  row y {bottom:.3f} to {top:.3f} um: {' '.join(block['name'] for block in row)};"
                          f" channels {' '.join(widths) or 'none'} um")
                if not gaps:
                    failures.append(f"{label}: no two block outlines side by side, so no channel to measure")
                else:
                    widest = max(gaps)
                    print(f"  channels: {len(gaps)}, {min(gaps)[0]:.3f} to {widest[0]:.3f} um (limit {limit:g} um)")
                    for gap, west, east in gaps:
                        if gap > limit + 1e-6:
                            failures.append(f"{label}: channel {west} to {east} is {gap:.3f} um, above {limit:g} um")

        # own density outside the blocks
        if label in densities:
            limit = densities[label][0]
            try:
                share, own, free, blocks = density(summary, figures, label)
            except check_database.CheckError as error:
                failures.append(str(error))
            else:
                print(f"  own cells and taps {own:.1f} um2 over the core less {blocks} block outlines"
                      f" ({free:.1f} um2): {share:.1f}% (limit {limit:g}%)")
                if share > limit:
                    failures.append(f"{label}: own cells and taps take {share:.1f}% of the core less the block"
                                    f" outlines, above {limit:g}%")

    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    if failures:
        return 1
    print("check_utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
