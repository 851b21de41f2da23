from __future__ import annotations

import random
from collections import deque
from dataclasses import dataclass, field

KEYS = 4
KEY_MASK = (1 << 64) - 1
TAG_MASK = (1 << 15) - 1
SLOTS = 128
BANKS = 8
BUCKETS = 128
NODES = 512
WAYS = 4
QUEUE_DEPTH = 5
RECORD_LATENCY = 6
COMPLETION_ENTRIES = 2
SWEEP_LIMIT = 140

# states of a ring slot
WAITING = "waiting"
DISPATCHED = "dispatched"
RETIRED = "retired"

# register addresses
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
TRANSACTIONS = 0x004
DISPATCHES = 0x005
COMMITS = 0x006
ABORTS = 0x007
FAULTS = 0x008
CMP_ERRORS = 0x009
RELEASE_ERRORS = 0x00A
COUNTERS = (TRANSACTIONS, DISPATCHES, COMMITS, ABORTS, FAULTS, CMP_ERRORS, RELEASE_ERRORS)
ID_VALUE = 0x54585301
CONTROL_RESET = 0x3

# edges fixed by the round trip of the specification (Latency) and the Bank chapter
MATCH_TO_GRANT = 1
MATCH_TO_WALK_GRANT = 2
GRANT_TO_COUNT = 2


def key_hash(key):
    folded = 0
    for shift in range(0, 60, 10):
        folded ^= (key >> shift) & 0x3FF
    folded ^= (key >> 60) & 0xF
    return folded & 0x7, folded >> 3


def merge_keys(key_valid, key_write, keys):
    mask = 0
    write = 0
    for position in range(KEYS):
        if not key_valid >> position & 1:
            continue
        target = position
        for lower in range(position):
            if mask >> lower & 1 and keys[lower] == keys[position]:
                target = lower
                break
        mask |= 1 << target
        write |= (key_write >> position & 1) << target
    return mask, write


def popcount(value):
    return bin(value).count("1")


@dataclass(frozen=True)
class Timing:
    """Timing that the specification leaves to the implementation.

    ingress_edges: edges from the ingress transfer until the transaction can take its slot; its
    appends are sent from the edge after that (merge and hash register).
    ring_write_edges: edges from the slot assignment at the west end until the ring entry (tag, key
    mask, pending count, state) is written in the window and the window's tail passes it.
    credit_return_edges: edges from the match edge that frees a queue entry until the end of the spine
    can spend the returned credit (2 gives a credit loop of 5 cycles).
    retry_edges: edges from the match edge of the release that frees a way until a waiting append of
    that bucket may issue again.
    head_step: retired slots the ring head passes per edge.
    head_copy_edges: edges by which the west end's copy of the ring head lags the head, for the ring
    full check and ``ing_ready``.
    sweep_edges: edges from the first edge with rst_n high until STATUS.READY (at most 140).
    """

    ingress_edges: int = 1
    ring_write_edges: int = 2
    credit_return_edges: int = 2
    retry_edges: int = 2
    head_step: int = SLOTS
    head_copy_edges: int = 3
    sweep_edges: int = 134


@dataclass
class Inputs:
    rst_n: int = 1
    ing_valid: int = 0
    ing_tag: int = 0
    ing_key_valid: int = 0
    ing_key_write: int = 0
    ing_key: tuple = (0, 0, 0, 0)
    dsp_ready: int = 0
    cmp_valid: int = 0
    cmp_slot: int = 0
    cmp_gen: int = 0
    cmp_key_valid: int = 0
    cmp_status: int = 0
    cmp_key: tuple = (0, 0, 0, 0)
    rb_in_valid: int = 0
    rb_in_tag: int = 0
    rb_in_data: int = 0


@dataclass
class Outputs:
    ing_ready: int = 0
    dsp_valid: int = 0
    dsp_slot: int = 0
    dsp_gen: int = 0
    dsp_tag: int = 0
    cmp_ready: int = 0
    rb_out_valid: int = 0
    rb_out_tag: int | None = None
    rb_out_data: int | None = None


@dataclass
class Transfers:
    edge: int
    ingress: bool = False
    dispatch: bool = False
    completion: bool = False


