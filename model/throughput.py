#!/usr/bin/env python3
import collections
import sys

import numpy as np

SEED = 1
PAIRS = 100_000
REORDER_WINDOW = 64
BANK_COUNTS = (3, 4, 5)
DEPTHS = range(1, 9)
TARGET_RATE = 0.995

ENTRIES = 256
BUCKETS = 256
BANK_INTERVAL = 2
FREE_WALK = 2

COUNTERS = 1024
LANES = 4
PENDING_ENTRIES = 16
LARGER_PENDING = 32
RESERVED_PERIOD = 32
TOKEN_RATE = 0.5
HOST_OUTSTANDING = 2
HOST_RETURN = 2
COUNTER_CYCLES = 400_000


def crc_table():
    table = np.zeros(256, dtype=np.uint32)
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table[byte] = crc & 0xFFFF
    return table


TABLE = crc_table()


def key_hash(keys):
    crc = np.zeros(len(keys), dtype=np.uint32)
    for shift in range(48, -8, -8):
        byte = ((keys >> np.uint64(shift)) & np.uint64(0xFF)).astype(np.uint32)
        crc = ((crc << 8) & 0xFFFF) ^ TABLE[((crc >> 8) ^ byte) & 0xFF]
    return crc


def check_hash():
    crc = 0
    for byte in b"123456789":
        crc = ((crc << 8) & 0xFFFF) ^ int(TABLE[((crc >> 8) ^ byte) & 0xFF])
    if crc != 0x31C3:
        sys.exit(f"crc-16/ccitt check value is {crc:#06x}, expected 0x31c3")


def make_workload(rng):
    keys = rng.integers(0, 1 << 56, size=PAIRS, dtype=np.uint64)

    # headers follow their postings within the window, in either order
    header_order = np.argsort(np.arange(PAIRS) + rng.uniform(-REORDER_WINDOW, REORDER_WINDOW, PAIRS))

    # round robin of two sources that never run dry, header first
    request_keys = np.empty(2 * PAIRS, dtype=np.uint64)
    request_keys[0::2] = keys[header_order]
    request_keys[1::2] = keys
    inserts = np.zeros(2 * PAIRS, dtype=bool)
    inserts[1::2] = True
    return request_keys, inserts, key_hash(request_keys)


class Bank:
    def __init__(self):
        self.queue = collections.deque()
        self.ready_at = 0
        self.posted = collections.defaultdict(list)
        self.unexpected = collections.defaultdict(list)
        self.free = {"posted": ENTRIES, "unexpected": ENTRIES}
        self.walks = collections.Counter()
        self.rejected = 0

    def service(self, key, bucket, insert):
        search, keep = ("unexpected", "posted") if insert else ("posted", "unexpected")
        lists = {"posted": self.posted[bucket], "unexpected": self.unexpected[bucket]}
        walked = len(lists[search])
        for position, entry in enumerate(lists[search]):
            if entry == key:
                walked = position + 1
                del lists[search][position]
                self.free[search] += 1
                break
        else:
            if self.free[keep] > 0:
                lists[keep].append(key)
                self.free[keep] -= 1
            else:
                self.rejected += 1
        self.walks[walked] += 1
        return BANK_INTERVAL + max(0, walked - FREE_WALK)

    def advance(self, cycle):
        # start every queued request that the bank accepts before this cycle
        while self.queue:
            key, bucket, insert, queued_at = self.queue[0]
            start = max(self.ready_at, queued_at + 1)
            if start >= cycle:
                return
            self.queue.popleft()
            self.ready_at = start + self.service(key, bucket, insert)


def dispatch(request_keys, inserts, hashes, num_banks, depth):
    banks = [Bank() for _ in range(num_banks)]
    targets = ((hashes >> 8) & 0xFF) % num_banks
    buckets = hashes & 0xFF
    cycle = 0
    stalls = 0
    for index in range(len(request_keys)):
        bank = banks[targets[index]]
        key = int(request_keys[index])
        bucket = int(buckets[index])
        insert = bool(inserts[index])

        # the dispatcher sees the queue as it was at the start of the cycle
        while True:
            bank.advance(cycle)
            if not bank.queue and bank.ready_at <= cycle:
                bank.ready_at = cycle + bank.service(key, bucket, insert)
                break
            if len(bank.queue) < depth:
                bank.queue.append((key, bucket, insert, cycle))
                break
            cycle += 1
            stalls += 1
        cycle += 1

    for bank in banks:
        bank.advance(1 << 62)
    walks = collections.Counter()
    for bank in banks:
        walks.update(bank.walks)
    return len(request_keys) / cycle, walks, sum(bank.rejected for bank in banks)


