#!/usr/bin/env python3
"""Count a mapped netlist's cells by kind and threshold voltage, and against the planned size."""
import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.MULTILINE)
KINDS = [
    ("scan flops", r"^SDF"),
    ("flops", r"^(DFF|DHL|DLL)"),
    ("clock gates", r"^ICG"),
    ("buffers", r"^(BUF|HB)"),
    ("inverters", r"^INV"),
    ("ties", r"^TIE"),
    ("taps and fill", r"^(TAPCELL|FILLER|DECAP)"),
    ("adders", r"^(FA|HA|MAJ)"),
    ("xor", r"^X(N)?OR"),
    ("and-or", r"^(AO|OA|A2O|O2A)"),
    ("nand-nor", r"^(NAND|NOR|AOI|OAI)"),
    ("and-or simple", r"^(AND|OR)"),
]
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def kind_of(cell):
    for kind, pattern in KINDS:
        if re.match(pattern, cell):
            return kind
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--plan", type=int, help="planned cells, buffers and ties aside")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    module = text.split("endmodule")[0]
    kinds = collections.Counter()
    vts = collections.Counter()
    macros = collections.Counter()
    for cell, _ in CELL.findall(module):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        match = re.match(r"^(\w+)_ASAP7_75t_(\w+)$", cell)
        if not match:
            macros[cell] += 1
            continue
        kinds[kind_of(match.group(1))] += 1
        vts[VT.get(match.group(2), match.group(2))] += 1

    total = sum(kinds.values())
    if not total:
        sys.exit(f"cells: no standard cells found in {args.netlist}")
    print(f"{'kind':<16}{'cells':>8}{'share':>8}")
    for kind, count in kinds.most_common():
        print(f"{kind:<16}{count:>8}{100 * count / total:>7.1f}%")
    print(f"{'total':<16}{total:>8}")
    for cell, count in sorted(macros.items()):
        print(f"{'macro ' + cell:<16}{count:>8}")
    print()
    print(f"{'Vt':<16}{'cells':>8}{'share':>8}")
    for vt, count in vts.most_common():
        print(f"{vt:<16}{count:>8}{100 * count / total:>7.1f}%")

    if args.plan:
        counted = total - kinds["buffers"] - kinds["ties"] - kinds["taps and fill"]
        difference = counted - args.plan
        print()
        print(f"cells without buffers, ties and taps: {counted}, plan {args.plan}, "
              f"difference {difference:+d} ({100 * difference / args.plan:+.0f}%)")
        print(f"flops {kinds['scan flops'] + kinds['flops']}, logic without flops {counted - kinds['scan flops'] - kinds['flops']}")


if __name__ == "__main__":
    main()
