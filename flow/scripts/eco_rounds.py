#!/usr/bin/env python3
"""Run the routing ECO stage in rounds while its routed wires show a hold or slew miss, which a round can mend, and
fail if a miss of any kind stands at the end: a setup miss starts no round, since the repairs of a round work with
the margins of the first."""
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
            sys.exit(f"eco_rounds: {text} after round {round_number}, which no further round mends")
    sys.exit(f"eco_rounds: still missing after {args.rounds} rounds: {miss.read_text().strip()}")


if __name__ == "__main__":
    main()
