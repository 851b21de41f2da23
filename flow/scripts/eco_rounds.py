#!/usr/bin/env python3
"""Run the routing ECO stage in rounds until its routed wires show no miss, and fail if the last round still does."""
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
        print(f"eco_rounds: after round {round_number}: {miss.read_text().strip()}", flush=True)
    sys.exit(f"eco_rounds: still missing after {args.rounds} rounds: {miss.read_text().strip()}")


if __name__ == "__main__":
    main()
