#!/usr/bin/env python3
"""Print a block's RTL file list, one a line, from designs/NAME.json, globs expanded in order."""
import argparse
import glob
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("block")
    parser.add_argument("--output", help="write the list here, only if it changed")
    args = parser.parse_args()

    design = pathlib.Path("designs") / f"{args.block}.json"
    if design.exists():
        patterns = json.loads(design.read_text())["files"]
    else:
        patterns = ["rtl/txs_pkg.sv", "rtl/lib/*.sv", f"rtl/{args.block.removeprefix('txs_')}/*.sv"]

    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"design_files: {pattern} matches nothing")
        files += [match for match in matches if match not in files]

    text = "".join(f"{name}\n" for name in files)
    if args.output:
        output = pathlib.Path(args.output)
        if not output.exists() or output.read_text() != text:
            output.parent.mkdir(parents=True, exist_ok=True)
            output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
