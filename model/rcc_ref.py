#!/usr/bin/env python3
"""Reference model of erythrite-rcc at its ports, and writer of the directed cases in tests/cases."""

import os
import random
import sys

WAYS = 4
SETS = 64
BANKS = 4
SLOTS = 1024
MASK32 = 0xFFFFFFFF

REG_ID = 0x00
REG_CTRL = 0x04
REG_SCRATCH = 0x08
REG_STATUS = 0x0C
COUNTER_NAMES = [
    "REQUESTS",
    "FRAGMENTS",
    "COMPLETIONS",
    "STALE_FRAGMENTS",
    "MISSES",
    "SPILLS",
    "FILLS",
    "REQ_ERRORS",
    "BANK_ERRORS",
]
COUNTER_ADDRESS = {name: 0x10 + 4 * index for index, name in enumerate(COUNTER_NAMES)}
REG_HIGH_WATER = 0x34
REG_LAST = REG_HIGH_WATER
BLOCK_ID = 0x52434301
CTRL_RESET = 0x00000003

# cycles between two operations on one set, longer than the response-to-completion bound
QUIET = 16

# a burst of misses longer than the smallest miss queue would leave its tail waiting for the fill
MISS_DEPTH_MIN = 8

OKAY = 0
SLVERR = 2

# case file opcodes, one 192-bit word per line: op[191:184] a[183:160] b[159:128] d[127:0]
OP_END = 0x00
OP_REQ = 0x01
OP_RSP = 0x02
OP_WAIT = 0x03
OP_DRAIN = 0x04
OP_EXPECT_CPL = 0x05
OP_CHECK_CPL = 0x06
OP_REG_WRITE = 0x07
OP_REG_READ = 0x08
OP_MEM_DROP = 0x09
OP_FILL_INJECT = 0x0A
OP_CPL_READY = 0x0B
OP_SPILL_READY = 0x0C
OP_FILL_LATENCY = 0x0D
OP_CORE_RESET = 0x0E
OP_MEM_HOLD = 0x0F
OP_MEM_RELEASE = 0x10
OP_WAIT_MEMORY = 0x11


def id_hash(tid):
    return (tid ^ (tid >> 8) ^ (tid >> 16) ^ (tid >> 24)) & 0xFF


def make_id(slot, generation, hash_value):
    """Transfer ID with the given slot and hash; generation supplies ID[23:10]."""
    low = ((generation & 0x3FFF) << 10) | (slot & 0x3FF)
    top = (hash_value ^ low ^ (low >> 8) ^ (low >> 16)) & 0xFF
    tid = (top << 24) | low
    assert id_hash(tid) == hash_value
    return tid


def req_word(tid, length, count, queue, flags):
    return (flags << 88) | (queue << 80) | (count << 64) | (length << 32) | tid


def rsp_word(tid, nbytes):
    return (nbytes << 32) | tid


def cpl_word(tid, outstanding, queue, flags):
    return (flags << 56) | (queue << 48) | (outstanding << 32) | tid


def fill_word(tid, line, present):
    return (present << 96) | (line << 32) | tid


class Line:
    def __init__(self, remaining, outstanding, queue, flags):
        self.remaining = remaining
        self.outstanding = outstanding
        self.queue = queue
        self.flags = flags


class FillRequest:
    """Fragments of one transfer queued for a fill, and the line the memory held when the request left."""

    def __init__(self, line):
        self.line = line
        self.queued = []


class CacheSet:
    """Four ways with tree pseudo-LRU bits b0, b1, b2.

    The cases never open a line while an update or a replay of the set is in
    flight, so no way is ever locked here.
    """

    def __init__(self):
        self.ways = [None] * WAYS
        self.bits = [0, 0, 0]

    def touch(self, way):
        self.bits[0] = 1 - (way >> 1)
        self.bits[1 + (way >> 1)] = 1 - (way & 1)

    def way_of(self, tid):
        return self.ways.index(tid)

    def install(self, tid):
        victim = None
        if None in self.ways:
            way = self.ways.index(None)
        else:
            pair = self.bits[0]
            way = 2 * pair + self.bits[1 + pair]
            victim = self.ways[way]
        self.ways[way] = tid
        self.touch(way)
        return victim

    def free(self, tid):
        self.ways[self.way_of(tid)] = None


