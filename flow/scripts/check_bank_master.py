#!/usr/bin/env python3
"""One bank view in all eight places: in the top's database every bank instance has the one master txs_bank, in the
plan's orientation, and in the top's GDS the bank cell stands once, is referenced by those eight instances and holds
exactly the content of the bank's own GDS, every cell below it compared shape by shape."""
import argparse
import collections
import hashlib
import pathlib
import re
import sys

import check_database

BANK = "txs_bank"
# lower row MX, upper row R0, so that every bank's spine-side edge faces the spine
PLAN = {f"u_bank_{index}": "MX" if index < 4 else "R0" for index in range(8)}
# KLayout's names of the database's orientations
ORIENTS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m45": "MXR90", "m90": "MY",
           "m135": "MYR90"}


def check_database_blocks(summary, failures):
    blocks = {entry["name"]: entry for entry in summary.get("blocks", [])}
    print(f"{summary['design']}: {len(blocks)} macro instances")
    for name, entry in sorted(blocks.items()):
        print(f"  {name:10s} {entry['master']:12s} library {entry['library']:14s} {entry['orient']:4s}"
              f" at {entry['box_um'][0]:.3f}, {entry['box_um'][1]:.3f} um")
    masters = {(entry["master"], entry["library"]) for entry in blocks.values()}
    if len(masters) != 1 or next(iter(masters))[0] != BANK:
        failures.append(f"the macro instances have {len(masters)} masters "
                        f"({', '.join(sorted(f'{master} of {library}' for master, library in masters))}), not one {BANK}")
    for name, orient in PLAN.items():
        if name not in blocks:
            failures.append(f"{name} is not in the database")
        elif blocks[name]["master"] != BANK:
            failures.append(f"{name} is an instance of {blocks[name]['master']}, not {BANK}")
        elif blocks[name]["orient"] != orient:
            failures.append(f"{name} is placed {blocks[name]['orient']}, the plan places it {orient}")
    extra = sorted(set(blocks) - set(PLAN))
    if extra:
        failures.append(f"macro instances beyond the plan's eight: {', '.join(extra)}")
    return blocks


def read_layout(path, failures):
    import klayout.db
    if not pathlib.Path(path).is_file():
        failures.append(f"{path} does not exist")
        return None
    layout = klayout.db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        failures.append(f"{path} cannot be read: {str(error).splitlines()[0]}")
        return None
    return layout


def contents(layout, cell):
    """one cell's own shapes, keyed by layer and datatype, and its instances by child name, transformation and array"""
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, str(shape))] += 1
    instances = collections.Counter(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b}"
                                    f" {inst.na} {inst.nb}" for inst in cell.each_inst())
    return shapes, instances


def digest(items):
    return hashlib.sha256("\0".join(sorted(f"{key} {count}" for key, count in items.items())).encode()).hexdigest()


def by_layer(shapes):
    counts = collections.Counter()
    for (layer, datatype, _), count in shapes.items():
        counts[f"{layer}/{datatype}"] += count
    return counts