@dataclass
class Request:
    key: int
    bucket: int
    slot: int = 0
    write: bool = False
    arrival: int = 0
    issued: int | None = None
    blocked: bool = False
    retry: int = 0
    release: bool = False


@dataclass
class Way:
    key: int
    write: bool
    holders: int
    waiters: deque = field(default_factory=deque)


class Bank:
    def __init__(self, index, ways, timing, log):
        self.index = index
        self.ways = ways
        self.timing = timing
        self.log = log
        self.buckets = [[None] * ways for _ in range(BUCKETS)]
        self.appends = deque()
        self.releases = deque()
        self.in_flight = None
        self.hold = 0
        self.grants = {}
        self.credits = []
        self.errors = 0
        self.nodes = 0

    def idle(self):
        return not self.appends and not self.releases and self.in_flight is None

    def find(self, bucket, key):
        for way in self.buckets[bucket]:
            if way is not None and way.key == key:
                return way
        return None

    def step(self, edge, arrivals):
        # issue picks from the queues as they stood before this edge's match
        candidate = None
        if edge >= self.hold:
            candidate = self.candidate(self.releases, edge)
            if candidate is None:
                candidate = self.candidate(self.appends, edge)

        squash = None
        request = self.in_flight
        if request is not None and request.issued == edge - 1:
            self.in_flight = None
            if request.release:
                granted = self.release(request, edge)
                if granted:
                    # the reader walk and the late row write hold issue, the operation issued behind is replayed
                    self.hold = edge + 1 + granted
                    squash = "all"
            else:
                if not self.append(request, edge):
                    squash = "append"

        if candidate is not None:
            kind = "release" if candidate.release else "append"
            if squash == "all" or squash == "append" and not candidate.release:
                self.log.append((edge, "squash", self.index, kind))
            else:
                candidate.issued = edge
                self.in_flight = candidate
                self.log.append((edge, "issue", self.index, kind))

        for request in arrivals:
            request.arrival = edge
            queue = self.releases if request.release else self.appends
            queue.append(request)
            assert len(queue) <= QUEUE_DEPTH, f"bank {self.index} queue overflow"

    def candidate(self, queue, edge):
        for request in queue:
            if request.issued is not None:
                continue
            if request.arrival > edge - 1:
                return None
            if request.blocked or request.retry > edge:
                return None
            return request
        return None

    def grant(self, edge, slot):
        assert edge not in self.grants, f"bank {self.index} two grants at edge {edge}"
        self.grants[edge] = slot
        self.log.append((edge, "grant", self.index, slot))

    def free_entry(self, request, edge):
        queue = self.releases if request.release else self.appends
        assert queue[0] is request
        queue.popleft()
        self.credits.append((edge + self.timing.credit_return_edges, request.release))

    def release(self, request, edge):
        self.free_entry(request, edge)
        way = self.find(request.bucket, request.key)
        if way is None or way.holders == 0:
            self.errors += 1
            self.log.append((edge, "release_error", self.index, request.key))
            return 0
        way.holders -= 1
        if way.holders:
            return 0
        if not way.waiters:
            row = self.buckets[request.bucket]
            row[row.index(way)] = None
            self.unblock(request.bucket, edge)
            return 0
        granted = [way.waiters.popleft()]
        if not granted[0][1]:
            while way.waiters and not way.waiters[0][1]:
                granted.append(way.waiters.popleft())
        way.write = granted[0][1]
        way.holders = len(granted)
        self.nodes -= len(granted)
        for number, (slot, _) in enumerate(granted):
            self.grant(edge + MATCH_TO_WALK_GRANT + number, slot)
        return len(granted)

    def append(self, request, edge):
        way = self.find(request.bucket, request.key)
        if way is None:
            row = self.buckets[request.bucket]
            if None not in row:
                request.issued = None
                request.blocked = True
                self.log.append((edge, "blocked", self.index, request.slot))
                return False
            row[row.index(None)] = Way(request.key, request.write, 1)
            self.grant(edge + MATCH_TO_GRANT, request.slot)
        elif not way.write and not request.write and not way.waiters:
            way.holders += 1
            self.grant(edge + MATCH_TO_GRANT, request.slot)
        else:
            way.waiters.append((request.slot, request.write))
            self.nodes += 1
            assert self.nodes <= NODES
        self.free_entry(request, edge)
        return True

    def unblock(self, bucket, edge):
        if self.appends and self.appends[0].blocked and self.appends[0].bucket == bucket:
            self.appends[0].blocked = False
            self.appends[0].retry = edge + self.timing.retry_edges


