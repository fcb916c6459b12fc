#!/usr/bin/env python3
import argparse
import bisect
import random
import sys
from collections import deque
from functools import lru_cache

# CONSTANTS
KEY_W = 112
FLOWS = 64
BINS = 32
BANKS = 16
OT_ENTRIES = 2048
OT_SRAMS = 8
LANE_FIFO_DEPTH = 16
FE_INFLIGHT = 10
XBAR_DEPTH = 4
SEED_RESET = 0x9E3779B9
SEED_STEP = 0x9E3779B9
SEED_LIMIT = 1 << 16
CLASS_READ = 0x1
CLASS_WRITE = 0x2
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
MASK48 = (1 << 48) - 1
COUNT_MAX = MASK32
PERIOD_PS = 714

CFG_SEED = 0x02
CFG_COUNTERS = {
    0x10: "cmd_miss",
    0x11: "cpl_miss",
    0x12: "overwrite",
    0x13: "orphan",
    0x14: "cmd_count",
    0x15: "cpl_count",
}


# HASHES
def rotl32(x, n):
    n %= 32
    return ((x << n) | (x >> (32 - n))) & MASK32


def parity(x):
    return bin(x).count("1") & 1


@lru_cache(maxsize=None)
def fold32(key):
    w0 = key & MASK32
    w1 = (key >> 32) & MASK32
    w2 = (key >> 64) & MASK32
    w3 = (key >> 96) & MASK32
    return w0 ^ rotl32(w1, 7) ^ rotl32(w2, 13) ^ rotl32(w3, 19)


def hash16(f, seed):
    h = 0
    for i in range(16):
        h |= parity(f & rotl32(seed, 2 * i)) << i
    return h


def hash_index(f):
    return (f & 0x7FF) ^ ((f >> 11) & 0x7FF) ^ ((f >> 22) & 0x3FF)


def hash_check(f):
    low = ((f & 0x3FF) << 1) | ((f >> 20) & 1)
    rotated = ((f & 1) << 10) | ((f >> 1) & 0x3FF)
    return ((f >> 21) & 0x7FF) ^ low ^ rotated


def queue_index(q):
    return (q & 0x7FF) ^ ((q >> 11) & 1)


def queue_check(q):
    reversed_q = 0
    for i in range(11):
        reversed_q |= ((q >> (10 - i)) & 1) << i
    return reversed_q ^ ((q >> 11) & 1)


@lru_cache(maxsize=None)
def key_hash16(key, seed):
    return hash16(fold32(key), seed)


def event_index(key, tag, qid):
    return (tag & 0x7FF) ^ hash_index(fold32(key)) ^ queue_index(qid)


def event_check(key, tag, qid):
    return (((tag >> 11) & 0x1F) << 11) | (hash_check(fold32(key)) ^ queue_check(qid))


def latency_bin(latency):
    if latency < 2:
        return 0
    return min(latency.bit_length() - 1, BINS - 1)


def is_older(a, b):
    return ((b - a) & MASK48) < (1 << 47)


def completion_first(cmd_time, cpl_time):
    """Merge order. A difference of exactly 2^47 is a tie, and the command goes first on a tie."""
    return is_older(cpl_time, cmd_time) and cpl_time != cmd_time


# GF(2) RANK
def gf2_rank(vectors):
    basis = {}
    for v in vectors:
        while v:
            top = v.bit_length() - 1
            if top not in basis:
                basis[top] = v
                break
            v ^= basis[top]
    return len(basis)


def screen_hash_rank(seed):
    return gf2_rank([rotl32(seed, 2 * i) for i in range(16)])


# SEED SEARCH
def seed_at(k):
    return (SEED_STEP * (k + 1)) & MASK32


def seed_fits(keys, seed):
    if screen_hash_rank(seed) < 16:
        return False
    per_set = [0] * FLOWS
    seen = set()
    for key in keys:
        h = key_hash16(key, seed)
        if h in seen:
            return False
        seen.add(h)
        per_set[h & 0x3F] += 1
        if per_set[h & 0x3F] > 2:
            return False
    return True


def refused_keys(keys):
    """Positions of the keys whose fold32 equals that of an earlier key."""
    folds = set()
    refused = []
    for n, key in enumerate(keys):
        if fold32(key) in folds:
            refused.append(n)
        folds.add(fold32(key))
    return refused


