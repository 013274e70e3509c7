#!/usr/bin/env python3
"""Reference model of the cache as seen at its ports.

The model keeps, for every bank and set, the ways (line, valid, owner class,
LRU rank, lock) and the open misses. It decides for each lookup whether it
hits, waits on an open miss or misses, chooses the victim way with quotas,
LRU ranks and locks, sends a no-allocate miss when every way is locked, and
computes the quotas at the end of an epoch by greedy lookahead over the hits
counted by class and recency position.

It leaves out all timing: queues, arbitration, pipelines, miss-table credits,
clock gating, the register handshake and resets. It is exact only for
lookups that reach each set one at a time in a known order, which is how
the directed cases drive the block (one set at a time, or one request to
each of many sets in a round), and for epochs whose hits it is told about
in full. An epoch counts only the cycles in which the distribution
partition is clocked, so the cases keep the clocks running with cold misses
wherever an epoch must end on time, and an idle stretch ends no epoch.

Run it to write the directed cases into tests/cases, or with --check to
compare the files in place with what it would write.
"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

# SIZES
BANKS = 8
BANK_BITS = 3
SETS = 512 // BANKS
WAYS = 8
MT_ENTRIES = 16
CLASSES = 4
COUNT_LIMIT = (1 << 16) - 1

# REGISTERS
REG_CONTROL = 0x01
REG_QUOTA = 0x02
REG_EPOCH = 0x03
REG_QUOTA_NOW = 0x04
REG_STATUS = 0x05

# CASE OPS
OP_END = 0
OP_REQUEST = 1
OP_RELEASE = 2
OP_HOLD = 3
OP_DRAIN = 4
OP_REG_WRITE = 5
OP_REG_EXPECT = 6
OP_WAIT = 7
OP_EXPECT_MISS = 8
OP_WAIT_UNTIL = 9
OP_CLOCKS = 10
OP_ANY_ORDER = 11
OP_RESET = 12
WAIT_LIMIT = (1 << 11) - 1

CASE_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def bank_of(line):
    return (line ^ (line >> 9)) & (BANKS - 1)


def set_of(line):
    return (line >> BANK_BITS) & (SETS - 1)


def tag_of(line):
    return line >> 9


def line_address(bank, set_index, tag):
    return (tag << 9) | (set_index << BANK_BITS) | (bank ^ (tag & (BANKS - 1)))


def pack_quotas(quotas):
    return sum(quota << (4 * class_id) for class_id, quota in enumerate(quotas))


class Ambiguous(Exception):
    """A case whose outcome a tie would decide."""


class Way:
    def __init__(self, rank):
        self.valid = False
        self.tag = 0
        self.owner = 0
        self.rank = rank
        self.locked = False


class Miss:
    def __init__(self, line, way, class_id):
        self.line = line
        self.way = way
        self.class_id = class_id


def greedy_quotas(counts):
    """Quotas for one epoch's hit counts, and whether a tie decided them."""
    quotas = [1] * CLASSES
    remaining = WAYS - CLASSES
    tie = False
    while remaining:
        best = None
        for class_id in range(CLASSES):
            for extra in range(1, remaining + 1):
                first = quotas[class_id]
                if first + extra > WAYS:
                    break
                utility = Fraction(sum(counts[class_id][first:first + extra]), extra)
                if best is None or utility > best[0]:
                    best = (utility, class_id, extra)
                elif utility == best[0] and utility > 0:
                    tie = True
        utility, class_id, extra = best
        if utility == 0:
            # Nothing left to gain: the lowest class takes the rest whatever the step size.
            quotas[0] += remaining
            break
        quotas[class_id] += extra
        remaining -= extra
    return quotas, tie


