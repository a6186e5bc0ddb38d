#!/usr/bin/env python3
# ============================================================================
# raid_model.py    transaction-level reference model of the engine
# ============================================================================

import sys
from dataclasses import dataclass, field

# ============================================================================
# Codes and sizes
# ============================================================================

MASK48 = (1 << 48) - 1

OP_READ = 0
OP_WRITE = 1

LEVEL_RAID0 = 0
LEVEL_RAID1 = 1
LEVEL_RAID10 = 2
LEVEL_RAID5 = 3

KIND_READ = 0
KIND_WRITE = 1
KIND_READ_OLD_DATA = 2
KIND_READ_OLD_PARITY = 3
KIND_WRITE_DATA = 4
KIND_WRITE_PARITY = 5

STATUS_OK = 0
STATUS_MEMBER_ERROR = 1
STATUS_BAD_VOLUME = 2
STATUS_BAD_REQUEST = 3
STATUS_CROSSES_STRIPE = 4

EVENT_REQUESTS = 0
EVENT_CHILDREN = 1
EVENT_DRIVE_CPL = 2
EVENT_HOST_CPL = 3
EVENT_LOCK_ACQUIRES = 4
EVENT_LOCK_WAITS = 5
EVENT_LOCK_HANDOVERS = 6
EVENT_LOCK_RELEASES = 7
EVENT_CROSSES_STRIPE = 8
EVENT_BAD_VOLUME = 9
EVENT_BAD_REQUEST = 10
EVENT_MEMBER_ERRORS = 11
EVENT_STALE_CPL = 12
EVENT_FREE_TAG_CPL = 13
EVENT_TAG_REUSE = 14
EVENT_MAP_COMMITS = 15
EVENTS = 16

TAGS = 1024
LOCK_SETS = 512
PORTS = 4
WAIT_ENTRIES = 8


