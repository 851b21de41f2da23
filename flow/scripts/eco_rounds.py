#!/usr/bin/env python3
"""Run the routing ECO stage in rounds while its routed wires show a hold or slew miss, which a round can mend. A
setup miss starts no round, since the repairs of a round work with the margins of the first. The stage fails when a
round fails (the router stops); a timing miss that stands after the last useful round is left in route_eco.miss and
printed, and the stage passes its database on to the final stage and sign-off, which judge it."""
import argparse
import os
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the level's build folder")
    parser.add_argument("--rounds", type=int, default=3)
    if "--" not in sys.argv:
        sys.exit("eco_rounds: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    miss = pathlib.Path(args.out) / "route_eco.miss"
    for round_number in range(1, args.rounds + 1):
        print(f"eco_rounds: round {round_number}", flush=True)
        result = subprocess.run(command, env={**os.environ, "ECO_ROUND": str(round_number)})
        if result.returncode != 0:
            sys.exit(f"eco_rounds: round {round_number} failed with exit code {result.returncode}")
        if not miss.exists():
            print(f"eco_rounds: no miss after round {round_number}")
            return
        text = miss.read_text().strip()
        print(f"eco_rounds: after round {round_number}: {text}", flush=True)
        if "hold" not in text and "slew" not in text:
            print(f"eco_rounds: MISS {text} after round {round_number}, which no further round mends; "
                  f"left to sign-off (route_eco.miss)")
            return
    print(f"eco_rounds: MISS still after {args.rounds} rounds: {miss.read_text().strip()}; "
          f"left to sign-off (route_eco.miss)")


if __name__ == "__main__":
    main()