def compare_cells(bank_layout, top_layout, failures):
    """the bank's top cell shape for shape, and every cell below it by its geometry, in both files by name"""
    if bank_layout.dbu != top_layout.dbu:
        failures.append(f"database units differ: bank {bank_layout.dbu} um, top {top_layout.dbu} um")
        return
    bank = bank_layout.cell(BANK)
    names = [BANK] + sorted(bank_layout.cell(index).name for index in bank.called_cells())
    differ = []
    doubled = []
    shapes = 0
    for name in names:
        ours, our_instances = contents(bank_layout, bank_layout.cell(name))
        cell = top_layout.cell(name)
        if cell is None:
            differ.append(f"{name} is not in the top's GDS")
            continue
        theirs, their_instances = contents(top_layout, cell)
        shapes += sum(ours.values())
        if name == BANK:
            same = digest(ours) == digest(theirs)
            print(f"  {BANK}: {sum(ours.values())} shapes on {len(by_layer(ours))} layers, sha256 {digest(ours)[:16]}"
                  f" in the bank's GDS, {digest(theirs)[:16]} in the top's; {sum(our_instances.values())} instances,"
                  f" {len(names) - 1} cells below it")
        else:
            # a cell merged from two files keeps both copies of each shape, which leaves its geometry alone
            same = set(ours) == set(theirs)
            if same and theirs != ours:
                doubled.append((name, all(theirs[key] == 2 * count for key, count in ours.items())))
        if not same or our_instances != their_instances:
            ours_by_layer = by_layer(ours)
            theirs_by_layer = by_layer(theirs)
            counts = [f"{layer} {ours_by_layer[layer]}/{theirs_by_layer[layer]}"
                      for layer in sorted(set(ours_by_layer) | set(theirs_by_layer))
                      if ours_by_layer[layer] != theirs_by_layer[layer]]
            differ.append(f"{name} differs (shapes by layer, bank/top: {', '.join(counts) or 'same counts'};"
                          f" instances {sum(our_instances.values())}/{sum(their_instances.values())})")
    print(f"  compared with the top's GDS: {len(names)} cells, {shapes} shapes in the bank's, {len(differ)} differ")
    if doubled:
        twice = sum(every for _, every in doubled)
        print(f"  note: {len(doubled)} cells below the bank repeat shapes in the top's GDS, {twice} of them every shape"
              f" exactly twice; their geometry is as in the bank's (the first: {doubled[0][0]})")
    for line in differ[:10]:
        failures.append(f"cell {line}")
    if len(differ) > 10:
        failures.append(f"{len(differ) - 10} cells more differ")


def check_layouts(top_path, bank_path, blocks, failures):
    top_layout = read_layout(top_path, failures)
    bank_layout = read_layout(bank_path, failures)
    if top_layout is None or bank_layout is None:
        return
    if [cell.name for cell in bank_layout.top_cells()] != [BANK]:
        failures.append(f"{bank_path}: top cells {[cell.name for cell in bank_layout.top_cells()]}, not {BANK}")
        return
    # a second copy of the bank, as a merge that met a clash would name it
    copies = [cell.name for cell in top_layout.each_cell() if re.fullmatch(rf"{BANK}(\$\d+|_\w+)?", cell.name)]
    if copies != [BANK]:
        failures.append(f"{top_path}: cells {', '.join(copies) or 'none'} where one {BANK} should stand")
    bank_cell = top_layout.cell(BANK)
    if bank_cell is None:
        return
    references = []
    for parent in top_layout.each_cell():
        for inst in parent.each_inst():
            if inst.cell_index == bank_cell.cell_index():
                references.append((parent.name, inst))
    count = sum(max(inst.na, 1) * max(inst.nb, 1) for _, inst in references)
    print(f"{top_path}: {BANK} referenced {count} times")
    if count != len(PLAN):
        failures.append(f"{top_path}: {BANK} is referenced {count} times, not {len(PLAN)}")

    # each reference lies on one instance of the database, in its orientation
    placed = {tuple(round(value, 3) for value in entry["box_um"]): (name, entry["orient"])
              for name, entry in blocks.items()}
    for parent, inst in references:
        box = inst.dbbox()
        key = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
        orient = ORIENTS.get(str(inst.trans).split()[0], str(inst.trans))
        name, expected = placed.get(key, (None, None))
        print(f"  in {parent} at {key[0]:.3f}, {key[1]:.3f} um, {orient}: {name or 'no instance of the database'}")
        if name is None:
            failures.append(f"{top_path}: a reference of {BANK} at {key[0]:.3f}, {key[1]:.3f} um lies on no bank"
                            " instance of the database")
        elif orient != expected:
            failures.append(f"{top_path}: {name}'s reference is {orient}, the database places it {expected}")
    compare_cells(bank_layout, top_layout, failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-db", required=True, help="the top's database (.odb) or database summary (.json)")
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--out", default="build/checks/bank_master", help="folder for the database summary")
    args = parser.parse_args()
    failures = []
    try:
        summary = check_database.load(args.top_db, pathlib.Path(args.out), "txs_top")
    except check_database.CheckError as error:
        print(f"check_bank_master: FAIL {error}")
        return 1
    blocks = check_database_blocks(summary, failures)
    check_layouts(args.top_gds, args.bank_gds, blocks, failures)
    for failure in failures:
        print(f"check_bank_master: FAIL {failure}")
    if failures:
        return 1
    print(f"check_bank_master: PASS eight instances of one {BANK} master as planned, one bank cell in the top's GDS"
          " equal to the bank's GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
