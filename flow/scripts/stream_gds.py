#!/usr/bin/env python3
"""Stream a routed block's DEF to GDS with the kit's cell layouts merged in, by the flow's def2stream script.

A technology file with absolute LEF paths is written beside the output first, since the kit's template names its
LEFs relative to the DEF's folder and a DEF streamed from elsewhere would lose its vias with warnings only. The
stream fails on any error that the merge reports, such as a cell without layout that is not allowed to be empty.
"""
import argparse
import os
import pathlib
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    args = parser.parse_args()

    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    out = pathlib.Path(args.out).resolve()
    tech = out.with_suffix(".lyt")
    for name in [args.def_file, *args.lef, *args.gds]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"stream_gds: {name} is missing")
    subprocess.run([sys.executable, flow_home / "util/generate_klayout_tech.py",
                    "--template", flow_home / "platforms/asap7/KLayout/asap7.lyt", "--output", tech,
                    "--reference-dir", out.parent, "--lef-files",
                    *[str(pathlib.Path(lef).resolve()) for lef in args.lef]], check=True)
    if out.exists():
        out.unlink()
    env = dict(os.environ, GDS_ALLOW_EMPTY=args.allow_empty)
    command = ["klayout", "-zz", "-rd", f"design_name={args.design}",
               "-rd", f"in_def={pathlib.Path(args.def_file).resolve()}",
               "-rd", "in_files=" + " ".join(str(pathlib.Path(gds).resolve()) for gds in args.gds),
               "-rd", "seal_file=", "-rd", f"out_file={out}", "-rd", f"tech_file={tech}", "-rd", "layer_map=",
               "-r", str(flow_home / "util/def2stream.py")]
    result = subprocess.run(command, env=env, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines() if "[ERROR]" in line]
    if result.returncode or errors or not out.is_file():
        sys.exit(f"stream_gds: {args.design} failed (exit {result.returncode}, {len(errors)} errors)")
    print(f"stream_gds: {out} written")


if __name__ == "__main__":
    main()