class Cache:
    def __init__(self):
        self.sets = [[[Way(rank) for rank in range(WAYS)] for _ in range(SETS)] for _ in range(BANKS)]
        self.misses = {}
        self.controller_quotas = [2, 2, 2, 2]
        self.fixed_quotas = [2, 2, 2, 2]
        self.quota_fixed = False
        self.counts = [[0] * WAYS for _ in range(CLASSES)]
        self.epoch_tie = False

    def quotas(self):
        return self.fixed_quotas if self.quota_fixed else self.controller_quotas

    @staticmethod
    def touch(ways, way):
        old = way.rank
        for other in ways:
            if other.rank < old:
                other.rank += 1
        way.rank = 0

    def choose_victim(self, ways, class_id):
        """The least recent way of the first candidate group that has any, or None."""
        unlocked = [way for way in ways if not way.locked]
        owned = [0] * CLASSES
        for way in ways:
            if way.valid:
                owned[way.owner] += 1
        quotas = self.quotas()
        groups = [[way for way in unlocked if not way.valid]]
        if owned[class_id] < quotas[class_id]:
            groups.append([way for way in unlocked if way.valid and owned[way.owner] > quotas[way.owner]])
        groups.append([way for way in unlocked if way.valid and way.owner == class_id])
        groups.append(unlocked)
        for group in groups:
            if group:
                return max(group, key=lambda way: way.rank)
        return None

    def holds(self, line):
        ways = self.sets[bank_of(line)][set_of(line)]
        return any(way.valid and way.tag == tag_of(line) for way in ways)

    def lookup(self, line, class_id):
        """Returns 'hit', 'wait' or 'miss'."""
        ways = self.sets[bank_of(line)][set_of(line)]
        for way in ways:
            if way.valid and way.tag == tag_of(line):
                position = way.rank
                self.counts[class_id][position] = min(self.counts[class_id][position] + 1, COUNT_LIMIT)
                self.touch(ways, way)
                return "hit"
        if line in self.misses:
            return "wait"

        # The victim keeps its old line, owner and valid bit until the fill's tag write.
        victim = self.choose_victim(ways, class_id)
        if victim is not None:
            victim.locked = True
        self.misses[line] = Miss(line, victim, class_id)
        return "miss"

    def fill(self, line):
        miss = self.misses.pop(line)
        if miss.way is None:
            return
        ways = self.sets[bank_of(line)][set_of(line)]
        miss.way.valid = True
        miss.way.tag = tag_of(line)
        miss.way.owner = miss.class_id
        miss.way.locked = False
        self.touch(ways, miss.way)

    def end_epoch(self):
        self.controller_quotas, tie = greedy_quotas(self.counts)
        self.epoch_tie = self.epoch_tie or tie
        self.counts = [[0] * WAYS for _ in range(CLASSES)]


class CaseWriter:
    """Steps for the bench's case runner, with the miss requests the model expects."""

    def __init__(self, title):
        self.cache = Cache()
        self.lines = [f"// Generated by model/gmc_model.py from the rules of the cache; do not edit.", f"// {title}"]
        self.hold = False
        self.port = 0

    def word(self, op, comment, port=0, class_id=0, gap=0, register=0, value=0):
        assert gap < (1 << 11) and value < (1 << 35)
        word = (op << 60) | (port << 57) | (class_id << 55) | (gap << 44) | (register << 36) | value
        self.lines.append(f"{word:016x} // {comment}")

    def request(self, class_id, line, gap=0, port=None):
        """A request from the next port in turn, or from the given one."""
        if port is None:
            port = self.port
            self.port = (self.port + 1) % 8
        result = self.cache.lookup(line, class_id)
        if result == "miss":
            self.word(OP_EXPECT_MISS, f"expect miss {line:09x}", value=line)
        self.word(OP_REQUEST, f"class {class_id} line {line:09x}: {result}", port=port, class_id=class_id, gap=gap, value=line)
        return result

    def access(self, class_id, line):
        """One request, then wait until its beat and any fill have returned."""
        assert not self.hold
        result = self.request(class_id, line)
        if result == "miss":
            self.cache.fill(line)
        self.word(OP_DRAIN, "drain", gap=2)
        return result

    def hold_fills(self, hold):
        self.hold = hold
        if not hold:
            for line in list(self.cache.misses):
                self.cache.fill(line)
        self.word(OP_HOLD, "hold fills" if hold else "release every fill", value=int(hold))

    def release(self, line, gap=40):
        self.cache.fill(line)
        self.word(OP_RELEASE, f"release fill of {line:09x}", gap=gap, value=line)

    def drain(self):
        self.word(OP_DRAIN, "drain", gap=2)

    def reg_write(self, register, value):
        if register == REG_CONTROL:
            self.cache.quota_fixed = bool(value & 1)
        if register == REG_QUOTA:
            self.cache.fixed_quotas = [(value >> (4 * class_id)) & 0xF for class_id in range(CLASSES)]
        self.word(OP_REG_WRITE, f"write register {register:02x} = {value:08x}", register=register, value=value)

    def reg_expect(self, register, value, comment):
        self.word(OP_REG_EXPECT, comment, register=register, value=value)

    def wait(self, cycles):
        self.word(OP_WAIT, f"wait {cycles} cycles", gap=cycles)

    def wait_until(self, edge):
        self.word(OP_WAIT_UNTIL, f"wait until {edge} cycles after the reset", value=edge)

    def keep_clocks(self, on):
        self.word(OP_CLOCKS, "cold misses keep the clocks running" if on else "no more cold misses", value=int(on))

    def idle(self, cycles):
        """A stretch with no traffic, in which the clock gates close and no epoch ends."""
        self.keep_clocks(False)
        self.drain()
        while cycles:
            step = min(cycles, WAIT_LIMIT)
            self.wait(step)
            cycles -= step

    def reset(self):
        """A core reset, which clears the cache, the quotas and the epoch."""
        self.cache = Cache()
        self.word(OP_RESET, "core reset")

    def any_order(self, on):
        self.word(OP_ANY_ORDER, "misses below may come in any order" if on else "misses in order again", value=int(on))

    def round(self, requests):
        """One request to each of many sets at once, then every fill. Each set sees its requests in
        round order, whatever the order of the misses across sets."""
        assert not self.hold
        self.any_order(True)
        for class_id, line in requests:
            self.request(class_id, line)
        self.any_order(False)
        for line in list(self.cache.misses):
            self.cache.fill(line)
        self.drain()

    def text(self):
        self.word(OP_END, "end")
        return "\n".join(self.lines) + "\n"


