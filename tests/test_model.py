import random
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.txs_model import (  # noqa: E402
    CMP_ERRORS, COMMITS, ABORTS, FAULTS, CONTROL, DISPATCHES, ID, ID_VALUE, QUEUE_DEPTH, RELEASE_ERRORS,
    SLOTS, STATUS, SWEEP_LIMIT, TRANSACTIONS, Inputs, Timing, TxsModel, key_hash, merge_keys, round_trip_edges,
    workload,
)


def key_at(bank, bucket, index=0):
    # the two copies of index cancel in the hash
    return bank | bucket << 3 | index << 10 | index << 20


class Bench:
    def __init__(self, model=None, dsp_ready=1):
        self.model = model or TxsModel()
        self.dsp_ready = dsp_ready
        self.offers = deque()
        self.completions = deque()
        self.transactions = {}
        self.accepted = []
        self.slot_of = {}
        self.tag_of = {}
        self.picks = {}
        self.loads = {}
        self.dispatched = {}
        self.completed = {}
        self.next_tag = 0

    def offer(self, keys, write=0, valid=None):
        tag = self.next_tag
        self.next_tag += 1
        keys = tuple(keys) + (0,) * (4 - len(keys))
        if valid is None:
            valid = sum(1 << position for position, key in enumerate(keys) if key)
        self.transactions[tag] = (valid, write, keys)
        self.offers.append(tag)
        return tag

    def complete(self, tag, key_valid=None, keys=None, status=0, slot=None, generation=None):
        valid, _, declared = self.transactions[tag]
        own_slot, own_generation = self.slot_of.get(tag, (0, 0))
        self.completions.append(dict(
            cmp_slot=own_slot if slot is None else slot,
            cmp_gen=own_generation if generation is None else generation,
            cmp_key_valid=valid if key_valid is None else key_valid,
            cmp_key=declared if keys is None else keys,
            cmp_status=status, tag=tag))

    def step(self, rst_n=1):
        inputs = Inputs(rst_n=rst_n, dsp_ready=self.dsp_ready)
        if self.offers:
            valid, write, keys = self.transactions[self.offers[0]]
            inputs.ing_valid = 1
            inputs.ing_tag = self.offers[0]
            inputs.ing_key_valid = valid
            inputs.ing_key_write = write
            inputs.ing_key = keys
        if self.completions:
            inputs.cmp_valid = 1
            for name, value in self.completions[0].items():
                if name != "tag":
                    setattr(inputs, name, value)
        before = self.model.outputs(rst_n)
        skid = self.model.skid
        start = len(self.model.log)
        transfers = self.model.step(inputs)
        after = self.model.outputs()

        # picks leave the window only while the skid entry is empty, and the skid entry goes first
        picked = [event for event in self.model.log[start:] if event[1] == "load"]
        for event in picked:
            assert skid is None, f"pick of slot {event[2]} while the skid entry holds slot {skid[0]}"
            self.picks[event[4]] = transfers.edge
        if skid is not None and after.dsp_valid and (transfers.dispatch or not before.dsp_valid):
            assert (after.dsp_slot, after.dsp_gen, after.dsp_tag) == skid
        if transfers.ingress:
            self.accepted.append(self.offers.popleft())
        if transfers.completion:
            completion = self.completions.popleft()
            self.completed.setdefault(completion["tag"], transfers.edge)
        if transfers.dispatch:
            self.dispatched[before.dsp_tag] = transfers.edge
        if after.dsp_valid and (transfers.dispatch or not before.dsp_valid):
            self.loads[after.dsp_tag] = transfers.edge
            self.slot_of[after.dsp_tag] = (after.dsp_slot, after.dsp_gen)
            self.tag_of[(after.dsp_slot, after.dsp_gen)] = after.dsp_tag
        return transfers

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit=2000):
        for _ in range(limit):
            if condition():
                return
            self.step()
        raise AssertionError("time-out")

    def register(self, address):
        return self.model.cfg_read(address)