# Two keys of one fold32 have one h16 under every seed, so they are refused before the search
# rather than letting it run to the limit.
def chosen_keys(keys):
    refused = set(refused_keys(keys))
    return [key for n, key in enumerate(keys) if n not in refused]


def find_seed(keys, limit=SEED_LIMIT):
    """Return (seed, seeds tried), or (None, limit) when no seed fits the keys that are not refused."""
    chosen = chosen_keys(keys)
    for k in range(limit):
        seed = seed_at(k)
        if seed_fits(chosen, seed):
            return seed, k + 1
    return None, limit


def assign_slots(keys, seed):
    """(set, way) of each key, ways taken in key order. A refused key takes no way and gets None."""
    refused = set(refused_keys(keys))
    used = [0] * FLOWS
    slots = []
    for n, key in enumerate(keys):
        if n in refused:
            slots.append(None)
            continue
        s = key_hash16(key, seed) & 0x3F
        slots.append((s, used[s]))
        used[s] += 1
    return slots


# EVENT RECORD
def make_event(key, tag, opclass, qid, arrival):
    initiator = (key >> 64) & ((1 << 48) - 1)
    target = (key >> 16) & ((1 << 48) - 1)
    lun = key & 0xFFFF
    return ((initiator << 144) | (target << 96) | (lun << 80) | ((qid & 0xFFF) << 68)
            | ((opclass & 0xF) << 64) | ((tag & 0xFFFF) << 48) | (arrival & MASK48))


def ev_time(ev):
    return ev & MASK48


def ev_tag(ev):
    return (ev >> 48) & 0xFFFF


def ev_class(ev):
    return (ev >> 64) & 0xF


def ev_queue(ev):
    return (ev >> 68) & 0xFFF


def ev_key(ev):
    return (((ev >> 144) & ((1 << 48) - 1)) << 64) | (((ev >> 96) & ((1 << 48) - 1)) << 16) | ((ev >> 80) & 0xFFFF)


def sweep_record(partition, hist, bin_number, count):
    return (1 << 63) | ((partition & 3) << 44) | ((hist & 0x7F) << 37) | ((bin_number & 0x1F) << 32) | (count & MASK32)


