"""Where a slot's time goes under the sustained load of workload(): python3 -m model.occupancy [HEAD_COPY_EDGES]."""
import random
import statistics
import sys
from collections import deque, defaultdict

from model import txs_model as m


def run(execute, seed, cycles=14000, warmup=2000, timing=None):
    generator = random.Random(seed)
    model = m.TxsModel(timing=timing)
    keys_of = {}
    running = deque()
    offered = None
    next_tag = 0
    transaction = None
    dispatches = 0

    counts = defaultdict(int)
    taken = defaultdict(list)   # slot -> [(edge, tag)]
    transfer_edge = {}
    load_edge = {}
    dispatch_edge = {}
    completion_edge = {}
    passed_at = {}
    free = []

    original_advance = model.advance_head

    def advance_head(tail):
        before = model.head
        original_advance(tail)
        position = before
        while position != model.head:
            passed_at.setdefault(position & 0x7F, []).append(model.edge)
            position = (position + 1) & 0xFF
    model.advance_head = advance_head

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

    for cycle in range(cycles):
        if transaction is None:
            keys = tuple(generator.getrandbits(64) for _ in range(m.KEYS))
            transaction = (next_tag, generator.getrandbits(4), keys)
            keys_of[next_tag] = keys
            next_tag = (next_tag + 1) & m.TAG_MASK
        if offered is None and running and running[0][0] <= cycle:
            _, slot, generation, tag = running.popleft()
            offered = (slot, generation, tag)
        inputs = m.Inputs(ing_valid=1, ing_tag=transaction[0], ing_key_valid=0xF, ing_key_write=transaction[1],
                          ing_key=transaction[2], dsp_ready=1)
        if offered is not None:
            slot, generation, tag = offered
            inputs.cmp_valid = 1
            inputs.cmp_slot = slot
            inputs.cmp_gen = generation
            inputs.cmp_key_valid = 0xF
            inputs.cmp_key = keys_of[tag]
        outputs = model.outputs()
        start = len(model.log)
        transfers = model.step(inputs)
        edge = model.edge
        for event in model.log[start:]:
            if event[1] == "slot":
                taken[event[2]].append((edge, event[4]))
            elif event[1] == "load":
                load_edge[event[4]] = edge
        if edge > warmup:
            free.append(m.SLOTS - ((model.assign - model.head) & 0xFF))
        if transfers.ingress:
            transfer_edge[transaction[0]] = edge
            transaction = None
        if transfers.completion:
            completion_edge[offered[2]] = edge
            offered = None
        if transfers.dispatch:
            dispatch_edge[outputs.dsp_tag] = edge
            running.append((cycle + execute, outputs.dsp_slot, outputs.dsp_gen, outputs.dsp_tag))
            if cycle >= warmup:
                dispatches += 1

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
            passes = [p for p in passed_at.get(slot, []) if completion_edge[tag] < p <= end]
            parts["passed_to_reuse"].append(end - passes[0])
    rate = 1000.0 * dispatches / (cycles - warmup)
    summary = {name: statistics.mean(values) for name, values in parts.items()}
    summary["free_slots"] = statistics.mean(free)
    summary["appends_pct"] = 100.0 * counts["appends"] / counts["cycles"]
    summary["full_pct"] = 100.0 * counts["full"] / counts["cycles"]
    summary["other_pct"] = 100.0 * counts["other"] / counts["cycles"]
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
