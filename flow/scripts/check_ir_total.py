#!/usr/bin/env python3
"""Static IR drop of the bank and the top added, against the specification's 3% of the supply, from the sign-off
reports of both levels, with each level's drop beside its share from the limits files."""
import argparse
import json
import pathlib
import sys
import tomllib


class CheckError(Exception):
    pass


def drop(path):
    """ir_drop_pct of a sign-off report: the report's figure, else the ir check's own."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error.strerror})")
    except ValueError as error:
        raise CheckError(f"{path} is no JSON ({error})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        figure = report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct")
    if isinstance(figure, dict):
        figure = figure.get("value")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        raise CheckError(f"{path} gives no ir_drop_pct")
    status = report.get("checks", {}).get("ir", {}).get("status", "not recorded")
    return float(figure), report.get("name", "?"), report.get("verdict", "?"), status


def share(path):
    """The level's own share of the drop: [limits] ir_drop_pct of its limits file."""
    try:
        limits = tomllib.loads(pathlib.Path(path).read_text())
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error.strerror})")
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path} is no TOML ({error})")
    figure = limits.get("limits", {}).get("ir_drop_pct")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)):
        raise CheckError(f"{path} gives no ir_drop_pct under [limits]")
    return float(figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/signoff/txs_bank/report.json")
    parser.add_argument("--top", default="build/signoff/txs_top/report.json")
    parser.add_argument("--bank-limits", default="signoff/txs_bank.limits.toml")
    parser.add_argument("--top-limits", default="signoff/txs_top.limits.toml")
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum in percent of the supply (default 3.0)")
    args = parser.parse_args()

    failures = []
    total = 0.0
    shares = 0.0
    for label, path, limits in (("bank", args.bank, args.bank_limits), ("top", args.top, args.top_limits)):
        try:
            figure, name, verdict, status = drop(path)
            allowed = share(limits)
        except CheckError as error:
            failures.append(f"{label}: {error}")
            continue
        total += figure
        shares += allowed
        # each share is sign-off's bar at its own level, so it is reported here and judged there
        print(f"{label:5s} {name}: ir_drop_pct {figure:.3f} (ir check {status}, verdict {verdict}, {path})")
        print(f"      share {allowed:g}% ({limits}): {'within' if figure <= allowed else 'over'},"
              f" {figure - allowed:+.3f} points")
    if not failures:
        print(f"sum   {total:.3f}% of the supply (limit {args.limit:g}%, the shares add to {shares:g}%)")
        if total > args.limit:
            failures.append(f"the drops add to {total:.3f}%, above {args.limit:g}%")

    for failure in failures:
        print(f"check_ir_total: FAIL {failure}")
    if failures:
        return 1
    print("check_ir_total: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