def epoch_case():
    """Hits by class and position in the first epoch, and the quotas that follow."""
    case = CaseWriter("Quotas from one epoch of hits: each class hits at one recency position in two sets of its own.")
    case.keep_clocks(True)
    case.reg_expect(REG_QUOTA_NOW, 0x2222, "quotas at reset")

    # Each class has a home set in two banks, 2c and 2c+1, so every bank reports hits of one class
    # and the bank four apart reports another. The counts are chosen so that the quotas change if
    # any one bank's hits were counted for another class.
    homes = {(class_id, half): (2 * class_id + half, 9 + class_id) for class_id in range(CLASSES) for half in range(2)}

    # Cycling over the k lines of a set, oldest first, hits at position k-1 every time.
    cycle = {0: 4, 1: 4, 2: 2, 3: 2}
    rounds = {(0, 0): 20, (0, 1): 5, (1, 0): 5, (1, 1): 15, (2, 0): 5, (2, 1): 5, (3, 0): 5, (3, 1): 10}
    for (class_id, half), (bank, set_index) in homes.items():
        for tag in range(cycle[class_id]):
            case.access(class_id, line_address(bank, set_index, tag))
    # A home always uses one port, whose queue keeps the order of its hits.
    pointer = {home: 0 for home in homes}
    while any(rounds.values()):
        for port, (home, (bank, set_index)) in enumerate(homes.items()):
            if rounds[home] == 0:
                continue
            class_id = home[0]
            tag = pointer[home]
            pointer[home] = (pointer[home] + 1) % cycle[class_id]
            rounds[home] -= 1
            assert case.request(class_id, line_address(bank, set_index, tag), port=port) == "hit"
    case.drain()
    case.lines.append("// hits by class and position: " + "; ".join(
        f"class {class_id} " + " ".join(str(count) for count in case.cache.counts[class_id]) for class_id in range(CLASSES)))

    # The first epoch ends 4096 cycles after the reset and takes up to 128 more to compute, the
    # second ends at 8192. The hits must all fall in the first.
    case.wait_until(3900)
    case.cache.end_epoch()
    if case.cache.epoch_tie:
        raise Ambiguous("a tie decided the quotas")
    quotas = case.cache.controller_quotas
    case.wait_until(4700)
    case.reg_expect(REG_QUOTA_NOW, pack_quotas(quotas), f"quotas after the first epoch: {quotas}")

    # Longer than an epoch, but idle, so the learned quotas stay in force.
    case.idle(6000)
    case.reg_expect(REG_QUOTA_NOW, pack_quotas(quotas), f"quotas after an idle stretch: {quotas}")
    case.keep_clocks(True)

    # A short epoch with no hits gives every spare way to class 0.
    case.reg_write(REG_EPOCH, 6)
    case.wait(400)
    case.cache.end_epoch()
    quotas = case.cache.controller_quotas
    case.reg_expect(REG_QUOTA_NOW, pack_quotas(quotas), f"quotas after an epoch without hits: {quotas}")
    case.keep_clocks(False)
    return case.text()