class TxsModel:
    def __init__(self, ways=WAYS, timing=None):
        self.ways = ways
        self.timing = timing or Timing()
        self.edge = 0
        self.log = []
        self.registers = {address: 0 for address in COUNTERS}

        # starts as after an engine reset and its sweep
        self.reset()
        self.sweep_left = 0
        self.ready = True
        self.ing_ready = 1
        self.cmp_ready = 1

    def reset(self):
        self.banks = [Bank(index, self.ways, self.timing, self.log) for index in range(BANKS)]
        self.state = [RETIRED] * SLOTS
        self.generation = [0] * SLOTS
        self.tag = [0] * SLOTS
        self.mask = [0] * SLOTS
        self.count = [0] * SLOTS
        self.head = 0
        self.head_copies = deque([0] * self.timing.head_copy_edges)
        self.tail = 0
        self.assign = 0
        self.ring_writes = deque()
        self.ingress = deque()
        self.sending = None
        self.completions = deque()
        self.releasing = None
        self.append_credits = [QUEUE_DEPTH] * BANKS
        self.release_credits = [QUEUE_DEPTH] * BANKS
        self.transport = []
        self.dispatch = None
        self.skid = None
        self.ing_ready = 0
        self.cmp_ready = 0
        self.ready = False
        self.sweep_left = self.timing.sweep_edges
        self.control = CONTROL_RESET
        for address in COUNTERS:
            self.registers[address] = 0
        self.record = deque([None] * RECORD_LATENCY)
        self.record_out = None
        self.record_valid = 0

    def live(self):
        return (self.tail - self.head) & 0xFF

    def outputs(self, rst_n=1):
        outputs = Outputs()
        if self.dispatch is not None:
            outputs.dsp_slot, outputs.dsp_gen, outputs.dsp_tag = self.dispatch
        if self.record_out is not None:
            outputs.rb_out_tag, outputs.rb_out_data = self.record_out
        if rst_n:
            outputs.ing_ready = self.ing_ready
            outputs.cmp_ready = self.cmp_ready
            outputs.dsp_valid = int(self.dispatch is not None)
            outputs.rb_out_valid = self.record_valid
        return outputs

    def step(self, inputs):
        self.edge += 1
        edge = self.edge
        outputs = self.outputs(inputs.rst_n)
        transfers = Transfers(edge)
        if not inputs.rst_n:
            self.reset()
            self.log.append((edge, "reset"))
            return transfers
        transfers.ingress = bool(inputs.ing_valid and outputs.ing_ready)
        transfers.dispatch = bool(outputs.dsp_valid and inputs.dsp_ready)
        transfers.completion = bool(inputs.cmp_valid and outputs.cmp_ready)

        for bank in self.banks:
            while bank.credits and bank.credits[0][0] <= edge:
                _, release = bank.credits.pop(0)
                credits = self.release_credits if release else self.append_credits
                credits[bank.index] += 1
                assert credits[bank.index] <= QUEUE_DEPTH

        arrivals = [[] for _ in range(BANKS)]
        for bank_index, request in self.transport:
            arrivals[bank_index].append(request)
        self.transport = []

        head = self.head
        tail = self.tail
        self.advance_head(tail)
        self.east_end(edge)
        self.load_dispatch(edge, head, tail, transfers.dispatch)
        self.west_end(edge, (self.assign - self.head_copies[0]) & 0xFF)
        self.write_ring(edge)

        for bank in self.banks:
            errors = bank.errors
            bank.step(edge, arrivals[bank.index])
            self.count_up(RELEASE_ERRORS, bank.errors - errors)
            slot = bank.grants.pop(edge - GRANT_TO_COUNT, None)
            if slot is not None:
                assert self.state[slot] == WAITING and self.count[slot] > 0, f"grant to slot {slot}"
                self.count[slot] -= 1
                self.log.append((edge, "count", slot, self.count[slot]))

        if transfers.ingress:
            keys = tuple(key & KEY_MASK for key in inputs.ing_key)
            self.ingress.append((edge, inputs.ing_tag & TAG_MASK, inputs.ing_key_valid & 0xF,
                                 inputs.ing_key_write & 0xF, keys))
            self.count_up(TRANSACTIONS)
        if transfers.completion:
            keys = tuple(key & KEY_MASK for key in inputs.cmp_key)
            self.completions.append((inputs.cmp_slot & 0x7F, inputs.cmp_gen & 1, inputs.cmp_key_valid & 0xF,
                                     inputs.cmp_status & 0x3, keys))
        self.record_bus(inputs)

        if self.sweep_left:
            self.sweep_left -= 1
            self.ready = self.sweep_left == 0
        ingress_enable = self.control & 1
        assigned = (self.assign - self.head_copies[0]) & 0xFF
        self.head_copies.append(head)
        self.head_copies.popleft()
        self.ing_ready = int(self.ready and bool(ingress_enable) and len(self.ingress) < 2 and assigned < SLOTS)
        self.cmp_ready = int(self.ready and len(self.completions) < COMPLETION_ENTRIES)
        return transfers

    def count_up(self, address, amount=1):
        self.registers[address] = (self.registers[address] + amount) & 0xFFFFFFFF

    def advance_head(self, tail):
        passed = 0
        while self.head != tail and passed < self.timing.head_step:
            if self.state[self.head & 0x7F] != RETIRED:
                break
            self.head = (self.head + 1) & 0xFF
            passed += 1

    def east_end(self, edge):
        if self.releasing is None and self.completions:
            slot, generation, key_valid, status, keys = self.completions.popleft()
            mask = self.mask[slot]
            accepted = (self.state[slot] == DISPATCHED and self.generation[slot] == generation
                        and mask & ~key_valid == 0)
            self.log.append((edge, "completion", slot, generation, accepted))
            if not accepted:
                self.count_up(CMP_ERRORS)
                return
            self.state[slot] = RETIRED
            if status == 0:
                self.count_up(COMMITS)
            if status & 1:
                self.count_up(ABORTS)
            if status & 2:
                self.count_up(FAULTS)
            self.releasing = []
            for position in range(KEYS):
                if mask >> position & 1:
                    bank, bucket = key_hash(keys[position])
                    self.releasing.append((bank, Request(keys[position], bucket, slot=slot, release=True)))
        if self.releasing is not None:
            self.releasing = self.send(self.releasing, self.release_credits, edge, "release")
            if not self.releasing:
                self.releasing = None

    def west_end(self, edge, live):
        if self.sending is not None:
            self.sending = self.send(self.sending, self.append_credits, edge, "append") or None
        if self.sending is None and self.ingress:
            accepted, tag, key_valid, key_write, keys = self.ingress[0]
            if edge - accepted >= self.timing.ingress_edges and live < SLOTS:
                self.ingress.popleft()
                mask, write = merge_keys(key_valid, key_write, keys)
                slot = self.assign & 0x7F
                generation = self.assign >> 7
                self.assign = (self.assign + 1) & 0xFF
                self.ring_writes.append((edge + self.timing.ring_write_edges, slot, generation, tag, mask))
                self.log.append((edge, "slot", slot, generation, tag, mask))
                self.sending = []
                for position in range(KEYS):
                    if mask >> position & 1:
                        bank, bucket = key_hash(keys[position])
                        request = Request(keys[position], bucket, slot=slot, write=bool(write >> position & 1))
                        self.sending.append((bank, request))
                self.sending = self.sending or None

    def write_ring(self, edge):
        while self.ring_writes and self.ring_writes[0][0] <= edge:
            _, slot, generation, tag, mask = self.ring_writes.popleft()
            assert slot == self.tail & 0x7F
            self.state[slot] = WAITING
            self.generation[slot] = generation
            self.tag[slot] = tag
            self.mask[slot] = mask
            self.count[slot] = popcount(mask)
            self.tail = (self.tail + 1) & 0xFF

    def send(self, pending, credits, edge, kind):
        seen = set()
        kept = []
        for bank, request in pending:
            if bank in seen:
                kept.append((bank, request))
                continue
            seen.add(bank)
            if credits[bank] == 0:
                kept.append((bank, request))
                continue
            credits[bank] -= 1
            self.transport.append((bank, request))
            self.log.append((edge, kind, bank, request.slot, request.key))
        return kept

    def load_dispatch(self, edge, head, tail, transferred):
        if transferred:
            self.count_up(DISPATCHES)
            self.log.append((edge, "dispatch", *self.dispatch))
            self.dispatch = None
        free = self.dispatch is None

        # a pick is loaded while the skid entry is empty, whatever dsp_ready does
        picked = None
        if self.skid is None and self.control & 2:
            for offset in range((tail - head) & 0xFF):
                slot = (head + offset) & 0x7F
                if self.state[slot] == WAITING and self.count[slot] == 0:
                    self.state[slot] = DISPATCHED
                    picked = (slot, self.generation[slot], self.tag[slot])
                    self.log.append((edge, "load", *picked))
                    break

        # the dispatch register takes the skid entry first, then the pick
        if free and self.skid is not None:
            self.dispatch = self.skid
            self.skid = None
            self.log.append((edge, "offer", *self.dispatch))
        elif free and picked is not None:
            self.dispatch = picked
            self.log.append((edge, "offer", *self.dispatch))
        elif picked is not None:
            self.skid = picked

    def record_bus(self, inputs):
        self.record.append((inputs.rb_in_tag & 0xFF, inputs.rb_in_data) if inputs.rb_in_valid else None)
        word = self.record.popleft()
        self.record_valid = int(word is not None)
        if word is not None:
            self.record_out = word

    def cfg_read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return (self.live() | (self.head & 0x7F) << 8 | (self.head >> 7) << 15
                    | (self.tail & 0x7F) << 16 | (self.tail >> 7) << 23
                    | int(self.ready) << 24 | int(self.dispatch is not None) << 25)
        return self.registers.get(address, 0)

    def cfg_write(self, address, data):
        if address == CONTROL:
            self.control = data & 0x3
        elif address in self.registers:
            self.registers[address] = 0

    def drained(self):
        return (not self.ingress and self.sending is None and not self.completions and not self.ring_writes
                and self.releasing is None and not self.transport and self.live() == 0
                and all(bank.idle() for bank in self.banks)
                and all(way is None for bank in self.banks for row in bank.buckets for way in row))

    def events(self, name):
        return [event for event in self.log if event[1] == name]