def counter_unit(rng, distinct_rows, pending_entries):
    if distinct_rows:
        rows = np.arange(COUNTER_CYCLES) % (COUNTERS // LANES)
        lanes = np.zeros(COUNTER_CYCLES, dtype=np.int64)
    else:
        indices = rng.integers(0, COUNTERS, size=COUNTER_CYCLES)
        rows = indices // LANES
        lanes = indices % LANES
    arrivals = rng.random(COUNTER_CYCLES) < TOKEN_RATE

    waiting = collections.deque()
    pending = collections.OrderedDict()
    write_cycle = -1
    host_waiting = 0
    host_returns = collections.deque()
    accepted = 0
    polls = 0
    occupancy_total = 0
    occupancy_peak = 0
    ready_low = 0
    backlog_peak = 0
    lane_peak = 0

    for cycle in range(COUNTER_CYCLES):
        if arrivals[cycle]:
            waiting.append((rows[cycle], lanes[cycle]))

        # token in, combining by row
        if waiting:
            row, lane = waiting[0]
            if row in pending:
                pending[row][lane] += 1
                lane_peak = max(lane_peak, pending[row][lane])
                waiting.popleft()
                accepted += 1
            elif len(pending) < pending_entries:
                pending[row] = [0] * LANES
                pending[row][lane] = 1
                waiting.popleft()
                accepted += 1
            else:
                ready_low += 1
        backlog_peak = max(backlog_peak, len(waiting))

        # host polls on hif edges, at most two outstanding
        while host_returns and host_returns[0] <= cycle:
            host_returns.popleft()
        if cycle % 2 == 0 and host_waiting + len(host_returns) < HOST_OUTSTANDING:
            host_waiting += 1

        # ram cycle: reserved read, write half, drain or idle read
        reserved = cycle % RESERVED_PERIOD == RESERVED_PERIOD - 1
        if reserved:
            if host_waiting:
                host_waiting -= 1
                host_returns.append(cycle + HOST_RETURN)
                polls += 1
        elif cycle == write_cycle:
            pass
        elif pending and (cycle + 1) % RESERVED_PERIOD != RESERVED_PERIOD - 1:
            pending.popitem(last=False)
            write_cycle = cycle + 1
        elif host_waiting:
            host_waiting -= 1
            host_returns.append(cycle + HOST_RETURN)
            polls += 1

        occupancy_total += len(pending)
        occupancy_peak = max(occupancy_peak, len(pending))

    return {
        "offered": arrivals.sum() / COUNTER_CYCLES,
        "accepted": accepted / COUNTER_CYCLES,
        "occupancy": occupancy_total / COUNTER_CYCLES,
        "occupancy_peak": occupancy_peak,
        "ready_low": ready_low / COUNTER_CYCLES,
        "backlog_peak": backlog_peak,
        "polls": polls / COUNTER_CYCLES,
        "lane_peak": lane_peak,
    }


def main():
    check_hash()
    rng = np.random.default_rng(SEED)
    request_keys, inserts, hashes = make_workload(rng)

    rates = {}
    walks = collections.Counter()
    rejected = 0
    for num_banks in BANK_COUNTS:
        for depth in DEPTHS:
            rate, bank_walks, bank_rejected = dispatch(request_keys, inserts, hashes, num_banks, depth)
            rates[num_banks, depth] = rate
            if depth == DEPTHS[-1]:
                walks.update(bank_walks)
                rejected += bank_rejected

    print(f"requests per core cycle, {2 * PAIRS:,} requests, seed {SEED}")
    print("depth  " + "  ".join(f"{n} banks" for n in BANK_COUNTS))
    for depth in DEPTHS:
        print(f"{depth:5d}  " + "  ".join(f"{rates[n, depth]:7.4f}" for n in BANK_COUNTS))

    walked = sum(walks.values())
    deep = sum(count for length, count in walks.items() if length > FREE_WALK)
    print(f"walks beyond {FREE_WALK} entries: {deep / walked:.5f} of requests, longest {max(walks)}, rejected {rejected}")

    chosen = next((depth for depth in DEPTHS
                   if rates[3, depth] >= TARGET_RATE and rates[4, depth] >= TARGET_RATE), None)
    if chosen is None:
        print(f"no depth reaches {TARGET_RATE} at 3 and 4 banks")
        return 1
    print(f"queue depth: {chosen}")

    print()
    print(f"counter unit, {COUNTER_CYCLES:,} core cycles, tokens and ram cycles per core cycle")
    print("tokens         entries  offered  accepted  ready low  backlog  occupancy  peak  polls   lane peak")
    cases = (("random", False, PENDING_ENTRIES),
             ("distinct rows", True, PENDING_ENTRIES),
             ("random", False, LARGER_PENDING))
    for name, distinct_rows, entries in cases:
        result = counter_unit(rng, distinct_rows, entries)
        print(f"{name:13s}  {entries:7d}  {result['offered']:7.4f}  {result['accepted']:8.4f}  {result['ready_low']:9.4f}"
              f"  {result['backlog_peak']:7d}  {result['occupancy']:9.2f}  {result['occupancy_peak']:4d}"
              f"  {result['polls']:.4f}  {result['lane_peak']:9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