def positions_case():
    """Quotas from hits at recency positions 1 and 2, where single banks decide."""
    case = CaseWriter("Quotas from one epoch of hits at positions 1 and 2: the hits of banks 0 to 3 and 6 each decide the quotas.")
    case.keep_clocks(True)

    # Each bank cycles over the lines of one set, so all its hits are of one class at one position.
    # Without the hits of any one of banks 0, 1, 2, 3 or 6 the quotas come out otherwise.
    homes = {0: (0, 1), 1: (0, 1), 2: (1, 2), 3: (1, 2), 4: (2, 2), 5: (2, 1), 6: (3, 1), 7: (3, 2)}
    rounds = {0: 2, 1: 2, 2: 2, 3: 5, 4: 3, 5: 3, 6: 6, 7: 3}
    set_index = 13
    for bank, (class_id, position) in homes.items():
        for tag in range(position + 1):
            case.access(class_id, line_address(bank, set_index, tag))
    pointer = {bank: 0 for bank in homes}
    while any(rounds.values()):
        for bank, (class_id, position) in homes.items():
            if rounds[bank] == 0:
                continue
            tag = pointer[bank]
            pointer[bank] = (tag + 1) % (position + 1)
            rounds[bank] -= 1
            assert case.request(class_id, line_address(bank, set_index, tag), port=bank) == "hit"
    case.drain()

    case.wait_until(3900)
    case.cache.end_epoch()
    if case.cache.epoch_tie:
        raise Ambiguous("a tie decided the quotas")
    quotas = case.cache.controller_quotas
    case.wait_until(4700)
    case.reg_expect(REG_QUOTA_NOW, pack_quotas(quotas), f"quotas after the first epoch: {quotas}")
    case.keep_clocks(False)
    return case.text()


def owners_case():
    """A class at its quota misses in a set where another class is above its own."""
    case = CaseWriter("Quota standing in every bank: class 0 holds its quota, with a way in the middle, while class 1 is above its own.")
    case.reg_write(REG_QUOTA, 0x2222)
    case.reg_write(REG_CONTROL, 1)

    # From reset ranks the fills take ways 7 down to 0, so class 0 holds ways 2 and 0.
    set_index = 14
    owners = [1, 1, 1, 2, 3, 0, 3, 0]
    lines = [[line_address(bank, set_index, tag) for tag in range(len(owners) + 1)] for bank in range(BANKS)]
    for tag, owner in enumerate(owners):
        case.round([(owner, lines[bank][tag]) for bank in range(BANKS)])

    # Class 0 is not below its quota, so it replaces its own least recent line rather than the
    # least recent line of class 1.
    case.round([(0, lines[bank][8]) for bank in range(BANKS)])
    case.round([(1, lines[bank][0]) for bank in range(BANKS)])
    case.round([(0, lines[bank][5]) for bank in range(BANKS)])
    case.reg_write(REG_CONTROL, 0)
    return case.text()