# PARTITION REFERENCE
class Partition:
    """Counters of one partition, with events applied in the order of the arrival merge."""

    def __init__(self, partition=0):
        self.partition = partition
        self.reset()

    def reset(self):
        self.seed = SEED_RESET
        self.counters = {name: 0 for name in CFG_COUNTERS.values()}
        self.cmd_pending = deque()
        self.cpl_pending = deque()
        self.init_walk()

    def init_walk(self):
        self.ft = [[None, None] for _ in range(FLOWS)]       # (flow, key) per set and way
        self.screen = [None] * FLOWS                          # h16 per flow
        self.ot_valid = [False] * OT_ENTRIES
        self.ot_entry = [None] * OT_ENTRIES                   # (hist, start, check, uncounted, owner)
        self.hist = [[0] * BINS for _ in range(2 * FLOWS)]

    def _bump(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNT_MAX)

    def set_seed(self, seed):
        self.drain()
        self.seed = seed & MASK32

    def write_flow(self, set_number, way, flow, valid, key):
        self.drain()
        self.ft[set_number][way] = (flow, key) if valid else None
        self.screen[flow] = key_hash16(key, self.seed) if valid else None

    def install(self, keys):
        """Seed search and table fill as software does them. Flow n gets keys[n], and a refused key's flow
        stays empty. Returns (seed, seeds tried, refused flows)."""
        seed, tried = find_seed(keys)
        if seed is None:
            raise RuntimeError("no seed places every key")
        self.set_seed(seed)
        for flow, (key, slot) in enumerate(zip(keys, assign_slots(keys, seed))):
            if slot is not None:
                self.write_flow(slot[0], slot[1], flow, True, key)
        return seed, tried, refused_keys(keys)

    def command(self, ev, owner=None):
        self._bump("cmd_count")
        self.cmd_pending.append((ev, owner))
        return self._merge()

    def completion(self, ev, ident=None):
        self._bump("cpl_count")
        self.cpl_pending.append((ev, ident))
        return self._merge()

    def _merge(self):
        outcomes = []
        while self.cmd_pending and self.cpl_pending:
            if completion_first(ev_time(self.cmd_pending[0][0]), ev_time(self.cpl_pending[0][0])):
                outcomes.append(self._apply_completion(*self.cpl_pending.popleft()))
            else:
                outcomes.append(self._apply_command(*self.cmd_pending.popleft()))
        return outcomes

    def drain(self):
        outcomes = self._merge()
        while self.cmd_pending:
            outcomes.append(self._apply_command(*self.cmd_pending.popleft()))
        while self.cpl_pending:
            outcomes.append(self._apply_completion(*self.cpl_pending.popleft()))
        return outcomes

    def lookup(self, key):
        set_number = key_hash16(key, self.seed) & 0x3F
        for way in (0, 1):
            entry = self.ft[set_number][way]
            if entry is not None and entry[1] == key:
                return entry[0]
        return None

    def screen_flow(self, key):
        h = key_hash16(key, self.seed)
        for flow in range(FLOWS):
            if self.screen[flow] == h:
                return flow
        return None

    def _apply_command(self, ev, owner):
        key = ev_key(ev)
        flow = self.lookup(key)
        if flow is None:
            self._bump("cmd_miss")
            return ("cmd_miss", owner, None)
        opclass = ev_class(ev)
        uncounted = opclass not in (CLASS_READ, CLASS_WRITE)
        hist = (flow << 1) | (1 if opclass == CLASS_WRITE else 0)
        idx = event_index(key, ev_tag(ev), ev_queue(ev))
        outcome = ("written", owner, None)
        if self.ot_valid[idx]:
            self._bump("overwrite")
            outcome = ("overwrite", owner, self.ot_entry[idx][4])
        self.ot_valid[idx] = True
        self.ot_entry[idx] = (hist, ev_time(ev) & MASK40, event_check(key, ev_tag(ev), ev_queue(ev)), uncounted, owner)
        return outcome

    def _apply_completion(self, ev, ident):
        key = ev_key(ev)
        flow = self.screen_flow(key)
        if flow is None:
            self._bump("cpl_miss")
            return ("cpl_miss", ident, None)
        idx = event_index(key, ev_tag(ev), ev_queue(ev))
        check = event_check(key, ev_tag(ev), ev_queue(ev))
        entry = self.ot_entry[idx]
        if not self.ot_valid[idx] or entry[2] != check or (entry[0] >> 1) != flow:
            self._bump("orphan")
            return ("orphan", ident, None)
        self.ot_valid[idx] = False
        hist, start, _, uncounted, owner = entry
        if uncounted:
            return ("uncounted", ident, owner)
        bin_number = latency_bin(((ev_time(ev) & MASK40) - start) & MASK40)
        self.hist[hist][bin_number] = min(self.hist[hist][bin_number] + 1, COUNT_MAX)
        return ("match", ident, owner)

    def read_config(self, addr):
        self.drain()
        if addr == CFG_SEED:
            return self.seed
        name = CFG_COUNTERS[addr]
        value = self.counters[name]
        self.counters[name] = 0
        return value

    def sweep(self):
        """Non-zero records in export order ({flow, cls}, then bin), cleared as they are taken."""
        self.drain()
        records = []
        for hist in range(2 * FLOWS):
            for bin_number in range(BINS):
                count = self.hist[hist][bin_number]
                if count:
                    records.append(sweep_record(self.partition, hist, bin_number, count))
                    self.hist[hist][bin_number] = 0
        return records


# RANK OF THE TABLE HASHES
def table_hash_rank():
    columns = [hash_index(1 << i) | (hash_check(1 << i) << 11) for i in range(32)]
    return gf2_rank(columns)


# WORKLOAD
def slot_pattern(rng, cycles, per_block=17, block=20):
    """Offered cycles: exactly per_block of every block cycles, at random places."""
    pattern = bytearray(cycles)
    for base in range(0, cycles, block):
        for offset in rng.sample(range(block), per_block):
            if base + offset < cycles:
                pattern[base + offset] = 1
    return pattern


