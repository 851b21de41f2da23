"""Where a slot's time goes under the sustained load of workload(): python3 -m model.occupancy [HEAD_COPY_EDGES]."""
import statistics
import sys
from collections import defaultdict

from model import txs_model as m


def run(execute, seed, cycles=14000, warmup=2000, timing=None):
    model = m.TxsModel(timing=timing)
    counts = defaultdict(int)
    taken = defaultdict(list)
    transfer_edge = {}
    load_edge = {}
    dispatch_edge = {}
    completion_edge = {}
    tag_of = {}
    passed_at = defaultdict(list)
    free = []

    # head passes, stamped with the edge of the step that makes them
    original_advance = model.advance_head

    def advance_head(tail):
        before = model.head
        original_advance(tail)
        position = before
        while position != model.head:
            passed_at[position & 0x7F].append(model.edge)
            position = (position + 1) & 0xFF
    model.advance_head = advance_head

    # why a transaction that could be taken waits at the west end
    original_west = model.west_end

    def west_end(edge, live):
        waiting = model.ingress[0] if model.ingress else None
        eligible = waiting is not None and edge - waiting[0] >= model.timing.ingress_edges
        original_west(edge, live)
        if edge > warmup:
            counts["cycles"] += 1
            if eligible and model.ingress and model.ingress[0] is waiting:
                counts["appends" if model.sending is not None else "full" if live >= m.SLOTS else "other"] += 1
    model.west_end = west_end

    def observe(cycle, inputs, outputs, transfers, events):
        edge = model.edge
        for event in events:
            if event[1] == "slot":
                taken[event[2]].append((edge, event[4]))
            elif event[1] == "load":
                load_edge[event[4]] = edge
        if edge > warmup:
            free.append(m.SLOTS - ((model.assign - model.head) & 0xFF))
        if transfers.ingress:
            transfer_edge[inputs.ing_tag] = edge
        if transfers.completion:
            completion_edge[tag_of[(inputs.cmp_slot, inputs.cmp_gen)]] = edge
        if transfers.dispatch:
            dispatch_edge[outputs.dsp_tag] = edge
            tag_of[(outputs.dsp_slot, outputs.dsp_gen)] = outputs.dsp_tag

    rate = m.workload(cycles=cycles, warmup=warmup, execute=execute, seed=seed, model=model, observer=observe)

    # each occupancy that starts after the warm-up and ends before the run does
    parts = defaultdict(list)
    for slot, occupancies in taken.items():
        for (start, tag), (end, _) in zip(occupancies, occupancies[1:]):
            if start <= warmup:
                continue
            parts["occupancy"].append(end - start)
            parts["slot_to_load"].append(load_edge[tag] - start)
            parts["load_to_dispatch"].append(dispatch_edge[tag] - load_edge[tag])
            parts["completion_wait"].append(completion_edge[tag] - dispatch_edge[tag] - execute)
            parts["completion_to_reuse"].append(end - completion_edge[tag])
            parts["transfer_to_load"].append(load_edge[tag] - transfer_edge[tag])
            passes = [edge for edge in passed_at[slot] if completion_edge[tag] < edge <= end]
            parts["passed_to_reuse"].append(end - passes[0])
    summary = {name: statistics.mean(values) for name, values in parts.items()}
    summary["free_slots"] = statistics.mean(free)
    for reason in ("appends", "full", "other"):
        summary[reason + "_pct"] = 100.0 * counts[reason] / counts["cycles"]
    summary["occupancies"] = len(parts["occupancy"])
    return rate, summary


def main():
    timing = m.Timing(head_copy_edges=int(sys.argv[1])) if len(sys.argv) > 1 else None
    names = ("occupancy", "slot_to_load", "load_to_dispatch", "completion_wait", "completion_to_reuse",
             "passed_to_reuse", "transfer_to_load", "free_slots", "appends_pct", "full_pct", "other_pct", "occupancies")
    print("N seed rate 128000/rate-N " + " ".join(names))
    for execute in (200, 210, 230):
        for seed in (1, 2):
            rate, summary = run(execute, seed, timing=timing)
            print(execute, seed, f"{rate:.1f}", f"{128000 / rate - execute:.1f}",
                  " ".join(f"{summary[name]:.1f}" for name in names))


if __name__ == "__main__":
    main()