def round_trip_edges(quiet=0, granting=0, further_readers=0, reader=1):
    """Edges from a completion to the load of its dependent, per the specification (Latency).

    quiet and granting count the earlier releases of that completion in the dependent's bank that
    grant nobody and that grant from a list, further_readers the readers granted after the head by
    those, and reader is the dependent's place in its own reader group.
    """
    return 9 + quiet + 3 * granting + further_readers + reader - 1


def workload(cycles=20000, warmup=2000, execute=16, seed=1, timing=None, model=None, observer=None):
    """Sustained run with four uniform keys per transaction. Returns dispatches per thousand cycles.

    A given model is run in place of a new one, and observer(cycle, inputs, outputs, transfers, events) is
    called after every step with the log entries that the step added.
    """
    generator = random.Random(seed)
    if model is None:
        model = TxsModel(timing=timing)
    keys_of = {}
    running = deque()
    offered = None
    next_tag = 0
    transaction = None
    dispatches = 0
    for cycle in range(cycles):
        if transaction is None:
            keys = tuple(generator.getrandbits(64) for _ in range(KEYS))
            transaction = (next_tag, generator.getrandbits(4), keys)
            keys_of[next_tag] = keys
            next_tag = (next_tag + 1) & TAG_MASK
        if offered is None and running and running[0][0] <= cycle:
            _, slot, generation, tag = running.popleft()
            offered = (slot, generation, tag)
        inputs = Inputs(ing_valid=1, ing_tag=transaction[0], ing_key_valid=0xF, ing_key_write=transaction[1],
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
        if observer is not None:
            observer(cycle, inputs, outputs, transfers, model.log[start:])
        if transfers.ingress:
            transaction = None
        if transfers.completion:
            offered = None
        if transfers.dispatch:
            running.append((cycle + execute, outputs.dsp_slot, outputs.dsp_gen, outputs.dsp_tag))
            if cycle >= warmup:
                dispatches += 1
    return 1000.0 * dispatches / (cycles - warmup)


if __name__ == "__main__":
    print(f"FIGURE dispatches_per_kcycle {workload():.1f}")