def victims_case():
    """Victim choice under fixed quotas at their bounds, with locked and pending ways."""
    case = CaseWriter("Victims under fixed quotas, a set with every way locked and a class whose only way is pending.")

    # quotas 5,1,1,1
    case.reg_write(REG_QUOTA, 0x1115)
    case.reg_write(REG_CONTROL, 1)
    case.reg_expect(REG_QUOTA, 0x1115, "fixed quotas stored")
    bank, set_index = 1, 20
    lines = {name: line_address(bank, set_index, tag) for tag, name in enumerate(
        ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7", "b0", "b1", "c0", "c1", "d0", "d1"])}
    for name in ["a0", "a1", "a2", "a3", "a4", "a5", "a6", "a7"]:
        case.access(0, lines[name])
    for class_id, name in [(1, "b0"), (1, "b1"), (2, "c0"), (0, "a0"), (3, "d0"), (3, "d1"), (2, "c1"), (0, "a1")]:
        case.access(class_id, lines[name])
    for class_id, name in [(0, "a4"), (1, "b0"), (0, "a5"), (2, "c0"), (3, "d0"), (0, "a7"), (0, "a6"), (1, "b1")]:
        case.access(class_id, lines[name])

    # quotas 1,1,1,5
    case.reg_write(REG_QUOTA, 0x5111)
    case.reg_expect(REG_QUOTA, 0x5111, "fixed quotas stored")
    bank, set_index = 2, 21
    lines = {name: line_address(bank, set_index, tag) for tag, name in enumerate(
        ["e0", "e1", "e2", "e3", "e4", "e5", "e6", "e7", "f0", "f1", "g0", "h0"])}
    for name in ["e0", "e1", "e2", "e3", "e4", "e5", "e6", "e7"]:
        case.access(3, lines[name])
    for class_id, name in [(0, "f0"), (0, "f1"), (1, "g0"), (2, "h0"), (3, "e0"), (3, "e1")]:
        case.access(class_id, lines[name])
    for class_id, name in [(0, "f0"), (3, "e2"), (3, "e3"), (1, "g0"), (2, "h0"), (3, "e4")]:
        case.access(class_id, lines[name])

    # Every way locked: the ninth line goes out as a no-allocate miss, and a request that joins it
    # is served from the fill buffer.
    case.reg_write(REG_QUOTA, 0x2222)
    bank, set_index = 3, 22
    lines = [line_address(bank, set_index, tag) for tag in range(10)]
    case.hold_fills(True)
    for index in range(WAYS):
        case.request(index % CLASSES, lines[index], gap=24)
    case.request(1, lines[8], gap=24)
    case.request(2, lines[8], gap=24)
    case.request(3, lines[0], gap=24)
    for index in [3, 8, 0, 1, 2, 4, 5, 6, 7]:
        case.release(lines[index])
    case.hold_fills(False)
    case.drain()
    case.access(1, lines[8])
    for index in range(WAYS):
        case.access(index % CLASSES, lines[index])
    case.access(1, lines[8])

    # A class whose only way waits for its own fill takes the least recent way of any class.
    case.reg_write(REG_QUOTA, 0x1115)
    bank, set_index = 4, 23
    own = [line_address(bank, set_index, tag) for tag in range(3)]
    other = [line_address(bank, set_index, 8 + tag) for tag in range(8)]
    case.access(3, own[0])
    for index in range(7):
        case.access(0, other[index])
    case.hold_fills(True)
    case.request(3, own[1], gap=24)
    case.request(3, own[2], gap=24)
    case.request(3, own[0], gap=24)
    case.request(0, other[7], gap=24)
    case.release(own[1])
    case.release(own[2])
    case.release(other[7])
    case.hold_fills(False)
    case.drain()
    for line in [own[0], other[0], other[1], own[1], own[2]] + other[2:]:
        case.access(3 if line in own else 0, line)

    # A victim keeps its owner until its fill, so class 0 stays above its quota while its first
    # victim is pending.
    bank, set_index = 5, 24
    old = line_address(bank, set_index, 0)
    first = [line_address(bank, set_index, 1 + tag) for tag in range(6)]
    recent = line_address(bank, set_index, 7)
    new = [line_address(bank, set_index, 8 + tag) for tag in range(2)]
    case.access(3, old)
    for line in first:
        case.access(0, line)
    case.access(1, recent)
    case.hold_fills(True)
    case.request(2, new[0], gap=24)
    case.request(2, new[1], gap=24)
    case.release(new[0])
    case.release(new[1])
    case.hold_fills(False)
    case.drain()
    for line in [old, recent] + first:
        case.access(0 if line in first else 3, line)

    # A class below its quota whose over-quota victims are all locked takes its own way.
    case.reg_write(REG_QUOTA, 0x2222)
    bank, set_index = 6, 25
    owners = [2, 2, 3, 3, 0, 0, 0, 1]
    lines = [line_address(bank, set_index, tag) for tag in range(len(owners))]
    for owner, line in zip(owners, lines):
        case.access(owner, line)
    new = [line_address(bank, set_index, 8 + tag) for tag in range(4)]
    case.hold_fills(True)
    for line in new[:3]:
        case.request(0, line, gap=24)
    case.request(1, new[3], gap=24)
    for line in new:
        case.release(line)
    case.hold_fills(False)
    case.drain()
    for owner, line in zip(owners, lines):
        case.access(owner, line)
    case.reg_write(REG_CONTROL, 0)
    return case.text()


def replacement_case():
    """LRU and quota victims in a fresh set of every bank, with misses in flight."""
    case = CaseWriter("Replacement in every bank: mixed classes under fixed quotas, and a miss sent while others hold their ways.")
    choose = random.Random(7)

    # quotas 2,1,3,2
    case.reg_write(REG_QUOTA, 0x2312)
    case.reg_write(REG_CONTROL, 1)
    for bank in range(BANKS):
        lines = [line_address(bank, bank, tag) for tag in range(12)]

        # One class over ten lines first, where each miss evicts the plain least recent way.
        for _ in range(40):
            case.access(0, choose.choice(lines[:10]))
        for _ in range(24):
            case.access(choose.randrange(CLASSES), choose.choice(lines))

        # The fourth miss is sent after the first fill, while the next two still lock their ways.
        absent = [line for line in lines if not case.cache.holds(line)][:4]
        case.hold_fills(True)
        for line in absent[:3]:
            case.request(choose.randrange(CLASSES), line, gap=24)
        case.release(absent[0])
        case.request(choose.randrange(CLASSES), absent[3], gap=24)
        for line in absent[1:]:
            case.release(line)
        case.hold_fills(False)
        case.drain()
        for _ in range(12):
            case.access(choose.randrange(CLASSES), choose.choice(lines))
    case.reg_write(REG_CONTROL, 0)
    return case.text()


def every_set_case():
    """LRU ranks and quota victims in every set of every bank, one round of requests at a time."""
    case = CaseWriter("Every set of every bank after a reset: fill, a hit, misses of three classes, then the hit line stays.")

    # quotas 2,1,3,2
    case.reg_write(REG_QUOTA, 0x2312)
    case.reg_write(REG_CONTROL, 1)
    sets = [(bank, set_index) for set_index in range(SETS) for bank in range(BANKS)]

    def each_set(class_id, tag):
        return [(class_id, line_address(bank, set_index, tag)) for bank, set_index in sets]

    # Seven lines of class 0 and one of class 1 fill the set, and the oldest line is hit.
    for tag in range(7):
        case.round(each_set(0, tag))
    case.round(each_set(1, 7))
    case.round(each_set(0, 0))

    # Class 0 replaces its least recent line, class 1 at its quota its only line, and class 2
    # below its quota the least recent line of class 0, which is above its own.
    case.round(each_set(0, 8))
    case.round(each_set(1, 9))
    case.round(each_set(2, 10))

    # The line hit before those misses stays, and class 1's first line is gone.
    case.round(each_set(0, 0))
    case.round(each_set(1, 7))

    # Every set holds the same ranks so far. Hits on some of the three oldest lines of class 0,
    # chosen by the set number, now leave a different line least recent in neighbouring sets,
    # and a miss of class 0 must evict exactly that line.
    def oldest_lines(bank, set_index):
        ways = [way for way in case.cache.sets[bank][set_index] if way.valid and way.owner == 0]
        ways.sort(key=lambda way: -way.rank)
        return [(way.tag << 9) | (set_index << BANK_BITS) | (bank ^ (way.tag & (BANKS - 1))) for way in ways]

    oldest = {place: oldest_lines(*place) for place in sets}
    for bit in range(3):
        case.round([(0, oldest[(bank, set_index)][bit]) for bank, set_index in sets if set_index >> bit & 1])
    held = {place: [line for line in oldest[place] if case.cache.holds(line)] for place in sets}
    case.round(each_set(0, 11))
    case.round([(0, line) for place in sets for line in held[place] if not case.cache.holds(line)])
    case.reg_write(REG_CONTROL, 0)
    return case.text()


def entries_case():
    """Miss-table records at every entry of every bank, as locked primaries and as waiters."""
    case = CaseWriter("Every miss-table entry of every bank: a locked primary while another entry unlocks, and a waiter.")
    full_set = 62
    filler_sets = list(range(32, 40)) + list(range(56, 62))

    # A full set of class 0 in every bank.
    for tag in range(WAYS):
        case.round([(0, line_address(bank, full_set, tag)) for bank in range(BANKS)])

    # The full set's miss takes entry k behind k fillers in other sets. Once a filler's tag write
    # has unlocked its own way, a second miss in the full set must pass over the first one's way,
    # and a lookup of the first line must still join its entry.
    for entry in range(MT_ENTRIES - 2):
        first = [line_address(bank, full_set, 16 + 2 * entry) for bank in range(BANKS)]
        second = [line_address(bank, full_set, 17 + 2 * entry) for bank in range(BANKS)]
        fillers = [[line_address(bank, filler_sets[index], 16 + entry) for index in range(max(entry, 1))] for bank in range(BANKS)]
        case.hold_fills(True)
        case.any_order(True)
        if entry:
            for index in range(entry):
                for bank in range(BANKS):
                    case.request(0, fillers[bank][index])
            case.wait(30)
        for bank in range(BANKS):
            case.request(0, first[bank])
        case.wait(30)
        if not entry:
            for bank in range(BANKS):
                case.request(0, fillers[bank][0])
        for bank in range(BANKS):
            case.release(fillers[bank][0], gap=0)
        case.wait(60)
        for bank in range(BANKS):
            case.request(0, second[bank])
            case.request(0, first[bank])
        case.wait(30)
        case.hold_fills(False)
        case.any_order(False)
        case.drain()
        case.round([(0, line) for line in first + second])

    # Fifteen waiters of one primary fill the rest of every bank's table.
    primaries = [line_address(bank, 63, 16) for bank in range(BANKS)]
    case.hold_fills(True)
    case.any_order(True)
    for line in primaries:
        case.request(0, line)
    case.wait(30)
    for _ in range(MT_ENTRIES - 1):
        for line in primaries:
            case.request(0, line)
    case.wait(30)
    case.hold_fills(False)
    case.any_order(False)
    case.drain()

    # Every record has been freed, so every clock gate closes.
    case.wait(150)
    case.reg_expect(REG_STATUS, 1, "idle once every record is free")
    return case.text()


def races_case():
    """Races for the last ways between two classes, at every class and recency position."""
    case = CaseWriter("Two classes race for the same ways at one recency position, with the hits of every bank deciding.")

    # The winner takes the race by the least it can, on a tie where it is the lower class and by
    # one hit otherwise, and every bank hits at its position. A winner's hit lost in any bank, or
    # one counted for the loser, hands the ways to the loser. Where both would fit in the ways
    # left, a third class first takes three ways, or one, with hits at another position.
    epoch_log2 = 10
    races = []
    for position in range(1, 5):
        spare = {1: (3, 4), 2: (1, 1)}.get(position)
        races.append((0, 1, position, 2, spare))
        races.append((2, 3, position, 0, spare))
        races.append((1, 2, position, 3, spare))
        races.append((3, 2, position, 1, spare))
    for winner, loser, position, third, spare in races:
        case.keep_clocks(False)
        case.drain()
        case.reset()
        case.keep_clocks(True)
        case.reg_write(REG_EPOCH, epoch_log2)

        # Each bank gets a set for each class, filled so that its oldest line ranks at the position.
        homes = [(winner, position, 1), (loser, position, 2)]
        hits = {winner: [1] * BANKS, loser: [1] * BANKS}
        if winner > loser:
            hits[winner][0] += 1
        if spare:
            spare_position, spare_hits = spare
            homes.append((third, spare_position, 3))
            hits[third] = [spare_hits] * BANKS
        depth = max(home[1] for home in homes) + 1
        for tag in range(depth):
            case.round([(class_id, line_address(bank, set_index, tag))
                        for class_id, home_position, set_index in homes if tag <= home_position
                        for bank in range(BANKS)])

        # Each bank's hits come from its own port, so every set sees them oldest line first.
        for class_id, home_position, set_index in homes:
            for bank in range(BANKS):
                for count in range(hits[class_id][bank]):
                    line = line_address(bank, set_index, count % (home_position + 1))
                    assert case.request(class_id, line, port=bank) == "hit"
        case.drain()
        case.lines.append(f"// race of class {winner} against class {loser} at position {position}: " + "; ".join(
            f"class {class_id} " + " ".join(str(count) for count in case.cache.counts[class_id]) for class_id in range(CLASSES)))

        epoch_end = 1 << epoch_log2
        case.wait_until(epoch_end - 40)
        case.cache.end_epoch()
        quotas = case.cache.controller_quotas
        case.wait_until(epoch_end + 200)
        case.reg_expect(REG_QUOTA_NOW, pack_quotas(quotas), f"quotas after the race: {quotas}")
    case.keep_clocks(False)
    return case.text()


def bypass_case():
    """Victims and ranks of ops one stage apart in a set, and class standing at every way."""
    case = CaseWriter("Bank bypasses and quota standing in every bank: held misses behind a fill, hits back to back, and a class at its quota in each way.")
    case.reset()
    case.reg_write(REG_QUOTA, 0x2222)
    case.reg_write(REG_CONTROL, 1)

    def fill_sets(places, owners):
        for tag in range(WAYS):
            case.round([(owners(place, tag), line_address(*place, tag)) for place in places])

    # Two held misses in a full set, right after a fill has freed the entry that the first of
    # them then takes, for every entry. Fillers in other sets hold the entries below it, and the
    # second miss must still pass over the first one's way.
    fill_sets([(bank, 32) for bank in range(BANKS)], lambda place, tag: 0)
    for entry in range(MT_ENTRIES - 1):
        first = [line_address(bank, 32, 8 + 2 * entry) for bank in range(BANKS)]
        second = [line_address(bank, 32, 9 + 2 * entry) for bank in range(BANKS)]
        opener = [line_address(bank, 62, 16 + entry) for bank in range(BANKS)]
        case.hold_fills(True)
        case.any_order(True)
        for index in range(entry):
            for bank in range(BANKS):
                case.request(0, line_address(bank, 48 + index, 16 + entry), port=bank)
        for bank in range(BANKS):
            case.request(0, opener[bank], port=bank)
        case.wait(30)
        for bank in range(BANKS):
            case.release(opener[bank], gap=0)
        case.wait(60)
        for lines in (first, second):
            for bank in range(BANKS):
                case.request(0, lines[bank], port=bank)
            case.wait(30)
        case.any_order(False)
        case.hold_fills(False)
        case.drain()
        case.round([(0, line) for line in first + second])

    # A class at its quota in a set where another class is above its own, with one of its two
    # lines in each way in turn. From reset ranks the fill of tag t takes way 7 - t. Its miss must
    # replace its own older line, and the oldest line of the class above its quota stays.
    def standing(class_id, way):
        other = (class_id + 1) % CLASSES
        owners = [other] * WAYS
        owners[WAYS - 1 - way] = class_id
        owners[WAYS - 1 - (way + 4) % WAYS] = class_id
        spare = [tag for tag in range(WAYS) if owners[tag] == other]
        owners[spare[-1]] = (class_id + 2) % CLASSES
        owners[spare[-2]] = (class_id + 3) % CLASSES
        return owners

    places = [(bank, 8 * class_id + way) for class_id in range(CLASSES) for way in range(WAYS) for bank in range(BANKS)]
    fill_sets(places, lambda place, tag: standing(place[1] // 8, place[1] % 8)[tag])
    case.round([(set_index // 8, line_address(bank, set_index, 8)) for bank, set_index in places])
    kept = []
    for bank, set_index in places:
        class_id = set_index // 8
        owners = standing(class_id, set_index % 8)
        kept.append((class_id, line_address(bank, set_index, 8)))
        kept.append(((class_id + 1) % CLASSES, line_address(bank, set_index, owners.index((class_id + 1) % CLASSES))))
    case.round(kept)

    # Two hits back to back in a set, the first on its oldest way, where the way whose number
    # differs from it in bit 2 comes next. The second hit takes its ranks from the first, and a
    # miss must then evict that next oldest way.
    rank_sets = [33, 34, 35, 36, 37, 38, 39, 63]
    places = [(bank, set_index) for set_index in rank_sets for bank in range(BANKS)]
    fill_sets(places, lambda place, tag: 0)

    def tag_of_way(way):
        return WAYS - 1 - way

    def setup(oldest):
        partner = oldest ^ 4
        return [partner] + [way for way in range(WAYS) if way not in (oldest, partner)]

    for step in range(WAYS - 1):
        case.round([(0, line_address(bank, set_index, tag_of_way(setup(rank_sets.index(set_index))[step])))
                    for bank, set_index in places])
    for bank, set_index in places:
        oldest = rank_sets.index(set_index)
        for way in (oldest, setup(oldest)[-1]):
            assert case.request(0, line_address(bank, set_index, tag_of_way(way)), port=bank) == "hit"
    case.drain()
    case.round([(0, line_address(bank, set_index, 8)) for bank, set_index in places])
    for tag in range(WAYS + 1):
        held = [(0, line_address(bank, set_index, tag)) for bank, set_index in places
                if case.cache.holds(line_address(bank, set_index, tag))]
        if held:
            case.round(held)

    # A burst of misses spans a fill's tag write in the same set, at a swept offset. The miss
    # right behind the tag write sees the fill's way unlocked and every other way as it is.
    trials = 8
    places = [(bank, 40 + trial) for trial in range(trials) for bank in range(BANKS)]
    fill_sets(places, lambda place, tag: 0)
    for trial in range(trials):
        for bank in range(BANKS):
            set_index = 40 + trial
            case.hold_fills(True)
            case.request(0, line_address(bank, set_index, 8), port=bank)
            case.wait(30)
            case.release(line_address(bank, set_index, 8), gap=3 * trial)
            case.any_order(True)
            for tag in range(9, 14):
                case.request(0, line_address(bank, set_index, tag), port=(bank + 1) % 8)
            case.any_order(False)
            case.wait(30)
            case.hold_fills(False)
            case.drain()
    for tag in range(8, 14):
        case.round([(0, line_address(bank, set_index, tag)) for bank, set_index in places])
    case.reg_write(REG_CONTROL, 0)
    return case.text()


CASES = {
    "quotas_epoch.hex": epoch_case,
    "quotas_victims.hex": victims_case,
    "quotas_positions.hex": positions_case,
    "quotas_owners.hex": owners_case,
    "replacement.hex": replacement_case,
    "every_set.hex": every_set_case,
    "entries.hex": entries_case,
    "quotas_races.hex": races_case,
    "bypasses.hex": bypass_case,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare the files in place instead of writing them")
    parser.add_argument("--out", type=Path, default=CASE_DIR)
    arguments = parser.parse_args()
    stale = []
    for name, build in CASES.items():
        text = build()
        path = arguments.out / name
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(name)
        else:
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    if stale:
        print("stale or missing cases: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