class Model:
    """Transfer table, four banks of four-way sets, context memory and registers.

    Fills are answered at the next drain, which is how the cases are built: a
    fill latency longer than any burst, so every fragment of a burst that misses
    joins the replays of one fill.

    A fragment is checked against the slots as the operations before it left
    them, and never again, however long it would wait in the block. The
    testbench offers a fragment only after every queued request to its slot,
    so a case cannot place a fragment at or before the edge of its request.
    The directed tests of the testbench cover that order.

    Misses are queued per transfer, not per ID, so a transfer issued again with
    the ID of a finished one never joins the fill of the earlier transfer. The
    memory answers each fill from what it held when the request left, which is
    taken at the first miss.

    While cpl_ready is low, completions wait and their slots stay outstanding,
    so a fragment beyond the length still reaches the bank, misses and is
    dropped by its fill with present = 0.

    HIGH_WATER is taken at each request, which gives the block's value only
    while the transfers of a case do not overlap in time, so the cases read it
    where nothing is outstanding.
    """

    def __init__(self):
        self.memory = {}
        self.dropped = set()
        self.hold = False
        self.held = []
        self.scratch = 0
        self.ctrl = CTRL_RESET
        self.cpl_ready = True
        self.core_reset()

    def core_reset(self):
        self.slots = {}
        self.serials = {}
        self.serial = 0
        self.unsent = []
        self.sets = [[CacheSet() for _ in range(SETS)] for _ in range(BANKS)]
        self.lines = {}
        self.pending = {}
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.high_water = 0
        self.completions = []
        self.memory = {}
        self.dropped = set()
        self.victims = []

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    # cache

    def set_of(self, tid):
        h = id_hash(tid)
        return self.sets[h & 3][h >> 2]

    def install(self, tid, line):
        ways = self.set_of(tid)
        victim = ways.install(tid)
        if victim is not None:
            self.count("SPILLS")
            self.victims.append(victim)
            victim_line = self.lines.pop(victim)
            if victim in self.dropped:
                self.dropped.discard(victim)
            else:
                self.memory[victim] = victim_line
        self.lines[tid] = line

    def free(self, tid):
        self.set_of(tid).free(tid)
        del self.lines[tid]

    # ports

    def request(self, word):
        tid = word & MASK32
        length = (word >> 32) & MASK32
        count = (word >> 64) & 0xFFFF
        queue = (word >> 80) & 0xFF
        flags = (word >> 88) & 0xFF
        slot = tid & 0x3FF
        self.count("REQUESTS")
        if length == 0 or slot in self.slots:
            self.count("REQ_ERRORS")
            return
        self.slots[slot] = tid
        self.serial += 1
        self.serials[slot] = self.serial
        self.high_water = max(self.high_water, len(self.slots))
        self.install(tid, Line(length, count, queue, flags))

    def fragment(self, word):
        tid = word & MASK32
        nbytes = (word >> 32) & MASK32
        slot = tid & 0x3FF
        self.count("FRAGMENTS")
        if self.slots.get(slot) != tid:
            self.count("STALE_FRAGMENTS")
            return
        transfer = (tid, self.serials[slot])
        if transfer in self.pending:
            self.count("MISSES")
            self.pending[transfer].queued.append(nbytes)
            return
        if tid not in self.lines:
            self.count("MISSES")
            request = FillRequest(self.memory.pop(tid, None))
            request.queued.append(nbytes)
            self.pending[transfer] = request
            return
        self.apply(tid, nbytes)

    def apply(self, tid, nbytes):
        line = self.lines[tid]
        if nbytes > line.remaining:
            self.count("BANK_ERRORS")
            return
        ways = self.set_of(tid)
        ways.touch(ways.way_of(tid))
        line.remaining -= nbytes
        line.outstanding = (line.outstanding - 1) & 0xFFFF
        if line.remaining == 0:
            self.completions.append(cpl_word(tid, line.outstanding, line.queue, line.flags))
            self.free(tid)
            self.unsent.append(tid)
            self.send_completions()

    def send_completions(self):
        if not self.cpl_ready:
            return
        for tid in self.unsent:
            self.count("COMPLETIONS")
            del self.slots[tid & 0x3FF]
        self.unsent = []

    def set_cpl_ready(self, ready):
        self.cpl_ready = ready
        self.send_completions()

    def answer_fills(self):
        if self.hold:
            self.held.extend(sorted(self.pending))
            self.pending = {}
            return
        # fills return in any order, so two installs into one set in flight would make the victims unknown
        touched = [id_hash(tid) for (tid, _), request in self.pending.items() if request.line is not None]
        assert len(touched) == len(set(touched)), "two fills of one set at one drain"

        # a bank has one fill request out per ID, so the fills of one ID come back in transfer order
        for transfer in sorted(self.pending):
            tid = transfer[0]
            request = self.pending.pop(transfer)
            self.count("FILLS")
            if request.line is None:
                for _ in request.queued:
                    self.count("BANK_ERRORS")
                continue
            self.install(tid, request.line)
            for nbytes in request.queued:
                if tid in self.lines:
                    self.apply(tid, nbytes)
                else:
                    self.count("BANK_ERRORS")

    def release_held(self):
        # every held fill was requested before a core reset, so none is pending now
        for _ in self.held:
            self.count("FILLS")
            self.count("BANK_ERRORS")
        self.held = []
        self.hold = False

    def inject_fill(self, word):
        tid = word & MASK32
        self.count("FILLS")
        if not any(pending_id == tid for pending_id, _ in self.pending):
            self.count("BANK_ERRORS")

    # registers

    def read(self, address):
        address &= 0xFC
        if address == REG_ID:
            return BLOCK_ID, OKAY
        if address == REG_CTRL:
            return self.ctrl, OKAY
        if address == REG_SCRATCH:
            return self.scratch, OKAY
        if address == REG_STATUS:
            return len(self.slots) & 0x7FF, OKAY
        if address == REG_HIGH_WATER:
            return self.high_water & 0x7FF, OKAY
        for name, counter_address in COUNTER_ADDRESS.items():
            if counter_address == address:
                return self.counters[name], OKAY
        return 0, SLVERR

    def write(self, address, data, strobe):
        address &= 0xFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << (8 * byte)
        if address == REG_CTRL:
            value = (self.ctrl & ~mask) | (data & mask)
            if value & 0x100:
                for name in COUNTER_NAMES:
                    self.counters[name] = 0
                # the first value taken after a clear is the occupancy, which holds still in the cases
                self.high_water = len(self.slots)
            self.ctrl = value & 0x3
            return OKAY
        if address == REG_SCRATCH:
            self.scratch = (self.scratch & ~mask) | (data & mask)
            return OKAY
        if address <= REG_LAST:
            return OKAY
        return SLVERR