def stamp(cycle):
    return (cycle * PERIOD_PS // 1000) & MASK48


class CompletionPicker:
    """Outstanding commands by accept cycle. A completion takes the one nearest its drawn latency."""

    def __init__(self, rng, low, high):
        self.rng = rng
        self.low = low
        self.high = high
        self.cycles = []
        self.items = []

    def add(self, cycle, item):
        self.cycles.append(cycle)
        self.items.append(item)

    def take(self, cycle):
        limit = bisect.bisect_right(self.cycles, cycle - self.low)
        if limit == 0:
            return None
        target = cycle - self.rng.randint(self.low, self.high)
        pos = min(bisect.bisect_left(self.cycles, target, 0, limit), limit - 1)
        if pos > 0 and target - self.cycles[pos - 1] <= self.cycles[pos] - target:
            pos -= 1
        self.cycles.pop(pos)
        return self.items.pop(pos)


# THROUGHPUT MODEL
def lane_of(idx, lanes):
    return (idx & 7) % lanes


def sweep_takes_bank(edge, bank):
    """Back-to-back sweeps from edge 0. Beat n is at edge 8n and takes its banks one edge later."""
    return (edge - 1) % 8 == 0 and ((edge - 1) // 8) % 4 == bank // 4


def run_throughput(lanes, seed, cycles, warmup, latency=(100, 5000), offered=(17, 20), sweep=False):
    rng = random.Random(seed)
    keys = [rng.getrandbits(KEY_W) for _ in range(FLOWS)]
    key_index = [hash_index(fold32(k)) for k in keys]
    cmd_slots = slot_pattern(rng, cycles, *offered)
    cpl_slots = slot_pattern(rng, cycles, *offered)
    cpl_start = (latency[0] + latency[1]) // 2
    picker = CompletionPicker(rng, *latency)

    # Event tuple: (is_cpl, idx, stamp, bank, accept edge)
    src = [deque(), deque()]
    skid = [deque(), deque()]
    fe = [[], [], [], []]  # stages 1 to 4, then the lane FIFO
    lane_fifo = [deque() for _ in range(lanes)]
    lane_pipe = [[[], [], []] for _ in range(lanes)]
    out_reg = [None] * lanes
    stop_reg = [False] * lanes
    credit = [[XBAR_DEPTH] * BANKS for _ in range(lanes)]
    credit_due = {}
    xbar = [[deque() for _ in range(BANKS)] for _ in range(lanes)]
    bank_rr = [0] * BANKS

    accepted = [0, 0]
    offered_count = [0, 0]
    bank_updates = [0] * BANKS
    latencies = []
    max_fifo = 0
    max_xbar = 0
    max_backlog = 0
    stall_edges = 0
    stop_edges = 0
    held_edges = 0

    for edge in range(cycles):
        measuring = edge >= warmup

        # Banks: one operation a cycle, sweep first
        for bank in range(BANKS):
            if sweep and sweep_takes_bank(edge, bank):
                continue
            for step in range(lanes):
                lane = (bank_rr[bank] + step) % lanes
                if xbar[lane][bank]:
                    update = xbar[lane][bank].popleft()
                    bank_rr[bank] = (lane + 1) % lanes
                    credit_due.setdefault(edge + 2, []).append((lane, bank))
                    if measuring:
                        bank_updates[bank] += 1
                        latencies.append(edge + 2 - update)
                    break
        for lane, bank in credit_due.pop(edge, ()):
            credit[lane][bank] += 1

        # Lanes
        for lane in range(lanes):
            if out_reg[lane] is not None:
                bank, accept_edge = out_reg[lane]
                xbar[lane][bank].append(accept_edge)
                max_xbar = max(max_xbar, len(xbar[lane][bank]))
                out_reg[lane] = None
            pipe = lane_pipe[lane]
            stalled = False
            for event in pipe[2]:
                if event[0]:
                    if credit[lane][event[3]] == 0:
                        stalled = True
                    else:
                        credit[lane][event[3]] -= 1
                        out_reg[lane] = (event[3], event[4])
            if stalled:
                stall_edges += measuring
                continue
            fifo = lane_fifo[lane]
            issued = []
            if fifo:
                issued.append(fifo.popleft())
                # A pair is one command and one completion on different SRAMs, because the lane has one
                # write port and one output register.
                if fifo and (fifo[0][1] & 7) != (issued[0][1] & 7) and fifo[0][0] != issued[0][0]:
                    issued.append(fifo.popleft())
            lane_pipe[lane] = [issued, pipe[0], pipe[1]]

        # Front end
        for event in fe[3]:
            fifo = lane_fifo[lane_of(event[1], lanes)]
            fifo.append(event)
            max_fifo = max(max_fifo, len(fifo))
            if len(fifo) > LANE_FIFO_DEPTH:
                raise RuntimeError("lane FIFO overflow at edge %d" % edge)
        new_stop = [LANE_FIFO_DEPTH - len(f) < FE_INFLIGHT for f in lane_fifo]
        ready = [len(skid[0]) < 2, len(skid[1]) < 2]
        taken = []
        if any(stop_reg):
            stop_edges += measuring
        elif skid[0] or skid[1]:
            if skid[0] and skid[1]:
                first = 1 if completion_first(skid[0][0][2], skid[1][0][2]) else 0
            else:
                first = 0 if skid[0] else 1
            other = 1 - first
            taken.append(skid[first].popleft())
            # The other head joins in the same cycle only if it is also ahead of the next event behind
            # the first, which keeps the taken order equal to the merge of both streams.
            if skid[other]:
                head = skid[other][0]
                if not skid[first]:
                    taken.append(skid[other].popleft())
                elif other == 1 and completion_first(skid[first][0][2], head[2]):
                    taken.append(skid[other].popleft())
                elif other == 0 and not completion_first(head[2], skid[first][0][2]):
                    taken.append(skid[other].popleft())
                else:
                    held_edges += measuring
        fe = [taken, fe[0], fe[1], fe[2]]
        stop_reg = new_stop

        # Sources and skids
        if cmd_slots[edge]:
            idx = rng.getrandbits(11) ^ key_index[rng.randrange(FLOWS)] ^ queue_index(rng.getrandbits(12))
            src[0].append((0, idx, stamp(edge), 0, 0))
            offered_count[0] += measuring
        if edge >= cpl_start and cpl_slots[edge]:
            command = picker.take(edge)
            if command is not None:
                cmd_stamp, idx = command
                bank = latency_bin((stamp(edge) - cmd_stamp) & MASK40) >> 1
                src[1].append((1, idx, stamp(edge), bank, 0))
                offered_count[1] += measuring
        for stream in (0, 1):
            if ready[stream] and src[stream]:
                event = src[stream].popleft()
                event = event[:4] + (edge,)
                skid[stream].append(event)
                accepted[stream] += measuring
                if stream == 0:
                    picker.add(edge, (event[2], event[1]))
            max_backlog = max(max_backlog, len(src[stream]))

    window = cycles - warmup
    return {
        "events_per_kcycle": 1000.0 * (accepted[0] + accepted[1]) / window,
        "offered_per_kcycle": 1000.0 * (offered_count[0] + offered_count[1]) / window,
        "commands_per_kcycle": 1000.0 * accepted[0] / window,
        "completions_per_kcycle": 1000.0 * accepted[1] / window,
        "max_lane_fifo": max_fifo,
        "max_xbar_fifo": max_xbar,
        "max_backlog": max_backlog,
        "stall_edges": stall_edges,
        "stop_edges": stop_edges,
        "held_edges": held_edges,
        "bank_updates": bank_updates,
        "latency_min": min(latencies) if latencies else None,
        "latency_max": max(latencies) if latencies else None,
    }


# FALSE MATCHES
def run_false_match(seed, cycles, monitored_share=0.5, latency=(100, 5000)):
    rng = random.Random(seed)
    monitored = [rng.getrandbits(KEY_W) for _ in range(FLOWS)]
    stranger = [rng.getrandbits(KEY_W) for _ in range(4096)]
    model = Partition()
    model.install(monitored)
    installed_seed = model.seed
    cmd_slots = slot_pattern(rng, cycles)
    cpl_slots = slot_pattern(rng, cycles)
    picker = CompletionPicker(rng, *latency)
    cpl_start = (latency[0] + latency[1]) // 2
    counts = {"completions": 0, "monitored": 0, "own": 0, "false": 0, "orphan": 0,
              "stranger": 0, "stranger_screened": 0}
    occupancy = []
    outcomes = []
    owner = 0
    for cycle in range(cycles):
        if cmd_slots[cycle]:
            is_monitored = rng.random() < monitored_share
            key = rng.choice(monitored) if is_monitored else rng.choice(stranger)
            tag = rng.getrandbits(16)
            qid = rng.getrandbits(12)
            opclass = rng.choice((CLASS_READ, CLASS_WRITE))
            owner += 1
            outcomes += model.command(make_event(key, tag, opclass, qid, stamp(cycle)), (owner, is_monitored))
            picker.add(cycle, (owner, is_monitored, key, tag, opclass, qid))
        if cycle >= cpl_start and cpl_slots[cycle]:
            command = picker.take(cycle)
            if command is not None:
                ident, is_monitored, key, tag, opclass, qid = command
                outcomes += model.completion(make_event(key, tag, opclass, qid, stamp(cycle)), (ident, is_monitored))
        if cycle % 1024 == 0:
            occupancy.append(sum(model.ot_valid))
    outcomes += model.drain()

    for kind, ident, entry_owner in outcomes:
        if kind in ("written", "overwrite", "cmd_miss"):
            continue
        counts["completions"] += 1
        counts["monitored"] += ident[1]
        counts["stranger"] += not ident[1]
        if kind != "cpl_miss" and not ident[1]:
            counts["stranger_screened"] += 1
        if kind == "orphan":
            counts["orphan"] += ident[1]
        elif entry_owner is not None and entry_owner[0] == ident[0]:
            counts["own"] += 1
        elif entry_owner is not None:
            counts["false"] += 1
    counts["overwrite"] = model.counters["overwrite"]
    counts["seed"] = installed_seed
    counts["occupancy"] = sum(occupancy[len(occupancy) // 4:]) / len(occupancy[len(occupancy) // 4:]) / OT_ENTRIES
    return counts


# VECTORS
def vector_line(key, seed, qid, tag, latency):
    return ("key=%028x seed=%08x qid=%03x tag=%04x latency=%010x -> h16=%04x idx=%03x chk=%04x bin=%d"
            % (key, seed, qid, tag, latency, key_hash16(key, seed), event_index(key, tag, qid),
               event_check(key, tag, qid), latency_bin(latency)))


def hash_vectors():
    rng = random.Random(20)
    cases = [
        (0, SEED_RESET, 0, 0, 0),
        ((1 << KEY_W) - 1, SEED_RESET, 0xFFF, 0xFFFF, 1),
        (1, 0, 0x001, 0x0001, 2),
        (1 << 111, 0xFFFFFFFF, 0x800, 0x8000, 3),
        (0x0123456789AB_CDEF01234567_89AB, seed_at(1), 0x801, 0x07FF, 4),
        (0xFEDCBA987654_3210FEDCBA98_7654, seed_at(2), 0x400, 0xF800, 0x7F),
        (0x000000000001_000000000001_0001, seed_at(3), 0x7FF, 0x1234, 0x80),
        (0x800000000000_800000000000_8000, 0x00000001, 0x123, 0xABCD, (1 << 31) - 1),
        (0x5A5A5A5A5A5A_A5A5A5A5A5A5_5A5A, 0x80000000, 0xFFE, 0x5555, 1 << 31),
        (0xFFFFFFFFFFFF_000000000000_FFFF, 0x55555555, 0x00F, 0xAAAA, (1 << 40) - 1),
    ]
    while len(cases) < 32:
        latency = rng.getrandbits(rng.choice((4, 8, 12, 20, 32, 40)))
        cases.append((rng.getrandbits(KEY_W), seed_at(rng.randrange(1000)), rng.getrandbits(12),
                      rng.getrandbits(16), latency))
    return [vector_line(*case) for case in cases]


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vectors", metavar="FILE", help="write the hash vectors to FILE and stop")
    parser.add_argument("--cycles", type=int, default=36000, help="cycles of each throughput run")
    args = parser.parse_args()

    if args.vectors:
        with open(args.vectors, "w") as out:
            out.write("\n".join(hash_vectors()) + "\n")
        return 0

    failed = []

    rank = table_hash_rank()
    print("Table hash rank of (hidx, hchk) over fold32: %d (need 22)" % rank)
    if rank != 22:
        print("STOP: hash_check does not complement hash_index")
        return 1

    rng = random.Random(64)
    keys = [rng.getrandbits(KEY_W) for _ in range(FLOWS)]
    seed, tried = find_seed(keys)
    print("Seed search, 64 random keys: seed %08x after %d seeds, screen hash rank %d" % (
        seed, tried, screen_hash_rank(seed)))
    ways = assign_slots(keys, seed)
    print("  sets used %d, sets with two keys %d" % (len({s for s, _ in ways}), sum(1 for _, w in ways if w)))

    # Target bit 16 and LUN bit 7 of key 2 flipped, which cancel in fold32
    twins = keys[:8]
    twins[5] = twins[2] ^ (1 << 32) ^ (1 << 7)
    model = Partition()
    seed, tried, refused = model.install(twins)
    print("Seed search, 8 keys, key 5 with the fold32 of key 2: keys %s refused, seed %08x after %d seeds" % (
        refused, seed, tried))
    if refused != [5] or model.lookup(twins[5]) is not None or model.lookup(twins[2]) != 2:
        failed.append("equal fold32")

    print()
    print("Throughput at 0.85 commands and 0.85 completions a cycle, spread tags")
    print("  %-26s %8s %8s %6s %6s %8s %6s %6s %6s" % (
        "case", "offered", "accepted", "fifo", "xbar", "backlog", "stall", "stop", "held"))
    cases = [
        ("LANES=2", 2, {}),
        ("LANES=4", 4, {}),
        ("LANES=2 hot bank, sweep", 2, {"latency": (1435, 5000), "sweep": True}),
        ("LANES=4 hot bank, sweep", 4, {"latency": (1435, 5000), "sweep": True}),
        ("LANES=2 capacity", 2, {"offered": (20, 20)}),
        ("LANES=4 capacity", 4, {"offered": (20, 20)}),
    ]
    for name, lanes, options in cases:
        result = run_throughput(lanes, seed=lanes, cycles=args.cycles, warmup=6000, **options)
        print("  %-26s %8.1f %8.1f %6d %6d %8d %6d %6d %6d" % (
            name, result["offered_per_kcycle"], result["events_per_kcycle"], result["max_lane_fifo"],
            result["max_xbar_fifo"], result["max_backlog"], result["stall_edges"], result["stop_edges"],
            result["held_edges"]))
        if "hot bank" in name:
            hot = max(range(BANKS), key=lambda b: result["bank_updates"][b])
            share = result["bank_updates"][hot] / max(sum(result["bank_updates"]), 1)
            print("  %-26s bank %d takes %.1f%% of updates, %.3f a cycle" % (
                "", hot, 100 * share, result["bank_updates"][hot] / (args.cycles - 6000)))
        if "capacity" not in name and result["events_per_kcycle"] < 1700:
            failed.append(name)
        if name in ("LANES=2", "LANES=4"):
            print("  %-26s completion to write-data flop %d to %d edges" % (
                "", result["latency_min"], result["latency_max"]))
            if result["latency_min"] != 13:
                failed.append(name + " latency")

    print()
    result = run_false_match(seed=1, cycles=120000)
    print("False matches at full load, half the traffic unmonitored")
    print("  completions %d, monitored %d, matched to their own entry %d" % (
        result["completions"], result["monitored"], result["own"]))
    print("  monitored completions orphaned by overwrites %d (%.1f%%), overwrites %d" % (
        result["orphan"], 100.0 * result["orphan"] / max(result["monitored"], 1), result["overwrite"]))
    print("  stranger completions past the screen %d of %d (seed %08x, screen hash rank %d)" % (
        result["stranger_screened"], result["stranger"], result["seed"], screen_hash_rank(result["seed"])))
    print("  false matches %d, mean table occupancy %.1f%%" % (result["false"], 100 * result["occupancy"]))
    screen_pass = result["stranger_screened"] / max(result["stranger"], 1)
    estimate = screen_pass * result["occupancy"] / FLOWS * 2.0 ** -16
    print("  estimated false-match rate per stranger completion %.1e" % estimate)

    print()
    if failed:
        print("MODEL FAIL: " + ", ".join(failed))
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
