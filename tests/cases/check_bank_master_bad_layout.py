#!/usr/bin/env python3
"""Writes a small bank GDS and a top GDS that breaks it: the top's bank cell lacks one of the bank's boxes, a second
copy txs_bank$1 takes one of the eight places, so the bank cell is referenced seven times, and u_bank_6 is placed
MX. The places match tests/cases/check_bank_master_bad.json."""
import pathlib
import sys

import klayout.db

WIDTH = 10.0
HEIGHT = 4.0


def bank_cell(layout, name, boxes):
    cell = layout.create_cell(name)
    inverter = layout.cell("INVx1_ASAP7_75t_R") or layout.create_cell("INVx1_ASAP7_75t_R")
    if inverter.is_empty():
        inverter.shapes(layout.layer(1, 0)).insert(klayout.db.DBox(0, 0, 0.216, 0.27))
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, 0)).insert(klayout.db.DBox(*box))
    cell.insert(klayout.db.DCellInstArray(inverter.cell_index(), klayout.db.DTrans(1.0, 1.0)))
    return cell


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    boxes = [(235, (0, 0, WIDTH, HEIGHT)), (19, (1, 1, 3, 2)), (19, (5, 1, 7, 2))]

    bank = klayout.db.Layout()
    bank.dbu = 0.00025
    bank_cell(bank, "txs_bank", boxes)
    bank.write(str(folder / "bank.gds"))

    top = klayout.db.Layout()
    top.dbu = 0.00025
    planted = bank_cell(top, "txs_bank", boxes[:2])
    clash = bank_cell(top, "txs_bank$1", boxes)
    cell = top.create_cell("txs_top")
    for index in range(8):
        x = 12.0 * (index % 4)
        lower = index < 4 or index == 6
        y = 0.0 if index < 4 else 6.0
        trans = klayout.db.DTrans(klayout.db.DTrans.M0, x, y + HEIGHT) if lower else klayout.db.DTrans(x, y)
        master = clash if index == 1 else planted
        cell.insert(klayout.db.DCellInstArray(master.cell_index(), trans))
    top.write(str(folder / "top.gds"))
    print(f"planted layouts written to {folder}")


if __name__ == "__main__":
    main()