class Case:
    """A directed case: the operations with the results the model expects."""

    def __init__(self, name, seed):
        self.name = name
        self.model = Model()
        self.words = []
        self.random = random.Random(seed)
        self.used_slots = set()
        self.generation = 1

    def emit(self, op, a=0, b=0, d=0):
        self.words.append((op << 184) | ((a & 0xFFFFFF) << 160) | ((b & MASK32) << 128) | (d & ((1 << 128) - 1)))

    def new_id(self, hash_value):
        slot = self.random.randrange(SLOTS)
        while slot in self.used_slots:
            slot = self.random.randrange(SLOTS)
        self.used_slots.add(slot)
        self.generation += 1
        return make_id(slot, self.generation, hash_value)

    def request(self, tid, length, count, queue=None, flags=None):
        if queue is None:
            queue = self.random.randrange(256)
        if flags is None:
            flags = self.random.randrange(256)
        word = req_word(tid, length, count, queue, flags)
        self.model.request(word)
        self.emit(OP_REQ, d=word)

    def fragment(self, tid, nbytes):
        word = rsp_word(tid, nbytes)
        self.model.fragment(word)
        self.emit(OP_RSP, d=word)

    def wait(self, cycles):
        self.emit(OP_WAIT, a=cycles)

    def wait_memory(self, tid):
        assert tid in self.model.memory, "the case waits for a line that is never spilled"
        self.emit(OP_WAIT_MEMORY, d=tid)

    def cpl_ready(self, ready):
        self.model.set_cpl_ready(bool(ready))
        self.emit(OP_CPL_READY, a=int(ready))

    def fill_latency(self, cycles):
        self.emit(OP_FILL_LATENCY, a=cycles)

    def drain(self):
        self.model.answer_fills()
        self.emit(OP_DRAIN)

    def check_completions(self):
        for word in self.model.completions:
            self.emit(OP_EXPECT_CPL, d=word)
        self.model.completions = []
        self.emit(OP_CHECK_CPL)

    def read(self, address, mask=MASK32):
        data, resp = self.model.read(address)
        self.emit(OP_REG_READ, a=address, b=data, d=(mask << 32) | resp)

    def write(self, address, data, strobe=0xF):
        resp = self.model.write(address, data, strobe)
        self.emit(OP_REG_WRITE, a=(strobe << 8) | address, b=data, d=resp)

    def read_counters(self):
        self.read(REG_STATUS)
        for name in COUNTER_NAMES:
            self.read(COUNTER_ADDRESS[name])

    def settle(self):
        self.drain()
        self.check_completions()
        self.read_counters()

    def save(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// generated by model/rcc_ref.py, regenerate with: python3 model/rcc_ref.py\n")
            for word in self.words:
                out.write(f"{word:048x}\n")
            out.write(f"{OP_END << 184:048x}\n")


def split(rng, length, pieces):
    cuts = sorted(rng.sample(range(1, length), pieces - 1)) if pieces > 1 else []
    bounds = [0] + cuts + [length]
    return [bounds[i + 1] - bounds[i] for i in range(pieces)]


def collide_case():
    """X,Y,X / X,Y,Z,X / X,X,Y,X back to back in one bank, with and without cpl_ready."""
    case = Case("collide", 13)
    case.fill_latency(40)
    patterns = ["XYX", "XYZX", "XXYX", "XYXYX", "XYZXYZX", "XXXYXX"]
    for stall in (False, True):
        for bank in range(BANKS):
            for pattern in patterns:
                for same_set in (False, True):
                    sets = [case.random.randrange(SETS)] * 3 if same_set else case.random.sample(range(SETS), 3)
                    names = sorted(set(pattern))
                    ids = {name: case.new_id((sets[i] << 2) | bank) for i, name in enumerate(names)}
                    sizes = {name: [case.random.randrange(1, 200) for _ in range(pattern.count(name))] for name in names}
                    for name in names:
                        count = len(sizes[name]) + case.random.choice([0, 0, 1, 3, -1])
                        case.request(ids[name], sum(sizes[name]), count & 0xFFFF)
                    case.wait(30)
                    if stall:
                        case.cpl_ready(0)
                    for name in pattern:
                        case.fragment(ids[name], sizes[name].pop(0))
                    if stall:
                        case.wait(60)
                        case.cpl_ready(1)
                    case.wait(20)
            case.settle()

    # forwarding decides an underflow: the second X is too large only after the first applied
    for bank in range(BANKS):
        for pattern in ("XYX", "XYZX", "XXYX"):
            sets = case.random.sample(range(SETS), 3)
            names = sorted(set(pattern))
            ids = {name: case.new_id((sets[i] << 2) | bank) for i, name in enumerate(names)}
            case.request(ids["X"], 100, 3)
            for name in names[1:]:
                case.request(ids[name], 50, 1)
            case.wait(30)
            x_sizes = {"XYX": [60, 60], "XYZX": [60, 60], "XXYX": [30, 30, 60]}[pattern]
            for name in pattern:
                if name == "X":
                    case.fragment(ids["X"], x_sizes.pop(0))
                else:
                    case.fragment(ids[name], 50)
            case.wait(20)
            case.fragment(ids["X"], 40)
            case.wait(20)
        case.settle()
    return case


def errors_case():
    """Every error case of the interface, each counted in its own counter."""
    case = Case("errors", 7)
    case.fill_latency(60)
    case.read_counters()

    # length 0, then fragments to the dropped slot
    zero = case.new_id(0x11)
    case.request(zero, 0, 1)
    case.wait(10)
    case.fragment(zero, 5)
    case.settle()

    # duplicate: another generation and the same ID, the first transfer unchanged
    first = case.new_id(0x22)
    case.request(first, 300, 3, 0x5A, 0xA5)
    case.wait(5)
    other = make_id(first & 0x3FF, 0x1234, 0x23)
    case.request(other, 50, 1, 0x01, 0x02)
    case.request(first, 10, 9, 0x03, 0x04)
    case.wait(10)
    case.fragment(other, 50)
    case.fragment(first, 100)
    case.fragment(first, 100)
    case.settle()
    case.fragment(first, 100)
    case.settle()

    # stale: free slot, finished slot, and wrong generation
    free_slot = case.new_id(0x31)
    case.fragment(free_slot, 8)
    case.fragment(first, 8)
    live = case.new_id(0x32)
    case.request(live, 64, 1)
    case.wait(5)
    case.fragment(make_id(live & 0x3FF, 0x2AAA, 0x44), 64)
    case.settle()
    case.fragment(live, 64)
    case.settle()

    # underflow, also as the fragment that would complete
    under = case.new_id(0x53)
    case.request(under, 100, 2)
    case.wait(10)
    case.fragment(under, 101)
    case.fragment(under, 60)
    case.fragment(under, 41)
    case.fragment(under, 40)
    case.settle()

    # a line lost by the memory: every fragment that finds it absent is dropped
    lost_set = 0x1D
    lost = case.new_id((lost_set << 2) | 2)
    case.request(lost, 1000, 10)
    case.wait(QUIET)
    case.fragment(lost, 100)
    case.wait(QUIET)
    case.emit(OP_MEM_DROP, d=lost)
    case.model.dropped.add(lost)
    evictors = [case.new_id((lost_set << 2) | 2) for _ in range(WAYS)]
    for tid in evictors:
        case.request(tid, 16, 1)
        case.wait(QUIET)
    case.drain()
    assert lost in case.model.victims
    case.fragment(lost, 100)
    case.drain()
    case.fragment(lost, 100)
    case.fragment(lost, 100)
    case.fragment(lost, 100)
    case.settle()
    for tid in evictors:
        case.fragment(tid, 16)
    case.settle()

    # fills nobody asked for
    for word in (fill_word(case.new_id(0x61), 0x123456789, 1), fill_word(free_slot, 0, 0)):
        case.emit(OP_FILL_INJECT, d=word)
        case.model.inject_fill(word)
        case.wait(20)
    case.settle()

    # a fill requested before a core reset and returned after it
    held_set = 0x2E
    held = case.new_id((held_set << 2) | 1)
    case.request(held, 500, 5)
    case.wait(QUIET)
    for _ in range(WAYS):
        case.request(case.new_id((held_set << 2) | 1), 32, 1)
        case.wait(QUIET)
    case.drain()
    assert held in case.model.memory
    case.emit(OP_MEM_HOLD, a=1)
    case.model.hold = True
    case.fragment(held, 100)
    case.wait(40)
    case.model.answer_fills()
    case.emit(OP_CORE_RESET, a=16)
    case.model.core_reset()
    case.wait(20)
    case.emit(OP_MEM_RELEASE)
    case.model.release_held()
    case.settle()

    # the block still works after it
    after = case.new_id(0x71)
    case.request(after, 200, 2)
    case.fragment(after, 150)
    case.fragment(after, 50)
    case.settle()
    return case


def registers_case():
    """Every register, byte strobes, unmapped addresses, read-only writes and the counter clear."""
    case = Case("registers", 3)
    for address in range(0, REG_LAST + 4, 4):
        case.read(address)
    for strobe in range(16):
        case.write(REG_SCRATCH, case.random.getrandbits(32), strobe)
        case.read(REG_SCRATCH)
    case.write(REG_SCRATCH | 3, 0xCAFEF00D)
    case.read(REG_SCRATCH | 1)
    case.read(REG_ID | 2)
    for address in range(0, REG_LAST + 4, 4):
        if address not in (REG_CTRL, REG_SCRATCH):
            case.write(address, 0xFFFFFFFF)
    for address in range(0, REG_LAST + 4, 4):
        case.read(address)
    for strobe in range(16):
        case.write(REG_HIGH_WATER, case.random.getrandbits(32), strobe)
    case.read(REG_HIGH_WATER)
    for address in range(REG_LAST + 4, 0x100, 4):
        case.write(address, 0x5555AAAA)
        case.read(address)
    case.read(REG_SCRATCH)
    case.read(REG_CTRL)

    # counters move with traffic and clear together
    for bank in range(BANKS):
        tid = case.new_id(case.random.randrange(SETS) << 2 | bank)
        case.request(tid, 1000, 4)
        for size in split(case.random, 1000, 4):
            case.fragment(tid, size)
    case.fragment(case.new_id(0x10), 1)
    case.request(0, 0, 0)
    case.settle()
    case.write(REG_CTRL, 0x100, 0x2)
    case.read(REG_CTRL)
    case.read_counters()
    case.read(REG_HIGH_WATER)
    case.write(REG_CTRL, 0x103)
    case.read(REG_CTRL)
    case.read_counters()
    case.read(REG_HIGH_WATER)
    case.write(REG_CTRL, 0x1, 0x1)
    case.read(REG_CTRL)
    case.write(REG_CTRL, 0x3, 0x1)
    case.read(REG_CTRL)
    return case


def lines_case():
    """Opens into full sets with spills, misses and fills, one step at a time, so every victim is exact."""
    case = Case("lines", 5)
    case.fill_latency(30)
    for bank in range(BANKS):
        line_set = case.random.randrange(SETS)
        hash_value = (line_set << 2) | bank
        ids = [case.new_id(hash_value) for _ in range(7)]
        sizes = {tid: split(case.random, 400, 4) for tid in ids}
        for tid in ids:
            case.request(tid, 400, 4)
            case.wait(QUIET)
        case.drain()
        for round_index in range(4):
            order = ids[:]
            case.random.shuffle(order)
            for tid in order:
                case.fragment(tid, sizes[tid][round_index])
                case.drain()
            case.read_counters()
        case.check_completions()
        case.read_counters()

    # one burst of misses on a spilled line joins one fill
    hash_value = 0x81
    victim = case.new_id(hash_value)
    case.request(victim, 900, 9)
    case.wait(QUIET)
    others = [case.new_id(hash_value) for _ in range(WAYS)]
    for tid in others:
        case.request(tid, 10, 1)
        case.wait(QUIET)
    case.drain()
    assert victim in case.model.memory
    for _ in range(MISS_DEPTH_MIN):
        case.fragment(victim, 100)
    case.drain()
    case.fragment(victim, 100)
    case.drain()
    for tid in others:
        case.fragment(tid, 10)
    case.settle()
    return case


def reissue_case():
    """An ID issued again while the fill of its earlier transfer's excess fragment is still out."""
    case = Case("reissue", 17)
    case.write(REG_CTRL, 0x103)
    case.fill_latency(30)
    hash_value = (0x2F << 2) | 2
    tid = case.new_id(hash_value)
    case.request(tid, 10, 1)
    case.wait(QUIET)

    # the excess fragment misses while the completion waits, and its fill comes back late
    case.cpl_ready(0)
    case.fragment(tid, 10)
    case.wait(QUIET)
    case.fill_latency(900)
    case.fragment(tid, 3)
    case.wait(2 * QUIET)
    case.fill_latency(30)
    case.cpl_ready(1)
    case.wait(32)

    # the same ID again, spilled by five opens into its set before its first fragment
    case.request(tid, 7, 1)
    case.wait(QUIET)
    others = [case.new_id(hash_value) for _ in range(5)]
    for other in others:
        case.request(other, 100, 1)
        case.wait(QUIET)
    case.wait_memory(tid)
    case.fragment(tid, 7)
    case.settle()
    for other in others:
        case.fragment(other, 100)
        case.drain()
    case.settle()
    return case


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for builder in (collide_case, errors_case, registers_case, lines_case, reissue_case):
        case = builder()
        case.save(folder)
        print(f"{case.name}: {len(case.words)} operations", file=sys.stderr)


if __name__ == "__main__":
    main()
