"""Outline and cell masters of a database, as written by check_database.tcl, for the utilization and Vt checks."""
import json
import os
import pathlib
import re
import subprocess

TCL = pathlib.Path(__file__).with_name("check_database.tcl")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def load(source, folder, label, timeout=600):
    """The summary of a database (.odb, read by openroad into folder) or a summary already written (.json)."""
    path = pathlib.Path(source)
    if not path.is_file():
        raise CheckError(f"{label}: {source} does not exist")
    if path.suffix == ".json":
        summary_path = path
    else:
        folder.mkdir(parents=True, exist_ok=True)
        summary_path = folder / f"{label}.summary.json"
        log_path = folder / f"{label}.summary.log"
        summary_path.unlink(missing_ok=True)
        environment = dict(os.environ, DB=str(path), SUMMARY=str(summary_path))
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(["openroad", "-no_init", "-exit", str(TCL)], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{label}: openroad did not finish reading {source} in {timeout} s")
        except OSError as error:
            raise CheckError(f"{label}: openroad could not be started: {error}")
        if result.returncode != 0 or not summary_path.is_file():
            raise CheckError(f"{label}: openroad failed on {source}, see {log_path}")
    try:
        summary = json.loads(summary_path.read_text())
    except ValueError as error:
        raise CheckError(f"{label}: {summary_path} is no JSON ({error})")
    missing = [key for key in ("design", "die_um", "core_um", "masters") if key not in summary]
    if missing:
        raise CheckError(f"{label}: {summary_path} has no {', '.join(missing)}")
    if not summary["masters"]:
        raise CheckError(f"{label}: {summary_path} lists no instance")
    return summary


def box_size(box):
    width = box[2] - box[0]
    height = box[3] - box[1]
    return width, height, width * height


def role(entry):
    """block, fill, tap or cell: fill and decap are physical only, taps hold the wells."""
    kind = entry["type"]
    if kind == "BLOCK":
        return "block"
    if kind == "CORE_SPACER":
        return "fill"
    if kind == "CORE_WELLTAP":
        return "tap"
    return "cell"


def threshold_voltage(name):
    match = re.match(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$", name)
    return VT_SUFFIX[match.group(1)] if match else None