def round_trip(holder_keys, waiters, dependent):
    """Holder writes holder_keys; waiters queue behind it; returns edges from completion to each load."""
    bench = Bench()
    holder = bench.offer(holder_keys, write=0xF)
    tags = [bench.offer(keys, write=write) for keys, write in waiters]
    target = bench.offer(*dependent) if dependent else None
    bench.run_until(lambda: holder in bench.dispatched)
    bench.run(30)
    assert len(bench.loads) == 1
    bench.complete(holder)
    bench.run_until(lambda: holder in bench.completed)
    bench.run(40)
    edge = bench.completed[holder]
    figures = [bench.loads[tag] - edge for tag in tags]
    if target is not None:
        figures.append(bench.loads[target] - edge)
    return figures, bench


def test_hash_and_merge():
    assert key_hash(0x3FF) == (7, 127)
    assert key_hash(0x2A5) == (0x2A5 & 7, 0x2A5 >> 3)
    assert key_hash(key_at(5, 99, 321)) == (5, 99)
    assert key_hash(1 << 60) == (1, 0)
    assert key_hash(1 << 63) == (0, 1)
    assert merge_keys(0b1111, 0b0010, (7, 7, 9, 7)) == (0b0101, 0b0001)
    assert merge_keys(0b1010, 0b1000, (0, 7, 0, 7)) == (0b0010, 0b0010)
    assert merge_keys(0b0000, 0b1111, (1, 2, 3, 4)) == (0, 0)


@pytest.mark.parametrize("position", range(4))
def test_latency_distinct_banks(position):
    keys = [key_at(bank, 10 + bank) for bank in range(4)]
    figures, _ = round_trip(keys, [], ((keys[position],), 0b0001))
    assert figures == [round_trip_edges()] == [9]


def test_latency_four_notifications_in_one_cycle():
    keys = [key_at(bank, 3) for bank in (1, 3, 5, 7)]
    figures, bench = round_trip(keys, [], (keys, 0xF))
    assert figures == [9]
    counts = [event for event in bench.model.events("count") if event[2] == 1]
    assert len(counts) == 4 and len({event[0] for event in counts}) == 1


@pytest.mark.parametrize("position", range(4))
def test_latency_same_bank_releases_granting_nobody(position):
    keys = [key_at(2, 20 + position, position) for position in range(4)]
    figures, _ = round_trip(keys, [], ((0,) * position + (keys[position],), 0xF))
    assert figures == [round_trip_edges(quiet=position)]


@pytest.mark.parametrize("readers", [0, 1, 2, 3])
def test_latency_behind_a_granting_release(readers):
    first = key_at(4, 40)
    second = key_at(4, 41)
    if readers:
        waiters = [((first,), 0)] * readers
    else:
        waiters = [((first,), 1)]
    figures, bench = round_trip([first, second], waiters, ((0, second), 0b0010))
    group = max(readers, 1)
    assert figures[:-1] == [round_trip_edges(reader=number + 1) for number in range(group)]
    assert figures[-1] == round_trip_edges(granting=1, further_readers=group - 1)
    squashes = [event for event in bench.model.events("squash") if event[2] == 4]
    assert [event[3] for event in squashes] == ["release"]


def test_latency_two_earlier_releases():
    first, second, third = (key_at(6, bucket) for bucket in (1, 2, 3))
    figures, _ = round_trip([first, second, third], [((first,), 1)], ((0, 0, third), 0b0100))
    assert figures == [9, round_trip_edges(quiet=1, granting=1)]


@pytest.mark.parametrize("count", [1, 2, 4])
def test_latency_reader_group(count):
    key = key_at(0, 77)
    figures, _ = round_trip([key], [((key,), 0)] * count, None)
    assert figures == [round_trip_edges(reader=number + 1) for number in range(count)]


def test_ingress_to_dispatch_with_default_timing():
    bench = Bench()
    keyed = bench.offer((key_at(0, 1), key_at(1, 1), key_at(2, 1), key_at(3, 1)), write=0b0011)
    bench.run(20)
    empty = bench.offer(())
    bench.run(20)
    accepted = [event[0] for event in bench.model.events("slot")]
    assert bench.loads[keyed] - (accepted[0] - 1) == 9
    assert bench.loads[empty] - (accepted[1] - 1) == 4


