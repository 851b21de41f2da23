#!/usr/bin/env python3
"""Run a flow stage (the command after --) only when the content of its inputs or its settings changed.

The stamp holds a hash of every input file's name and content, the settings and the command. A stage whose stamp
matches and whose outputs exist is skipped, whatever the files' dates.
"""
import argparse
import hashlib
import pathlib
import subprocess
import sys
import time


def digest(inputs, settings, command):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        hasher.update(name.encode() + b"\0" + path.read_bytes() + b"\0")
    for setting in settings:
        hasher.update(setting.encode() + b"\0")
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file to compare and write")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[], help="words that change the result, tool versions say")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", help="the stage's standard output and error")
    if "--" not in sys.argv:
        parser.parse_args()
        sys.exit("stamp: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stamp: no command after --")

    stamp = pathlib.Path(args.stamp)
    name = stamp.stem
    current = digest(args.inputs, args.settings, command)
    built = all(pathlib.Path(output).exists() for output in args.outputs)
    if built and stamp.exists() and stamp.read_text().split()[0] == current:
        print(f"{name}: up to date")
        return

    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    print(f"{name}: running", flush=True)
    start = time.monotonic()
    if args.log:
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        where = f", see {args.log}" if args.log else ""
        sys.exit(f"{name}: failed with exit code {result.returncode} after {seconds:.0f} s{where}")
    missing = [output for output in args.outputs if not pathlib.Path(output).exists()]
    if missing:
        sys.exit(f"{name}: finished without {' '.join(missing)}")
    stamp.write_text(f"{current} {seconds:.0f}\n")
    print(f"{name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