def field_get(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# ============================================================================
# Formats
# ============================================================================

@dataclass
class MapEntry:
    valid: int = 0
    level: int = 0
    log2_strip: int = 0
    member_count: int = 0
    start_lba: int = 0
    members: list = field(default_factory=lambda: [0] * 8)

    def pack(self):
        word = self.valid & 1
        word |= (self.level & 3) << 1
        word |= (self.log2_strip & 15) << 3
        word |= (self.member_count & 15) << 7
        word |= (self.start_lba & MASK48) << 16
        for i, drive in enumerate(self.members):
            word |= (drive & 0xFF) << (64 + 8 * i)
        return word

    @staticmethod
    def unpack(word):
        return MapEntry(
            valid=field_get(word, 0, 1),
            level=field_get(word, 1, 2),
            log2_strip=field_get(word, 3, 4),
            member_count=field_get(word, 7, 4),
            start_lba=field_get(word, 16, 48),
            members=[field_get(word, 64 + 8 * i, 8) for i in range(8)],
        )

    def usable(self):
        if not self.valid:
            return False
        if self.log2_strip < 3 or self.log2_strip > 15:
            return False
        n = self.member_count
        if self.level == LEVEL_RAID0:
            return 2 <= n <= 8
        if self.level == LEVEL_RAID1:
            return n == 2
        if self.level == LEVEL_RAID10:
            return n in (4, 6, 8)
        return 3 <= n <= 8

    def data_drives(self):
        n = self.member_count
        return {LEVEL_RAID0: n, LEVEL_RAID1: 1, LEVEL_RAID10: n // 2, LEVEL_RAID5: n - 1}[self.level]


@dataclass
class Request:
    opcode: int = OP_READ
    volume: int = 0
    lba: int = 0
    length: int = 1
    tag: int = 0

    def pack(self):
        word = self.opcode & 15
        word |= (self.volume & 0xFF) << 4
        word |= (self.lba & MASK48) << 12
        word |= (self.length & 0xFFFF) << 60
        word |= (self.tag & 0x3FF) << 76
        return word

    @staticmethod
    def unpack(word):
        return Request(
            opcode=field_get(word, 0, 4),
            volume=field_get(word, 4, 8),
            lba=field_get(word, 12, 48),
            length=field_get(word, 60, 16),
            tag=field_get(word, 76, 10),
        )


@dataclass
class Child:
    kind: int
    drive: int
    member: int
    drive_lba: int
    length: int
    tag: int = 0
    generation: int = 0
    old_reads: int = 0

    def pack(self):
        word = self.kind & 15
        word |= (self.drive & 0xFF) << 4
        word |= (self.member & 7) << 12
        word |= (self.drive_lba & MASK48) << 16
        word |= (self.length & 0xFFFF) << 64
        word |= (self.tag & 0x3FF) << 80
        word |= (self.generation & 3) << 90
        word |= (self.old_reads & 15) << 92
        return word

    @staticmethod
    def unpack(word):
        return Child(
            kind=field_get(word, 0, 4),
            drive=field_get(word, 4, 8),
            member=field_get(word, 12, 3),
            drive_lba=field_get(word, 16, 48),
            length=field_get(word, 64, 16),
            tag=field_get(word, 80, 10),
            generation=field_get(word, 90, 2),
            old_reads=field_get(word, 92, 4),
        )


def host_cpl_pack(tag, status, failed_mask):
    return (tag & 0x3FF) | ((status & 15) << 10) | ((failed_mask & 0xFF) << 14)


def drive_cpl_pack(tag, member, status, generation):
    return (tag & 0x3FF) | ((member & 7) << 10) | ((status & 15) << 13) | ((generation & 3) << 17)


# ============================================================================
# Lock key hashes
# ============================================================================

def lock_set_hash(volume, stripe):
    key = ((volume & 0xFF) << 45) | (stripe & ((1 << 45) - 1))
    return (field_get(key, 0, 9) ^ field_get(key, 9, 9) ^ field_get(key, 18, 9)
            ^ field_get(key, 27, 9) ^ field_get(key, 36, 9) ^ field_get(key, 45, 8))


def lock_check_hash(volume, stripe):
    key = ((volume & 0xFF) << 45) | (stripe & ((1 << 45) - 1))
    return field_get(key, 9, 20) ^ field_get(key, 29, 20) ^ field_get(key, 49, 4)


# ============================================================================
# Request decode and geometry
# ============================================================================

def immediate_status(entry, req):
    """Status of a request that completes at once, else None."""
    if req.opcode not in (OP_READ, OP_WRITE) or req.length == 0:
        return STATUS_BAD_REQUEST
    if req.lba + req.length > (1 << 48):
        return STATUS_BAD_REQUEST
    if not entry.usable():
        return STATUS_BAD_VOLUME
    if entry.level == LEVEL_RAID5 and req.opcode == OP_WRITE:
        first_strip = req.lba >> entry.log2_strip
        last_strip = (req.lba + req.length - 1) >> entry.log2_strip
        d = entry.data_drives()
        if first_strip // d != last_strip // d:
            return STATUS_CROSSES_STRIPE
    return None


def strip_place(entry, strip):
    """Stripe and column of a strip."""
    d = entry.data_drives()
    return strip // d, strip % d


def parity_member(entry, stripe):
    n = entry.member_count
    return n - 1 - (stripe % n)


def strip_pieces(entry, req):
    """(strip, offset, length) of each strip the request touches."""
    size = 1 << entry.log2_strip
    pieces = []
    lba = req.lba
    end = req.lba + req.length
    while lba < end:
        strip = lba >> entry.log2_strip
        offset = lba & (size - 1)
        piece = min(size - offset, end - lba)
        pieces.append((strip, offset, piece))
        lba += piece
    return pieces


def drive_lba(entry, stripe, offset):
    return (entry.start_lba + (stripe << entry.log2_strip) + offset) & MASK48


def strip_children(entry, req, strip, offset, length):
    """Plain children of one strip, in port order within its lane pair."""
    stripe, column = strip_place(entry, strip)
    lba = drive_lba(entry, stripe, offset)
    level = entry.level
    write = req.opcode == OP_WRITE
    if level == LEVEL_RAID0:
        members = [column]
    elif level == LEVEL_RAID1:
        members = [0, 1] if write else [stripe & 1]
    elif level == LEVEL_RAID10:
        members = [2 * column, 2 * column + 1] if write else [2 * column + (stripe & 1)]
    else:
        p = parity_member(entry, stripe)
        members = [(p + 1 + column) % entry.member_count]
    kind = KIND_WRITE if write else KIND_READ
    return [Child(kind, entry.members[m], m, lba, length, req.tag) for m in members]


def mirrored_write(entry, req):
    return req.opcode == OP_WRITE and entry.level in (LEVEL_RAID1, LEVEL_RAID10)


def raid5_write(entry, req):
    return req.opcode == OP_WRITE and entry.level == LEVEL_RAID5


def plain_groups(entry, req):
    """Issue cycles of a plain request: lists of (port, child)."""
    pieces = strip_pieces(entry, req)
    per_cycle = 2 if mirrored_write(entry, req) else 4
    groups = []
    for start in range(0, len(pieces), per_cycle):
        group = []
        for strip, offset, length in pieces[start:start + per_cycle]:
            for child in strip_children(entry, req, strip, offset, length):
                group.append((len(group), child))
        groups.append(group)
    return groups


def raid5_groups(entry, req):
    """Issue cycles of a RAID-5 write within one stripe."""
    pieces = strip_pieces(entry, req)
    m = len(pieces)
    stripe, _ = strip_place(entry, pieces[0][0])
    p = parity_member(entry, stripe)
    n = entry.member_count
    size = 1 << entry.log2_strip
    data = []
    for strip, offset, length in pieces:
        _, column = strip_place(entry, strip)
        member = (p + 1 + column) % n
        data.append((member, drive_lba(entry, stripe, offset), length))
    if m == 1:
        parity_lba, parity_length = drive_lba(entry, stripe, pieces[0][1]), pieces[0][2]
    else:
        parity_lba, parity_length = drive_lba(entry, stripe, 0), size
    children = []
    for member, lba, length in data:
        children.append(Child(KIND_READ_OLD_DATA, entry.members[member], member, lba, length))
    children.append(Child(KIND_READ_OLD_PARITY, entry.members[p], p, parity_lba, parity_length))
    for member, lba, length in data:
        children.append(Child(KIND_WRITE_DATA, entry.members[member], member, lba, length))
    children.append(Child(KIND_WRITE_PARITY, entry.members[p], p, parity_lba, parity_length))
    for child in children:
        child.tag = req.tag
        child.old_reads = m + 1
    return [[(i, c) for i, c in enumerate(children[k:k + PORTS])]
            for k in range(0, len(children), PORTS)]


def lock_key(entry, req):
    """(set, check) of a RAID-5 write, else None."""
    if not raid5_write(entry, req):
        return None
    strip = req.lba >> entry.log2_strip
    stripe, _ = strip_place(entry, strip)
    return lock_set_hash(req.volume, stripe), lock_check_hash(req.volume, stripe)


def expand(entry, req):
    """(immediate status or None, issue cycles, lock key or None)."""
    status = immediate_status(entry, req)
    if status is not None:
        return status, [], None
    if raid5_write(entry, req):
        return None, raid5_groups(entry, req), lock_key(entry, req)
    return None, plain_groups(entry, req), None


def children_count(entry, req):
    status, groups, _ = expand(entry, req)
    return sum(len(g) for g in groups)


# ============================================================================
# Stripe lock
# ============================================================================

class StripeLock:
    """Two ways a set; waiters in age order; hand-over on release."""

    def __init__(self, entries=WAIT_ENTRIES):
        self.entries = entries
        self.ways = {}
        self.waiters = []

    def full(self):
        return len(self.waiters) >= self.entries

    def held(self, key):
        set_index, check = key
        return any(self.ways.get((set_index, w)) == check for w in (0, 1))

    def acquire(self, key, owner):
        """Returns the handle, or None when the acquire waits."""
        set_index, check = key
        assert not self.full()
        older = any(k[0] == set_index for k, _ in self.waiters)
        if not self.held(key) and not older:
            for way in (0, 1):
                if (set_index, way) not in self.ways:
                    self.ways[(set_index, way)] = check
                    return (set_index, way)
        self.waiters.append((key, owner))
        return None

    def release(self, handle):
        """Frees the way or hands it over; returns (owner, handle) granted or None."""
        set_index, way = handle
        del self.ways[handle]
        other = self.ways.get((set_index, 1 - way))
        for i, (key, owner) in enumerate(self.waiters):
            if key[0] == set_index and key[1] != other:
                del self.waiters[i]
                self.ways[handle] = key[1]
                return owner, handle
        return None


# ============================================================================
# Engine
# ============================================================================

@dataclass
class Context:
    children: int
    status: int = STATUS_OK
    failed_mask: int = 0
    handle: tuple = None


class Engine:
    """Transaction-level engine: every step runs to quiescence."""

    def __init__(self, wait_entries=WAIT_ENTRIES):
        self.wait_entries = wait_entries
        self.map = [MapEntry() for _ in range(256)]
        self.counters = [0] * EVENTS
        self.generation = 0
        self.lock = StripeLock(wait_entries)
        self.contexts = {}
        self.issued = []
        self.host_cpls = []
        self.waiting = {}
        self.held = []
        self.admitting = False

    def reset(self, core=True, apb=False):
        if core and apb:
            self.generation = 0
        if core:
            self.map = [MapEntry() for _ in range(256)]
            self.counters = [0] * EVENTS
            self.lock = StripeLock(self.wait_entries)
            self.contexts = {}
            self.waiting = {}
            self.held = []
            self.generation = (self.generation + 1) & 3

    def count(self, event, amount=1):
        self.counters[event] = (self.counters[event] + amount) & 0xFFFFFFFF

    def commit(self, index, entry):
        assert not self.held
        self.map[index] = entry
        self.count(EVENT_MAP_COMMITS)

    def submit(self, req):
        """Accepts a host request; returns its issue cycles if issued now."""
        self.count(EVENT_REQUESTS)
        entry = self.map[req.volume]
        if self.held or self.lock.full():
            self.held.append((req, entry))
            return []
        return self._enter(req, entry)

    def _enter(self, req, entry):
        status, groups, key = expand(entry, req)
        if status is not None:
            event = {STATUS_BAD_REQUEST: EVENT_BAD_REQUEST,
                     STATUS_BAD_VOLUME: EVENT_BAD_VOLUME,
                     STATUS_CROSSES_STRIPE: EVENT_CROSSES_STRIPE}[status]
            self.count(event)
            self._host_cpl(req.tag, status, 0)
            return []
        if key is None:
            self._issue(req, groups, None)
            return groups
        self.count(EVENT_LOCK_ACQUIRES)
        handle = self.lock.acquire(key, req.tag)
        if handle is None:
            self.count(EVENT_LOCK_WAITS)
            self.waiting[req.tag] = (req, groups)
            return []
        self._issue(req, groups, handle)
        return groups

    def _admit(self):
        # Requests stay in order at the lock input while every wait-list
        # entry holds a waiter, so each freed entry lets the next one in.
        if self.admitting:
            return
        self.admitting = True
        while self.held and not self.lock.full():
            req, entry = self.held.pop(0)
            self._enter(req, entry)
        self.admitting = False

    def is_held(self, tag):
        return any(req.tag == tag for req, _ in self.held)

    def _issue(self, req, groups, handle):
        old = self.contexts.get(req.tag)
        if old is not None:
            self.count(EVENT_TAG_REUSE)
            if old.handle is not None:
                self._release(old.handle)
        children = sum(len(g) for g in groups)
        self.contexts[req.tag] = Context(children, handle=handle)
        for group in groups:
            for _, child in group:
                child.generation = self.generation
        self.issued.append((req.tag, groups))
        self.count(EVENT_CHILDREN, children)

    def _release(self, handle):
        self.count(EVENT_LOCK_RELEASES)
        granted = self.lock.release(handle)
        if granted is not None:
            owner, new_handle = granted
            self.count(EVENT_LOCK_HANDOVERS)
            req, groups = self.waiting.pop(owner)
            self._issue(req, groups, new_handle)
            self._admit()

    def _host_cpl(self, tag, status, failed_mask):
        self.host_cpls.append((tag, status, failed_mask))
        self.count(EVENT_HOST_CPL)

    def complete(self, cpls):
        """Drive completions of one cycle: (tag, member, status, generation)."""
        merged = {}
        for tag, member, status, generation in cpls:
            self.count(EVENT_DRIVE_CPL)
            if generation != self.generation:
                self.count(EVENT_STALE_CPL)
                continue
            if tag not in self.contexts:
                self.count(EVENT_FREE_TAG_CPL)
                continue
            merged.setdefault(tag, []).append((member, status))
        for tag, parts in merged.items():
            ctx = self.contexts[tag]
            for member, status in parts:
                if status != 0:
                    self.count(EVENT_MEMBER_ERRORS)
                    ctx.failed_mask |= 1 << member
                    ctx.status = STATUS_MEMBER_ERROR
            ctx.children -= len(parts)
            if ctx.children <= 0:
                del self.contexts[tag]
                self._host_cpl(tag, ctx.status, ctx.failed_mask)
                if ctx.handle is not None:
                    self._release(ctx.handle)


# ============================================================================
# Self-test on the worked examples
# ============================================================================

def _entry(level, n, log2_strip, start=0, first_drive=0x10):
    return MapEntry(1, level, log2_strip, n, start, [first_drive + i for i in range(n)] + [0] * (8 - n))


def self_test():
    # RAID-0, 4 members, 64 blocks: LBA 200 is strip 3, stripe 0, column 3
    e = _entry(LEVEL_RAID0, 4, 6, start=1000)
    g = plain_groups(e, Request(OP_READ, 0, 200, 8, 5))
    assert len(g) == 1 and len(g[0]) == 1
    c = g[0][0][1]
    assert (c.member, c.drive, c.drive_lba, c.length) == (3, 0x13, 1000 + 8, 8)

    # request cut at strip boundaries, lane i on port i
    g = plain_groups(e, Request(OP_READ, 0, 60, 196, 5))
    assert [len(x) for x in g] == [4]
    assert [c.length for _, c in g[0]] == [4, 64, 64, 64]
    assert [c.member for _, c in g[0]] == [0, 1, 2, 3]
    assert g[0][1][1].drive_lba == 1000

    # RAID-1 reads alternate by stripe, writes go to both in two lanes
    e = _entry(LEVEL_RAID1, 2, 3)
    g = plain_groups(e, Request(OP_READ, 0, 0, 24, 1))
    assert [c.member for _, c in g[0]] == [0, 1, 0]
    g = plain_groups(e, Request(OP_WRITE, 0, 4, 16, 1))
    assert [len(x) for x in g] == [4, 2]
    assert [(p, c.member) for p, c in g[0]] == [(0, 0), (1, 1), (2, 0), (3, 1)]

    # RAID-10 with 4 members: a read of strips 0 to 3 uses every member
    e = _entry(LEVEL_RAID10, 4, 4)
    g = plain_groups(e, Request(OP_READ, 0, 0, 64, 1))
    assert sorted(c.member for _, c in g[0]) == [0, 1, 2, 3]
    assert [c.member for _, c in g[0]] == [0, 2, 1, 3]

    # RAID-5, 4 members, 64 blocks: LBA 960 for 128 blocks is strips 15 and 16 of stripe 5
    e = _entry(LEVEL_RAID5, 4, 6)
    req = Request(OP_WRITE, 0, 960, 128, 9)
    status, groups, key = expand(e, req)
    assert status is None and [len(x) for x in groups] == [4, 2]
    kids = [c for grp in groups for _, c in grp]
    assert [c.kind for c in kids] == [2, 2, 3, 4, 4, 5]
    p = parity_member(e, 5)
    assert p == 2
    assert [c.member for c in kids] == [3, 0, 2, 3, 0, 2]
    assert kids[2].drive_lba == 5 * 64 and kids[2].length == 64
    assert all(c.old_reads == 3 for c in kids)
    assert key == (lock_set_hash(0, 5), lock_check_hash(0, 5))
    assert immediate_status(e, Request(OP_WRITE, 0, 1088, 128, 9)) == STATUS_CROSSES_STRIPE
    assert immediate_status(e, Request(OP_READ, 0, 1088, 128, 9)) is None

    # one-strip RAID-5 write: four children on ports 0 to 3, parity on the data range
    g = raid5_groups(e, Request(OP_WRITE, 0, 70, 10, 3))
    assert len(g) == 1 and [p for p, _ in g[0]] == [0, 1, 2, 3]
    assert g[0][1][1].drive_lba == 6 and g[0][1][1].length == 10

    # limits of a request
    assert immediate_status(e, Request(OP_READ, 0, MASK48, 1, 0)) is None
    assert immediate_status(e, Request(OP_READ, 0, MASK48, 2, 0)) == STATUS_BAD_REQUEST
    assert immediate_status(e, Request(2, 0, 0, 1, 0)) == STATUS_BAD_REQUEST
    assert immediate_status(e, Request(OP_READ, 0, 0, 0, 0)) == STATUS_BAD_REQUEST
    assert immediate_status(MapEntry(), Request(OP_READ, 0, 0, 1, 0)) == STATUS_BAD_VOLUME
    assert immediate_status(_entry(LEVEL_RAID10, 5, 4), Request(OP_READ, 0, 0, 1, 0)) == STATUS_BAD_VOLUME
    assert immediate_status(_entry(LEVEL_RAID0, 4, 2), Request(OP_READ, 0, 0, 1, 0)) == STATUS_BAD_VOLUME

    # formats round trip
    assert MapEntry.unpack(e.pack()) == e
    assert Request.unpack(req.pack()) == req
    assert Child.unpack(kids[3].pack()) == kids[3]

    # lock: collisions wait in order, a full set hands over by age
    eng = Engine()
    eng.reset()
    eng.commit(1, e)
    for tag in (1, 2, 3):
        eng.submit(Request(OP_WRITE, 1, 0, 8, tag))
    assert [t for t, _ in eng.issued] == [1]
    eng.complete([(1, m, 0, eng.generation) for m in (0, 3, 0, 3)])
    assert [t for t, _ in eng.issued] == [1, 2]
    assert eng.host_cpls == [(1, STATUS_OK, 0)]
    assert eng.counters[EVENT_LOCK_WAITS] == 2 and eng.counters[EVENT_LOCK_HANDOVERS] == 1

    lock = StripeLock()
    a, b, c = (7, 1), (7, 2), (7, 3)
    ha = lock.acquire(a, "a1")
    hb = lock.acquire(b, "b1")
    assert lock.acquire(c, "c1") is None
    assert lock.acquire(a, "a2") is None
    assert lock.release(ha) == ("c1", ha)
    assert lock.release(hb) == ("a2", hb)

    # a full wait list holds every later request at the lock input
    eng = Engine(wait_entries=2)
    eng.reset()
    eng.commit(1, e)
    for tag in range(1, 6):
        eng.submit(Request(OP_WRITE, 1, 0, 8, tag))
    eng.submit(Request(OP_READ, 1, 0, 8, 6))
    assert [t for t, _ in eng.issued] == [1]
    assert sorted(eng.waiting) == [2, 3] and [r.tag for r, _ in eng.held] == [4, 5, 6]
    assert eng.counters[EVENT_LOCK_ACQUIRES] == 3 and eng.counters[EVENT_LOCK_WAITS] == 2
    eng.complete([(1, m, 0, eng.generation) for m in (0, 3, 0, 3)])
    assert [t for t, _ in eng.issued] == [1, 2]
    assert sorted(eng.waiting) == [3, 4] and [r.tag for r, _ in eng.held] == [5, 6]

    # with the list full of waiters on the other way's key, a release frees its way
    lock = StripeLock(2)
    ha = lock.acquire(a, "a1")
    hb = lock.acquire(b, "b1")
    assert lock.acquire(b, "b2") is None and lock.acquire(b, "b3") is None
    assert lock.full()
    assert lock.release(ha) is None and ha not in lock.ways
    return True


if __name__ == "__main__":
    self_test()
    print("raid_model self-test passed")
    sys.exit(0)