def test_backpressure_holds_payload():
    # R10
    bench = Bench()
    holder = bench.offer((key_at(1, 1),), write=1)
    older = bench.offer((key_at(1, 1),), write=1)
    younger = bench.offer((key_at(2, 2),), write=1)
    bench.run_until(lambda: holder in bench.dispatched)
    bench.dsp_ready = 0
    bench.run_until(lambda: younger in bench.loads)
    bench.complete(holder)
    bench.run(60)
    outputs = bench.model.outputs()
    assert outputs.dsp_valid and outputs.dsp_tag == younger
    assert older not in bench.loads
    assert bench.model.count[1] == 0
    assert bench.model.state[1] == "dispatched" and bench.model.skid[2] == older
    bench.dsp_ready = 1
    bench.run(5)
    assert bench.picks[older] < bench.dispatched[younger]
    assert bench.loads[older] == bench.dispatched[younger]
    assert list(bench.loads) == [holder, younger, older]


def skid_under_backpressure(bench):
    # one slot in each entry while dsp_ready is low; then an older slot and a younger one become ready
    key = key_at(1, 1)
    holder = bench.offer((key,), write=1)
    older = bench.offer((key,), write=1)
    first = bench.offer((key_at(2, 2),), write=1)
    bench.run_until(lambda: holder in bench.dispatched)
    bench.dsp_ready = 0
    bench.run_until(lambda: first in bench.loads)
    second = bench.offer((key_at(3, 3),), write=1)
    bench.run_until(lambda: second in bench.picks)
    third = bench.offer((key_at(4, 4),), write=1)
    bench.run(30)
    bench.complete(holder)
    bench.run(40)
    assert bench.model.outputs().dsp_tag == first
    assert bench.model.count[1] == 0 and bench.model.count[4] == 0
    assert bench.model.state[1] == bench.model.state[4] == "waiting"
    assert older not in bench.picks and third not in bench.picks

    # dsp_ready rises, so the first transfer is at the next edge
    edge = bench.model.edge + 1
    bench.dsp_ready = 1
    bench.run(6)
    tags = [first, second, older, third]
    assert list(bench.dispatched)[1:] == tags
    assert [bench.dispatched[tag] - edge for tag in tags] == [0, 1, 2, 3]
    assert [bench.loads[tag] - edge for tag in tags[1:]] == [0, 1, 2]
    assert [bench.picks[tag] - edge for tag in tags[2:]] == [1, 2]
    assert bench.loads[first] < bench.picks[second] < edge


def test_skid_entry_while_the_register_holds():
    # R10
    skid_under_backpressure(Bench())


def test_skid_check_fails_on_a_lost_skid_entry(monkeypatch):
    from model import txs_model

    def forget_skid(self, edge, head, tail, transferred):
        self.skid = None
        original(self, edge, head, tail, transferred)

    original = txs_model.TxsModel.load_dispatch
    monkeypatch.setattr(txs_model.TxsModel, "load_dispatch", forget_skid)
    with pytest.raises(AssertionError):
        skid_under_backpressure(Bench())


def test_toggled_ready_keeps_the_order_of_loading():
    generator = random.Random(5)
    bench = Bench()
    tags = [bench.offer(() if index % 3 == 0 else (key_at(index % 8, index % 5),), write=index % 2)
            for index in range(200)]
    held = 0
    skid_loads = 0
    requested = set()
    for _ in range(6000):
        bench.dsp_ready = int(generator.random() < 0.4)
        before = bench.model.outputs()
        skid = bench.model.skid
        bench.step()
        skid_loads += skid is None and bench.model.skid is not None
        if before.dsp_valid and not bench.dsp_ready:
            held += 1
            after = bench.model.outputs()
            assert after.dsp_valid and (after.dsp_slot, after.dsp_tag) == (before.dsp_slot, before.dsp_tag)
        for tag, edge in bench.dispatched.items():
            if tag not in requested and edge + 5 <= bench.model.edge:
                bench.complete(tag)
                requested.add(tag)
    assert held > 200 and skid_loads > 50
    assert len(bench.dispatched) == len(tags)
    assert list(bench.picks) == list(bench.loads) == list(bench.dispatched)


