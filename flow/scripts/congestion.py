#!/usr/bin/env python3
"""Read the global router's final congestion table from a stage log: usage and overflow by layer."""
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--max-usage", type=float, default=None, help="fail above this usage (percent) on any layer")
    args = parser.parse_args()
    text = pathlib.Path(args.log).read_text()
    table = text.split("Final congestion report")
    if len(table) < 2:
        sys.exit(f"congestion: no final congestion report in {args.log}")
    rows = ROW.findall(table[-1].split("Total wirelength")[0])
    if not rows:
        sys.exit(f"congestion: the congestion table in {args.log} has no rows")
    failed = False
    print(f"{'layer':<7}{'usage':>8}{'overflow':>10}")
    for layer, _, _, usage, _, _, overflow in rows:
        print(f"{layer:<7}{float(usage):>7.1f}%{int(overflow):>10}")
        if layer != "Total" and args.max_usage is not None and float(usage) > args.max_usage:
            failed = True
        if int(overflow):
            failed = True
    wirelength = re.search(r"Total wirelength: (\d+) um", table[-1])
    if wirelength:
        print(f"wire length {wirelength.group(1)} um")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
