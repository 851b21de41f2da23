#!/usr/bin/env python3
"""Break the scan chains of a copy of a bank netlist as a case file describes, and check that the flush fails on it.

The case swaps two scan links and gives the last flop of a chain a synchronizer's name. The flush must fail twice
with the case's messages: once as it stands, and once simulated against the chain figures of the intact netlist,
so that the testbench is seen to fail as well as the tracer.
"""
import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_cells  # noqa: E402
import scan_flush  # noqa: E402
import scan_trace  # noqa: E402


def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = r"(?<=\s)" + re.escape(name) + r"\s*\("
    else:
        pattern = r"\\" + re.escape(name) + r"\s+\("
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise scan_trace.TraceError(f"instance {name} found {len(matches)} times")
    end = text.index(";", matches[0].end())
    return matches[0].start(), end


def scan_input(text, span):
    match = re.compile(r"\.SI\((.*?)\)").search(text, span[0], span[1])
    if not match:
        raise scan_trace.TraceError(f"no scan input in {text[span[0]:span[0] + 80]}")
    return match


def swap_links(text, chains, links):
    flops = []
    for link in links:
        chain = next((chain for chain in chains if scan_trace.bit_index(chain.output) == link["chain"]), None)
        if chain is None:
            raise scan_trace.TraceError(f"no chain {link['chain']}")
        position = int(link["fraction"] * len(chain.flops))
        flops.append((link["chain"], position, chain.flops[position].name))

    # the later instance in the file is rewritten first, so the earlier span stays valid
    first, second = sorted((scan_input(text, instance_span(text, name)) for _, _, name in flops),
                           key=lambda match: match.start())
    text = text[:second.start(1)] + first.group(1) + text[second.end(1):]
    text = text[:first.start(1)] + second.group(1) + text[first.end(1):]
    return text, flops


def rename_flop(text, old, new):
    start, _ = instance_span(text, old)
    end = text.index("(", start)
    return text[:start] + "\\" + new + " " + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case file in tests/cases")
    parser.add_argument("--netlist", required=True, help="intact netlist of txs_bank")
    parser.add_argument("--out", required=True, help="build folder")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        case = json.loads(pathlib.Path(args.case).read_text())
        models = scan_cells.write_models(out / "models", [args.netlist], [scan_flush.MACRO_MODEL])
        directions = scan_trace.port_directions(models + [scan_flush.MACRO_MODEL])
        chains, _, errors = scan_trace.trace(args.netlist, None, directions)
        if errors:
            raise scan_trace.TraceError(f"the intact netlist does not trace: {errors[0]}")
        text, flops = swap_links(pathlib.Path(args.netlist).read_text(), chains, case["swap"])
        renamed = case["synchronizer_last_flop"]
        last = next(chain for chain in chains if scan_trace.bit_index(chain.output) == renamed["chain"]).flops[-1]
        text = rename_flop(text, last.name, renamed["name"])
    except (OSError, KeyError, ValueError, StopIteration, scan_trace.TraceError, scan_cells.ModelError) as error:
        sys.exit(f"scan_break: FAIL, the broken copy could not be built: {error}")
    broken = out / "txs_bank.v"
    broken.write_text(text)
    for chain, position, name in flops:
        print(f"scan_break: chain {chain}, flop {position}: {name}")
    print(f"scan_break: their scan inputs swapped, and {last.name} renamed {renamed['name']}, in {broken}")

    misses = []
    runs = [("trace", None, case["trace_failures"]), ("simulation", args.netlist, [case["simulation_failure"]])]
    for folder, figures_from, expected in runs:
        passed, messages = scan_flush.flush(broken, None, out / folder, figures_from=figures_from)
        if passed:
            misses.append(f"the flush passed the broken netlist ({folder})")
        for text in expected:
            if not any(text in message for message in messages):
                misses.append(f"the flush did not report '{text}' ({folder})")
    for miss in misses:
        print(f"scan_break: {miss}")
    if misses:
        print("scan_break: FAIL")
        sys.exit(1)
    print("scan_break: PASS, the flush failed on the broken netlist with the expected messages")


if __name__ == "__main__":
    main()