def test_completions_wait_in_the_skid_behind_releases():
    # four releases to one bank hold the check for three edges, while two more completions are taken
    bench = Bench()
    first = bench.offer([key_at(2, 20 + position, position) for position in range(4)], write=0xF)
    others = [bench.offer((key_at(bank, 5),), write=1) for bank in (4, 5, 6)]
    bench.run_until(lambda: all(tag in bench.dispatched for tag in [first] + others))
    bench.run(30)
    for tag in [first] + others:
        bench.complete(tag)
    offered_and_refused = 0
    for _ in range(20):
        if bench.completions and not bench.model.outputs().cmp_ready:
            offered_and_refused += 1
        bench.step()
    assert offered_and_refused == 3
    transfers = [bench.completed[tag] for tag in [first] + others]
    assert transfers == [transfers[0], transfers[0] + 1, transfers[0] + 2, transfers[0] + 6]
    checks = bench.model.events("completion")
    assert [(event[0], event[4]) for event in checks] == [
        (transfers[0] + 1, True), (transfers[0] + 5, True), (transfers[0] + 6, True), (transfers[0] + 7, True)]
    assert bench.register(COMMITS) == 4 and bench.register(CMP_ERRORS) == 0
    bench.run(40)
    assert bench.model.drained()


def test_repeated_and_stray_completions():
    # R3
    bench = Bench()
    key = key_at(3, 30)
    first = bench.offer((key,), write=1)
    waiting = bench.offer((key,), write=1)
    bench.run_until(lambda: first in bench.dispatched)
    bench.run(20)
    bench.complete(waiting, slot=1, generation=0)
    bench.run(10)
    assert bench.register(CMP_ERRORS) == 1
    assert bench.model.events("release") == []

    bench.complete(first)
    bench.complete(first)
    bench.run(30)
    assert bench.register(CMP_ERRORS) == 2
    assert len(bench.model.events("release")) == 1
    assert bench.register(RELEASE_ERRORS) == 0
    assert waiting in bench.dispatched

    bench.complete(waiting, key_valid=0)
    bench.run(10)
    assert bench.register(CMP_ERRORS) == 3
    bench.complete(waiting)
    bench.run(20)
    assert bench.register(CMP_ERRORS) == 3
    assert bench.register(COMMITS) == 2
    assert len(bench.model.events("release")) == 2


def test_completion_of_an_older_generation():
    # R3, after slot reuse
    bench = Bench()
    for index in range(SLOTS):
        tag = bench.offer((key_at(0, 1, index + 1),), write=1)
        bench.run_until(lambda: tag in bench.dispatched)
        bench.complete(tag)
        bench.run_until(lambda: tag in bench.completed)
    bench.run(20)
    reused = bench.offer((key_at(0, 1, 1),), write=1)
    bench.run_until(lambda: reused in bench.dispatched)
    assert bench.slot_of[reused] == (0, 1)
    bench.complete(0, slot=0, generation=0)
    bench.run(20)
    assert bench.register(CMP_ERRORS) == 1
    assert bench.register(RELEASE_ERRORS) == 0
    assert bench.model.state[0] == "dispatched"


def test_declared_duplicate_releases_once():
    # R3
    bench = Bench()
    key = key_at(5, 50)
    duplicate = bench.offer((key, key), write=0b10)
    reader = bench.offer((key,), write=0)
    bench.run_until(lambda: duplicate in bench.dispatched)
    bench.run(30)
    assert reader not in bench.loads
    assert bench.model.mask[bench.slot_of[duplicate][0]] == 0b0001
    bench.complete(duplicate)
    bench.run(30)
    assert len(bench.model.events("release")) == 1
    assert bench.register(CMP_ERRORS) == 0
    assert bench.register(RELEASE_ERRORS) == 0
    assert reader in bench.dispatched


def test_release_of_an_unknown_key():
    bench = Bench()
    tag = bench.offer((key_at(7, 7),), write=1)
    bench.run_until(lambda: tag in bench.dispatched)
    bench.complete(tag, keys=(key_at(7, 8), 0, 0, 0))
    bench.run(20)
    assert bench.register(CMP_ERRORS) == 0
    assert bench.register(RELEASE_ERRORS) == 1


