#!/usr/bin/env python3
"""Summarize a stage's timing report (report_checks, report_tns, report_wns): the worst setup paths with their
start, end, logic depth and delay, and the totals."""
import argparse
import pathlib
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.MULTILINE).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.MULTILINE).group(1)
        kind = re.search(r"^Path Type: (\w+)", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack", block, re.MULTILINE)
        arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", block, re.MULTILINE)
        # each cell output on the data path is a line ending in 'name/PIN (CELL)'
        data = block.split("data arrival time")[0]
        stages = re.findall(r"[\^v] \S+/(?:Y|QN|Q|CON|SN|GCLK|rdata_out\[\d+\]) \((\S+)\)", data)
        yield {
            "start": start,
            "end": end,
            "kind": kind.group(1) if kind else "?",
            "slack": float(slack.group(1)) if slack else None,
            "arrival": float(arrival.group(1)) if arrival else None,
            "depth": len(stages),
            "macro": any(cell.startswith("fakeregfile") for cell in stages),
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    args = parser.parse_args()
    text = pathlib.Path(args.report).read_text()

    found = [path for path in paths(text) if path["kind"] == "max"]
    if not found:
        sys.exit(f"timing: no setup path in {args.report}")
    tns = re.search(r"^tns (?:max )?(-?[\d.]+)", text, re.MULTILINE)
    wns = re.search(r"^wns (?:max )?(-?[\d.]+)", text, re.MULTILINE)
    print(f"wns {wns.group(1) if wns else '?'} ps, tns {tns.group(1) if tns else '?'} ps")
    print(f"{'slack':>8} {'arrival':>8} {'depth':>5}  startpoint -> endpoint")
    for path in sorted(found, key=lambda path: path["slack"]):
        macro = " (from a macro)" if path["macro"] else ""
        print(f"{path['slack']:>8.1f} {path['arrival']:>8.1f} {path['depth']:>5}  {path['start']} -> {path['end']}{macro}")


if __name__ == "__main__":
    main()
