#!/usr/bin/env python3
"""Spine track use of the placed top on M4 and M6, from a global route of its database.

The spine carries the top's east-west wiring between the bank rows. At cuts across the spine (each bank
column's pins and each channel), the wires that the global router puts on M4 and M6 are counted against the
tracks that the spine offers there, supply straps taken out, and compared with a limit.
"""
import argparse
import collections
import os
import pathlib
import subprocess
import sys

DUMP = r"""
source flow/lib/openroad.tcl
open_stage $out/{stage}.odb $place_corner
read_constraints $sdc_func
set_parasitics_model
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set lower [[$top findInst u_bank_0] getBBox]
set upper [[$top findInst u_bank_4] getBBox]
puts "spine [$lower yMax] [$upper yMin] [[$top getDieArea] xMax] $dbu"
foreach name {{u_bank_0 u_bank_1 u_bank_2 u_bank_3}} {{
  set box [[$top findInst $name] getBBox]
  puts "bank $name [$box xMin] [$box xMax]"
}}
foreach layer {{M4 M6}} {{
  set grid [$top findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  puts "tracks $layer [$grid getGridY]"
}}
foreach net [$top getNets] {{
  set kind [$net getSigType]
  if {{$kind in {{POWER GROUND}}}} {{
    foreach swire [$net getSWires] {{
      foreach wire [$swire getWires] {{
        if {{[$wire isVia]}} continue
        set layer [[$wire getTechLayer] getName]
        if {{$layer in {{M4 M6}}}} {{
          puts "strap $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }}
      }}
    }}
    continue
  }}
  foreach guide [$net getGuides] {{
    set layer [[$guide getLayer] getName]
    if {{$layer in {{M4 M6}}}} {{
      set box [$guide getBox]
      puts "guide $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/txs_top", help="the top's build folder")
    parser.add_argument("--stage", default="detail_place")
    parser.add_argument("--dump", help="read this earlier dump instead of routing again")
    parser.add_argument("--limit", type=float, default=85.0, help="fail above this use of the tracks, percent")
    args = parser.parse_args()

    dump_path = pathlib.Path(args.dump or f"{args.out}/{args.stage}.spine.txt")
    if not args.dump:
        environment = dict(os.environ, BLOCK="txs_top", OUT=args.out)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit"], input=DUMP.format(stage=args.stage),
                                text=True, capture_output=True, env=environment)
        if result.returncode != 0:
            sys.exit(f"top_spine_tracks: openroad failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        dump_path.write_text(result.stdout)
    lines = dump_path.read_text().splitlines()

    spine = None
    banks = {}
    tracks = {}
    straps = collections.defaultdict(list)
    guides = collections.defaultdict(list)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "spine":
            bottom, top, width, dbu = (int(word) for word in words[1:5])
            spine = (bottom, top, width, dbu)
        elif words[0] == "bank":
            banks[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "tracks":
            tracks[words[1]] = [int(word) for word in words[2:]]
        elif words[0] in ("strap", "guide"):
            box = tuple(int(word) for word in words[2:6])
            (straps if words[0] == "strap" else guides)[words[1]].append(box)
    if spine is None or len(banks) != 4 or set(tracks) != {"M4", "M6"}:
        sys.exit(f"top_spine_tracks: {dump_path} lacks the spine, the banks or the track grids")
    bottom, top, width, dbu = spine

    # cuts at each lower bank's middle (its pins and stop) and in each channel
    ordered = sorted(banks.values())
    cuts = [("bank column %d" % index, (low + high) // 2) for index, (low, high) in enumerate(ordered)]
    cuts += [("channel %d" % index, (ordered[index][1] + ordered[index + 1][0]) // 2) for index in range(3)]
    cuts.sort(key=lambda cut: cut[1])

    print(f"spine {(top - bottom) / dbu:.2f} um tall, y {bottom / dbu:.2f} to {top / dbu:.2f} um")
    print(f"{'cut':<14} {'x um':>8} {'M4 used':>8} {'M4 free':>8} {'M6 used':>8} {'M6 free':>8} {'use %':>6}")
    worst = 0.0
    for name, x in cuts:
        used = {}
        free = {}
        for layer in ("M4", "M6"):
            in_spine = [y for y in tracks[layer] if bottom < y < top]
            blocked = [box for box in straps[layer] if box[0] <= x <= box[2]]
            free[layer] = sum(1 for y in in_spine if not any(box[1] <= y <= box[3] for box in blocked))
            used[layer] = sum(1 for box in guides[layer]
                              if box[0] < x < box[2] and box[3] > bottom and box[1] < top)
        use = 100.0 * (used["M4"] + used["M6"]) / max(1, free["M4"] + free["M6"])
        worst = max(worst, use)
        print(f"{name:<14} {x / dbu:8.1f} {used['M4']:8d} {free['M4']:8d} {used['M6']:8d} {free['M6']:8d} {use:6.1f}")
    print(f"worst spine use of M4 and M6: {worst:.1f}% (limit {args.limit:.0f}%)")
    if worst > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