def completing_fabric(bench, limit=20000, delay=3):
    requested = set(bench.completed)
    for _ in range(limit):
        for tag, edge in bench.dispatched.items():
            if tag not in requested and edge + delay <= bench.model.edge:
                bench.complete(tag)
                requested.add(tag)
        if len(bench.completed) == len(bench.transactions) and not bench.offers:
            bench.run(40)
            return
        bench.step()
    raise AssertionError("time-out")


def test_full_bucket_does_not_hold_release_credits():
    # R4
    bench = Bench()
    holders = [bench.offer((key_at(0, 9, index + 1),), write=1) for index in range(4)]
    bench.run_until(lambda: all(tag in bench.dispatched for tag in holders))
    waiting = [bench.offer((key_at(0, 9, index + 5),), write=1) for index in range(QUEUE_DEPTH + 4)]
    bench.run(40)
    assert bench.model.append_credits[0] == 0
    assert bench.model.outputs().ing_ready == 0
    assert bench.model.outputs().cmp_ready == 1
    assert bench.model.release_credits[0] == QUEUE_DEPTH
    completing_fabric(bench)
    assert [tag for tag in bench.loads] == holders + waiting
    assert bench.model.drained()


@pytest.mark.parametrize("ways,dispatched", [(4, True), (3, False)])
def test_four_keys_in_one_bucket(ways, dispatched):
    # R6
    bench = Bench(TxsModel(ways=ways))
    keys = [key_at(3, 64, index + 1) for index in range(4)]
    whole = bench.offer(keys, write=0b0101)
    later = bench.offer((key_at(3, 65),), write=1)
    bench.run(300)
    assert (whole in bench.loads) == dispatched
    assert (later in bench.loads) == dispatched


def test_bucket_rows_hold_four_ways():
    # R6, bits of a bucket row over six macros of 64 bits
    metadata = 1 + 1 + 8 + 1 + 9 + 9
    assert metadata == 29
    assert 4 * (64 + metadata) <= 6 * 64 < 5 * (64 + metadata)
    assert 4 * metadata <= 2 * 64


@pytest.mark.parametrize("offset", range(0, 12))
def test_full_bucket_keeps_arrival_order(offset):
    # R12
    bench = Bench()
    holders = [bench.offer((key_at(1, 33, index + 1),), write=1) for index in range(4)]
    bench.run_until(lambda: all(tag in bench.dispatched for tag in holders))
    bench.run(10)
    key = key_at(1, 33, 99)
    first = bench.offer((key,), write=1)
    second = bench.offer((key,), write=1)
    bench.run(offset)
    bench.complete(holders[0])
    bench.run(60)
    assert first in bench.loads and second not in bench.loads
    blocked = bench.model.events("blocked")
    if offset >= 2:
        assert blocked and blocked[0][3] == bench.slot_of[first][0]
    bench.complete(first)
    bench.run(40)
    assert bench.loads[second] > bench.completed[first]


def test_squash_behind_a_blocked_append():
    # R12, the younger append issued behind the blocked one is replayed
    bench = Bench()
    holders = [bench.offer((key_at(1, 33, index + 1),), write=1) for index in range(4)]
    bench.run_until(lambda: all(tag in bench.dispatched for tag in holders))
    first = bench.offer((key_at(1, 33, 50),), write=1)
    second = bench.offer((key_at(1, 34, 51),), write=1)
    bench.run(40)
    assert [event[3] for event in bench.model.events("squash")] == ["append"]
    assert first not in bench.loads and second not in bench.loads
    bench.complete(holders[2])
    bench.run(40)
    assert bench.loads[first] < bench.loads[second]


def test_list_empties_and_refills():
    # R14
    bench = Bench()
    key = key_at(2, 17)
    tags = [bench.offer((key,), write=write) for write in (1, 1)]
    bench.run_until(lambda: tags[0] in bench.dispatched)
    bench.complete(tags[0])
    bench.run_until(lambda: tags[1] in bench.dispatched)
    way = bench.model.banks[2].find(17, key)
    assert way.holders == 1 and not way.waiters
    tags += [bench.offer((key,), write=write) for write in (1, 0, 0)]
    bench.run(30)
    assert len(way.waiters) == 3
    assert bench.model.banks[2].nodes == 3
    completing_fabric(bench)
    assert list(bench.loads) == tags
    assert bench.loads[tags[4]] - bench.loads[tags[3]] == 1
    assert bench.model.banks[2].nodes == 0
    assert bench.model.drained()


