#!/usr/bin/env python3
"""Hold a placed bank's floorplan report (flow/lib/check.tcl) to the floorplan and scan targets.

Exits 1 and lists every miss when the report breaks one of them.
"""
import argparse
import json
import re
import sys

# the specification's floorplan: outline, layers and the sides of each pin group
UTILIZATION = 0.52
UTILIZATION_GROWTH = 0.08
ASPECT_RATIO = 2.5
ASPECT_TOLERANCE = 0.25
TOP_SIGNAL_LAYER = "M6"
SUPPLY_LAYER = "M6"
PIN_GROUPS = [
    # pattern, side, layer
    (r"^rb_in_", "west", "M6"),
    (r"^rb_out_", "east", "M6"),
    (r"^(app_|rel_|gnt_|swept$|clk$|rst_n$|scan_|test_mode$)", "south", "M5"),
]
ROW = ["key_0", "key_1", "key_2", "key_3", "metadata_0", "metadata_1", "link", "own"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def side_of(box, die):
    distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(distances, key=distances.get)


def bit_name(name):
    return re.sub(r"^rb_(in|out)_", "rb_", name)


def check(report):
    misses = []
    settings = report["settings"]
    die = report["die"]
    core = report["core"]

    # outline
    utilization = report["utilization"]
    if not UTILIZATION - 0.02 <= utilization <= UTILIZATION + UTILIZATION_GROWTH:
        misses.append(f"utilization {100 * utilization:.1f}% outside {100 * UTILIZATION:.0f}% "
                      f"(-2, +{100 * UTILIZATION_GROWTH:.0f} for placement repair)")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
        misses.append(f"aspect ratio {aspect:.2f}, planned {ASPECT_RATIO}")
    if settings["utilization"] != UTILIZATION:
        misses.append(f"flow utilization setting {settings['utilization']}, planned {UTILIZATION}")

    # macro row: the roles in order west to east, each pair facing, all along the north edge
    macros = {macro["name"]: macro for macro in report["macros"]}
    row = settings["macro_row"]
    if list(row) != ROW:
        misses.append(f"macro row {list(row)}, planned {ROW}")
    if len(macros) != len(ROW):
        misses.append(f"{len(macros)} macros, planned {len(ROW)}")
    placed = []
    for index, role in enumerate(ROW):
        macro = macros.get(row.get(role, ""))
        if macro is None:
            misses.append(f"macro {role} ({row.get(role)}) not in the layout")
            continue
        placed.append(macro)
        orientation = "MY" if index % 2 == 0 else "R0"
        if macro["orientation"] != orientation:
            misses.append(f"macro {role} orientation {macro['orientation']}, planned {orientation} "
                          f"(pin edge toward its pair's channel)")
        if core[3] - macro["box"][3] > 1.0:
            misses.append(f"macro {role} top edge {macro['box'][3]:.2f} um, {core[3] - macro['box'][3]:.2f} um "
                          f"below the core's north edge")
        if macro["nearest_cell"] < settings["macro_halo"] - 0.01:
            misses.append(f"macro {role}: a cell {macro['nearest_cell']:.2f} um away, keep-out {settings['macro_halo']} um")
    for west, east in zip(placed, placed[1:]):
        if west["box"][2] > east["box"][0] + 0.001:
            misses.append(f"macros {west['name']} and {east['name']} out of west-to-east order")

    # pins by side and layer; each lane bit leaves at the height it entered
    heights = {}
    for pin in report["pins"]:
        for pattern, side, layer in PIN_GROUPS:
            if re.search(pattern, pin["name"]):
                found = side_of(pin["box"], die)
                if found != side:
                    misses.append(f"pin {pin['name']} on the {found} side, planned {side}")
                if pin["layer"] != layer:
                    misses.append(f"pin {pin['name']} on {pin['layer']}, planned {layer}")
                break
        else:
            misses.append(f"pin {pin['name']} belongs to no pin group")
        if LAYERS.index(pin["layer"]) > LAYERS.index(TOP_SIGNAL_LAYER):
            misses.append(f"pin {pin['name']} on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
        if pin["name"].startswith("rb_"):
            heights.setdefault(bit_name(pin["name"]), []).append((pin["box"][1] + pin["box"][3]) / 2)
            band = [min(m["box"][1] for m in placed), max(m["box"][3] for m in placed)] if placed else [0, 0]
            centre = (pin["box"][1] + pin["box"][3]) / 2
            if not band[0] <= centre <= band[1]:
                misses.append(f"pin {pin['name']} at y {centre:.2f}, outside the macro band {band[0]:.2f} to {band[1]:.2f}")
        if re.match(PIN_GROUPS[2][0], pin["name"]):
            centre = (pin["box"][0] + pin["box"][2]) / 2
            width = die[2] - die[0]
            if abs(centre - width / 2) > width / 4:
                misses.append(f"pin {pin['name']} at x {centre:.2f}, outside the middle half of the south edge")
    for name, ys in heights.items():
        if len(ys) != 2 or abs(ys[0] - ys[1]) > 0.001:
            misses.append(f"record lane bit {name} enters and leaves at different heights {ys}")

    # supplies and layers
    if settings["signal_layers"][1] != TOP_SIGNAL_LAYER:
        misses.append(f"flow routes signals up to {settings['signal_layers'][1]}, planned {TOP_SIGNAL_LAYER}")
    if not report["supply_pins"]:
        misses.append("no supply pins")
    for pin in report["supply_pins"]:
        if pin["layer"] != SUPPLY_LAYER:
            misses.append(f"supply pin {pin['name']} on {pin['layer']}, planned {SUPPLY_LAYER}")

    # scan chains: the planned count, every scan flop on exactly one chain, each from its input to its output
    chains = report["chains"]
    if len(chains) != settings["scan_chains"]:
        misses.append(f"{len(chains)} scan chains, planned {settings['scan_chains']}")
    seen = {}
    for chain in chains:
        expected = chain["scan_in"].replace("scan_in", "scan_out")
        if chain["scan_out"] != expected:
            misses.append(f"chain from {chain['scan_in']} ends at '{chain['scan_out']}', not {expected}")
        for flop in chain["flops"]:
            if flop in seen:
                misses.append(f"flop {flop} on chains {seen[flop]} and {chain['scan_in']}")
            seen[flop] = chain["scan_in"]
    if len(seen) != report["scan_flops"]:
        misses.append(f"chains hold {len(seen)} of {report['scan_flops']} scan flops")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chain lengths {lengths} unbalanced")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="STAGE.floorplan.json from flow/lib/check.tcl")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    misses = check(report)
    for miss in misses:
        print(f"check_floorplan: FAIL {miss}")
    chains = ", ".join(str(len(chain["flops"])) for chain in report["chains"])
    print(f"check_floorplan: {report['stage']}, utilization {100 * report['utilization']:.1f}%, "
          f"{len(report['macros'])} macros, {len(report['pins'])} pins, chains of {chains} flops: "
          f"{len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