def test_ring_full_and_wrap():
    # R15
    bench = Bench()
    tags = [bench.offer((key_at(index % 8, index // 8 + 1),), write=1) for index in range(SLOTS + 1)]
    bench.run(400)
    assert len(bench.accepted) == SLOTS + 1
    assert bench.register(STATUS) & 0xFF == SLOTS
    assert bench.model.outputs().ing_ready == 0
    extra = bench.offer((key_at(0, 100),), write=1)
    bench.run(20)
    assert extra not in bench.accepted
    assert len(bench.dispatched) == SLOTS
    for tag in reversed(tags[1:SLOTS]):
        bench.complete(tag)
    bench.run(300)
    status = bench.register(STATUS)
    assert status >> 8 & 0xFF == 0 and status & 0xFF == SLOTS
    assert bench.model.outputs().ing_ready == 0
    bench.complete(tags[0])
    bench.run(30)
    assert bench.slot_of[tags[SLOTS]] == (0, 1)
    assert bench.slot_of[extra] == (1, 1)
    bench.complete(tags[SLOTS])
    bench.complete(extra)
    bench.run(30)
    status = bench.register(STATUS)
    assert status & 0xFF == 0
    assert status >> 8 & 0xFF == status >> 16 & 0xFF == (2 | 1 << 7)


def test_head_never_passes_tail():
    # R15
    model = TxsModel(timing=Timing(head_step=1))
    bench = Bench(model)
    tags = [bench.offer(()) for _ in range(5)]
    completing_fabric(bench, delay=0)
    status = bench.register(STATUS)
    assert status & 0xFF == 0
    assert status >> 8 & 0xFF == status >> 16 & 0xFF == 5
    assert [bench.slot_of[tag][0] for tag in tags] == list(range(5))


def test_reset_and_sweep():
    bench = Bench()
    tag = bench.offer((key_at(0, 5),), write=1)
    bench.run_until(lambda: tag in bench.dispatched)
    assert bench.register(TRANSACTIONS) == 1
    for _ in range(4):
        bench.step(rst_n=0)
        outputs = bench.model.outputs(rst_n=0)
        assert not (outputs.ing_ready or outputs.cmp_ready or outputs.dsp_valid or outputs.rb_out_valid)
    assert bench.register(TRANSACTIONS) == 0 and bench.register(CONTROL) == 3
    bench.offers.clear()
    edges = 0
    while not bench.model.outputs().ing_ready:
        assert bench.register(STATUS) >> 24 & 1 == 0
        bench.step()
        edges += 1
    assert edges <= SWEEP_LIMIT
    assert bench.register(STATUS) >> 24 & 1 == 1
    again = bench.offer((key_at(0, 5),), write=1)
    bench.run_until(lambda: again in bench.dispatched)
    assert bench.slot_of[again] == (0, 0)


def test_registers():
    bench = Bench()
    assert bench.register(ID) == ID_VALUE
    assert bench.register(0x003) == 0
    bench.model.cfg_write(ID, 0)
    assert bench.register(ID) == ID_VALUE
    bench.model.cfg_write(CONTROL, 0xFFFFFFFE)
    assert bench.register(CONTROL) == 2
    bench.run(2)
    tag = bench.offer((key_at(0, 1),), write=1)
    bench.run(20)
    assert tag not in bench.accepted
    bench.model.cfg_write(CONTROL, 1)
    bench.run(30)
    assert tag in bench.accepted and tag not in bench.loads
    bench.model.cfg_write(CONTROL, 3)
    bench.run_until(lambda: tag in bench.dispatched)
    bench.complete(tag, status=3)
    bench.run(10)
    assert [bench.register(address) for address in (COMMITS, ABORTS, FAULTS, DISPATCHES)] == [0, 1, 1, 1]
    bench.model.cfg_write(DISPATCHES, 0x1234)
    assert bench.register(DISPATCHES) == 0


def test_record_bus_latency():
    model = TxsModel()
    seen = []
    for edge in range(1, 20):
        inputs = Inputs(rb_in_valid=int(edge in (3, 4, 9)), rb_in_tag=edge, rb_in_data=edge << 300)
        model.step(inputs)
        outputs = model.outputs()
        if outputs.rb_out_valid:
            seen.append((edge, outputs.rb_out_tag))
    assert seen == [(9, 3), (10, 4), (15, 9)]


def check_random(seed, cycles, crowded):
    generator = random.Random(seed)
    bench = Bench()
    pool = [key_at(generator.randrange(8), generator.randrange(4), index + 1) for index in range(12)]
    pool += [key_at(0, 0, index + 40) for index in range(crowded)]
    earlier = {}
    live = {}
    running = {}
    finished = set()
    repeats = 0

    def merged(tag):
        valid, write, keys = bench.transactions[tag]
        mask, modes = merge_keys(valid, write, keys)
        return [(keys[position], bool(modes >> position & 1)) for position in range(4) if mask >> position & 1]

    for cycle in range(cycles):
        if cycle < cycles - 3000 and len(bench.offers) < 2 and generator.random() < 0.5:
            count = generator.randrange(5)
            keys = tuple(generator.choice(pool) for _ in range(count))
            valid = generator.getrandbits(4) & ((1 << count) - 1)
            tag = bench.offer(keys, write=generator.getrandbits(4), valid=valid)
            for key, write in merged(tag):
                earlier.setdefault(key, []).append((tag, write))
        bench.dsp_ready = int(generator.random() < 0.7)
        loaded = set(bench.loads)
        bench.step()

        for tag in bench.loads.keys() - loaded:
            for key, write in merged(tag):
                for other, other_write in earlier[key]:
                    if other == tag:
                        break
                    assert other in loaded or not (write or other_write), f"order on key {key:#x}"
                readers, writer = live.get(key, (0, False))
                assert not writer and not (write and readers), f"exclusion on key {key:#x}"
                live[key] = (readers + 1, False) if not write else (0, True)
        for tag in bench.completed.keys() - finished:
            finished.add(tag)
            for key, write in merged(tag):
                readers, _ = live[key]
                live[key] = (readers - 1, False) if not write else (0, False)

        for tag, edge in bench.dispatched.items():
            if tag not in running and tag not in finished:
                running[tag] = edge + generator.randrange(1, 30)
        due = [tag for tag, edge in running.items() if edge is not None and edge <= cycle]
        if due and not bench.completions:
            tag = generator.choice(due)
            running[tag] = None
            bench.complete(tag, status=generator.randrange(4))
            if generator.random() < 0.1:
                bench.complete(tag)
                repeats += 1

    assert len(finished) == len(bench.transactions) == len(bench.accepted)
    assert bench.model.drained()
    assert bench.register(CMP_ERRORS) == repeats
    assert bench.register(RELEASE_ERRORS) == 0
    assert bench.model.append_credits == [QUEUE_DEPTH] * 8 == bench.model.release_credits
    return len(bench.loads), len(bench.model.events("blocked"))


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_exclusion_and_order(seed):
    loads, blocked = check_random(seed, 9000, crowded=6)
    assert loads > 1000 and blocked > 0


def test_random_check_fails_on_a_broken_model(monkeypatch):
    from model import txs_model

    def early_grant(self, request, edge):
        way = self.find(request.bucket, request.key)
        if way is not None and request.write and not way.waiters:
            way.holders += 1
            self.grant(edge + txs_model.MATCH_TO_GRANT, request.slot)
            self.free_entry(request, edge)
            return True
        return original(self, request, edge)

    original = txs_model.Bank.append
    monkeypatch.setattr(txs_model.Bank, "append", early_grant)
    with pytest.raises(AssertionError, match="exclusion|order"):
        check_random(1, 4000, crowded=0)


def test_workload_rate():
    def skid_unused(cycle, inputs, outputs, transfers, events):
        assert model.skid is None
        loads = [event[2:] for event in events if event[1] == "load"]
        offers = [event[2:] for event in events if event[1] == "offer"]
        assert loads == offers

    model = TxsModel()
    assert workload(cycles=6000, warmup=1000, model=model, observer=skid_unused) >= 500
