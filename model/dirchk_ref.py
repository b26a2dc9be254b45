# ============================================================================
# dirchk_ref.py            Reference model of the checker rules
# ============================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------- sizes
TS_W = 40
TS_MASK = (1 << TS_W) - 1
LINE_W = 46
INDEX_W = 13
BASE_W = LINE_W - INDEX_W
LINKS = 8
TRACKER_ENTRIES = 24
BI_ENTRIES = 16
LOG_ENTRIES = 256
CNT_MASK = (1 << 32) - 1

# ---------------------------------------------------------------- record classes
IDLE, M2S_REQ, M2S_RWD, M2S_BIRSP, S2M_NDR, S2M_DRS, S2M_BISNP = range(7)
M2S_CLASSES = (IDLE, M2S_REQ, M2S_RWD, M2S_BIRSP)
S2M_CLASSES = (S2M_NDR, S2M_DRS, S2M_BISNP)

# M2S Req opcodes
MEM_INV, MEM_RD, MEM_RD_DATA, MEM_RD_FWD, MEM_WR_FWD = 0, 1, 2, 3, 4
MEM_SPEC_RD, MEM_INV_NT, MEM_CLN_EVCT = 8, 9, 10
REQ_OPCODES = (MEM_INV, MEM_RD, MEM_RD_DATA, MEM_RD_FWD, MEM_WR_FWD,
               MEM_SPEC_RD, MEM_INV_NT, MEM_CLN_EVCT)

# M2S RwD opcodes
MEM_WR, MEM_WR_PTL, BI_CONFLICT = 1, 2, 4
RWD_OPCODES = (MEM_WR, MEM_WR_PTL, BI_CONFLICT)

# M2S BIRsp opcodes
BIRSP_I, BIRSP_S, BIRSP_E, BIRSP_I_BLK, BIRSP_S_BLK, BIRSP_E_BLK = 0, 1, 2, 4, 5, 6
BIRSP_OPCODES = (BIRSP_I, BIRSP_S, BIRSP_E, BIRSP_I_BLK, BIRSP_S_BLK, BIRSP_E_BLK)
BIRSP_BLOCK_OPCODES = (BIRSP_I_BLK, BIRSP_S_BLK, BIRSP_E_BLK)

# S2M NDR opcodes
CMP, CMP_S, CMP_E, CMP_M, BI_CONFLICT_ACK = 0, 1, 2, 3, 4

# S2M BISnp opcodes
BISNP_CUR, BISNP_DATA, BISNP_INV = 0, 1, 2
BISNP_CUR_BLK, BISNP_DATA_BLK, BISNP_INV_BLK = 4, 5, 6
BISNP_OPCODES = (BISNP_CUR, BISNP_DATA, BISNP_INV,
                 BISNP_CUR_BLK, BISNP_DATA_BLK, BISNP_INV_BLK)
BISNP_BLOCK_OPCODES = (BISNP_CUR_BLK, BISNP_DATA_BLK, BISNP_INV_BLK)

# lines of a block BISnp by line[1:0]
BLOCK_LINES = {0b01: (0, 1), 0b10: (2, 3), 0b11: (0, 1, 2, 3)}

# snoop types and meta
SNP_NOOP, SNP_DATA, SNP_CUR, SNP_INV = 0, 1, 2, 3
META_STATE, META_NOOP = 0, 3
META_INVALID, META_ANY, META_SHARED = 0, 2, 3

# ---------------------------------------------------------------- events
REQ_E, GRANT_S, GRANT_E, BISNP, EVT_BIRSP_I, EVT_BIRSP_S, EVICT = range(7)
EVT_BIRSP_E, MARKER = 7, 8
KIND_NAMES = ("REQ_E", "GRANT_S", "GRANT_E", "BISNP", "BIRSP_I", "BIRSP_S",
              "EVICT", "BIRSP_E", "MARKER")
KIND_W = 4

BIRSP_KIND = {BIRSP_I: EVT_BIRSP_I, BIRSP_I_BLK: EVT_BIRSP_I,
              BIRSP_S: EVT_BIRSP_S, BIRSP_S_BLK: EVT_BIRSP_S,
              BIRSP_E: EVT_BIRSP_E, BIRSP_E_BLK: EVT_BIRSP_E}

# ---------------------------------------------------------------- verdicts
VIOL_NONE, VIOL_E_SHARED, VIOL_S_OWNED = 0, 1, 2

FLAG_OUTSIDE = 1 << 0
FLAG_LATE = 1 << 1
FLAG_COMPETING = 1 << 2
FLAG_UNSOLICITED = 1 << 3
FLAG_NOT_SHARER = 1 << 4
FLAG_NO_SNOOP = 1 << 5

# ---------------------------------------------------------------- partition counters
DROP_SLOT0, DROP_SLOT1, UNTRACKED, UNMATCHED, TAG_REUSE = 0, 1, 2, 3, 4
BI_FULL, BI_UNMATCHED, ORDER_M2S, ORDER_S2M = 5, 6, 7, 8
COUNTERS = 9


# ============================================================================
# Timestamps
# ============================================================================

def ts_older(a, b):
    return (((a - b) & TS_MASK) >> (TS_W - 1)) == 1


def pair_before(ts_a, link_a, ts_b, link_b):
    if ts_a == ts_b:
        return link_a < link_b
    return ts_older(ts_a, ts_b)


# ============================================================================
# Records
# ============================================================================

@dataclass
class Record:
    ts: int = 0
    cls: int = IDLE
    opcode: int = 0
    snoop: int = SNP_NOOP
    metafield: int = META_NOOP
    metavalue: int = 0
    tag: int = 0
    bitag: int = 0
    line: int = 0

    def pack(self):
        return ((self.ts & TS_MASK)
                | (self.cls & 0x7) << 40
                | (self.opcode & 0xF) << 43
                | (self.snoop & 0x7) << 47
                | (self.metafield & 0x3) << 50
                | (self.metavalue & 0x3) << 52
                | (self.tag & 0xFFFF) << 54
                | (self.bitag & 0xFFF) << 70
                | (self.line & ((1 << LINE_W) - 1)) << 82)

    @classmethod
    def unpack(cls, value):
        return cls(ts=value & TS_MASK,
                   cls=(value >> 40) & 0x7,
                   opcode=(value >> 43) & 0xF,
                   snoop=(value >> 47) & 0x7,
                   metafield=(value >> 50) & 0x3,
                   metavalue=(value >> 52) & 0x3,
                   tag=(value >> 54) & 0xFFFF,
                   bitag=(value >> 70) & 0xFFF,
                   line=(value >> 82) & ((1 << LINE_W) - 1))


def block_bisnp(record):
    """A block opcode with code 00 is taken as a line BISnp."""
    return record.opcode in BISNP_BLOCK_OPCODES and record.line & 0x3 != 0


def bisnp_lines(record):
    """Lines that a BISnp snoops, ascending."""
    if not block_bisnp(record):
        return (record.line,)
    group = record.line & ~0x3
    return tuple(group | low for low in BLOCK_LINES[record.line & 0x3])


@dataclass
class Event:
    """An event of several lines keeps them in lines, and line is the first."""
    kind: int
    ts: int
    line: int
    link: int = 0
    lines: tuple = None

    def __post_init__(self):
        if self.lines is None:
            self.lines = (self.line,)

    def per_line(self):
        """The events that the core side presents, one per line, ascending."""
        return [Event(self.kind, self.ts, line, self.link) for line in self.lines]

    def pack(self):
        if len(self.lines) != 1:
            raise ValueError("evt_data carries one line per event")
        return ((self.kind & ((1 << KIND_W) - 1)) << (TS_W + LINE_W)
                | (self.ts & TS_MASK) << LINE_W
                | self.line)


def lines_event(kind, ts, lines):
    lines = tuple(sorted(lines))
    return Event(kind, ts, lines[0], lines=lines)


@dataclass
class Verdict:
    link: int
    kind: int
    ts: int
    index: int
    cls: int = VIOL_NONE
    other: int = 0
    flags: int = 0


# ============================================================================
# Partition: decode, request tracker and BI table
# ============================================================================

class Partition:

    def __init__(self, tracker_entries=TRACKER_ENTRIES, bi_entries=BI_ENTRIES):
        self.tracker_entries = tracker_entries
        self.bi_entries = bi_entries
        self.reset()

    def reset(self):
        self.tracker = [None] * self.tracker_entries
        self.bi_table = [None] * self.bi_entries
        self.counters = [0] * COUNTERS
        self.newest_ts = None

    def count(self, which, amount=1):
        self.counters[which] = (self.counters[which] + amount) & CNT_MASK

    # table lookups
    def tracker_find(self, tag):
        for index, entry in enumerate(self.tracker):
            if entry is not None and entry["tag"] == tag:
                return index
        return None

    def bi_find(self, bitag):
        for index, entry in enumerate(self.bi_table):
            if entry is not None and entry["bitag"] == bitag:
                return index
        return None

    @staticmethod
    def lowest_free(table):
        for index, entry in enumerate(table):
            if entry is None:
                return index
        return None

    # allocations of one record
    def allocate(self, record, stream):
        if stream == "m2s" and record.cls == M2S_REQ:
            if record.opcode not in REQ_OPCODES:
                return
            if record.snoop not in (SNP_DATA, SNP_INV):
                return
            entry = {"tag": record.tag, "line": record.line, "snoop": record.snoop}
            held = self.tracker_find(record.tag)
            if held is not None:
                self.tracker[held] = entry
                self.count(TAG_REUSE)
                return
            free = self.lowest_free(self.tracker)
            if free is None:
                self.count(UNTRACKED)
                return
            self.tracker[free] = entry
        elif stream == "s2m" and record.cls == S2M_BISNP:
            if record.opcode not in BISNP_OPCODES:
                return
            lines = bisnp_lines(record)
            entry = {"bitag": record.bitag,
                     "group": lines[0] >> 2,
                     "block": block_bisnp(record),
                     "pending": set(lines)}
            held = self.bi_find(record.bitag)
            if held is not None:
                self.bi_table[held] = entry
                return
            free = self.lowest_free(self.bi_table)
            if free is None:
                self.count(BI_FULL)
                return
            self.bi_table[free] = entry

    # matches and events of one record
    def event_of(self, record, stream):
        if stream == "m2s":
            if record.cls == M2S_REQ:
                if record.opcode not in REQ_OPCODES:
                    return None
                if record.snoop == SNP_INV:
                    return Event(REQ_E, record.ts, record.line)
                if record.opcode == MEM_CLN_EVCT:
                    return Event(EVICT, record.ts, record.line)
                return None
            if record.cls == M2S_RWD:
                if (record.opcode in (MEM_WR, MEM_WR_PTL)
                        and record.metafield == META_STATE
                        and record.metavalue == META_INVALID):
                    return Event(EVICT, record.ts, record.line)
                return None
            if record.cls == M2S_BIRSP:
                if record.opcode not in BIRSP_OPCODES:
                    return None
                return self.birsp_event(record)
            return None
        if record.cls == S2M_NDR:
            if record.opcode not in (CMP, CMP_S, CMP_E, CMP_M):
                return None
            held = self.tracker_find(record.tag)
            if held is None:
                if record.opcode in (CMP_S, CMP_E):
                    self.count(UNMATCHED)
                return None
            line = self.tracker[held]["line"]
            self.tracker[held] = None
            if record.opcode == CMP_S:
                return Event(GRANT_S, record.ts, line)
            if record.opcode == CMP_E:
                return Event(GRANT_E, record.ts, line)
            return None
        if record.cls == S2M_BISNP:
            if record.opcode not in BISNP_OPCODES:
                return None
            return lines_event(BISNP, record.ts, bisnp_lines(record))
        return None

    def birsp_event(self, record):
        held = self.bi_find(record.bitag)
        if held is None:
            self.count(BI_UNMATCHED)
            return None
        entry = self.bi_table[held]
        kind = BIRSP_KIND[record.opcode]

        # block answer, or a line answer to a line entry
        if record.opcode in BIRSP_BLOCK_OPCODES or not entry["block"]:
            self.bi_table[held] = None
            return lines_event(kind, record.ts, entry["pending"])

        # line answer to a block entry, by LowAddr
        line = entry["group"] << 2 | (record.line & 0x3)
        if line not in entry["pending"]:
            self.count(BI_UNMATCHED)
            return None
        entry["pending"].discard(line)
        if not entry["pending"]:
            self.bi_table[held] = None
        return Event(kind, record.ts, line)

    def cycle(self, m2s=None, s2m=None):
        """One lnk_clk cycle: returns the events of its FIFO entry in order."""
        streams = []
        if m2s is not None:
            if m2s.cls not in M2S_CLASSES:
                m2s = Record(ts=m2s.ts, cls=7)
            streams.append(("m2s", m2s))
        if s2m is not None:
            if s2m.cls not in S2M_CLASSES:
                s2m = Record(ts=s2m.ts, cls=7)
            streams.append(("s2m", s2m))

        # order breaks against earlier cycles
        for stream, record in streams:
            if self.newest_ts is not None and ts_older(record.ts, self.newest_ts):
                self.count(ORDER_M2S if stream == "m2s" else ORDER_S2M)

        # allocations first, so a same-cycle match finds the new entry
        for stream, record in streams:
            self.allocate(record, stream)

        events = []
        for stream, record in streams:
            event = self.event_of(record, stream)
            if event is not None:
                events.append((event, 0 if stream == "m2s" else 1))

        for stream, record in streams:
            if self.newest_ts is None or ts_older(self.newest_ts, record.ts):
                self.newest_ts = record.ts

        # older first, M2S first on a tie
        if len(events) == 2:
            (first, _), (second, _) = events
            if ts_older(second.ts, first.ts):
                events.reverse()
        return [event for event, _ in events]

    def drop(self, events):
        """An entry that found the FIFO full: count each event once, in its
        slot, whatever its number of lines."""
        for slot, _ in enumerate(events):
            self.count(DROP_SLOT0 + slot)


# ============================================================================
# Merge order
# ============================================================================

class Merge:
    """Releases events oldest-first by (timestamp, link) once every live link
    has shown a later pair."""

    def __init__(self, links=LINKS):
        self.links = links
        self.queues = [[] for _ in range(links)]
        self.bound = [None] * links
        self.live = [True] * links

    def push(self, link, event):
        if event.kind != MARKER:
            self.queues[link].append(Event(event.kind, event.ts, event.line, link))
        self.bound[link] = event.ts

    def set_live(self, link, live):
        self.live[link] = live
        if not live:
            self.queues[link].clear()
            self.bound[link] = None

    def pop(self):
        best = None
        for link in range(self.links):
            if not self.live[link] or not self.queues[link]:
                continue
            head = self.queues[link][0]
            if best is None or pair_before(head.ts, link, best.ts, best.link):
                best = head
        if best is None:
            return None
        for link in range(self.links):
            if link == best.link or not self.live[link]:
                continue
            if self.bound[link] is None:
                return None
            if not pair_before(best.ts, best.link, self.bound[link], link):
                return None
        self.queues[best.link].pop(0)
        return best

    def drain(self):
        released = []
        while True:
            event = self.pop()
            if event is None:
                return released
            released.append(event)


# ============================================================================
# Directory, pending-E table and log
# ============================================================================

def split_index(w):
    """Placement of window index w in banks, SRAMs, words and slots."""
    return {
        "bank": w & 0x3,
        "dir_slot": (w >> 2) & 0x3,
        "dir_sram": (w >> 4) & 0x1,
        "dir_word": (w >> 5) & 0xFF,
        "pend_slot": (w >> 2) & 0xF,
        "pend_word": (w >> 6) & 0x7F,
    }


def log_entry(verdict):
    return ((verdict.ts & TS_MASK)
            | (verdict.index & 0x1FFF) << 40
            | (verdict.link & 0x7) << 53
            | (verdict.cls & 0x3) << 56
            | (verdict.other & 0x7) << 58)


class Directory:

    def __init__(self, base=0):
        self.base = base
        self.log_entries = []
        self.log_count = 0
        self.newest = None
        self.clear()

    def clear(self):
        self.sharers = [0] * (1 << INDEX_W)
        self.exclusive = [False] * (1 << INDEX_W)
        self.pend_inv = [0] * (1 << INDEX_W)
        self.pend_valid = [False] * (1 << INDEX_W)
        self.pend_host = [0] * (1 << INDEX_W)

    def set_window(self, base):
        """A window write: new base, then the sweep clears every word."""
        self.base = base & ((1 << BASE_W) - 1)
        self.clear()

    def core_reset(self):
        self.clear()
        self.newest = None
        self.log_count = 0
        self.log_entries = []

    def clear_log(self):
        self.log_count = 0
        self.log_entries = []

    def inside(self, line):
        return (line >> INDEX_W) == self.base

    def owner(self, w):
        if not self.exclusive[w]:
            return None
        for host in range(LINKS):
            if self.sharers[w] >> host & 1:
                return host
        return None

    def release(self, event):
        """Check and apply one event in release order."""
        h = event.link
        w = event.line & ((1 << INDEX_W) - 1)
        verdict = Verdict(h, event.kind, event.ts, w)

        late = self.newest is not None and ts_older(event.ts, self.newest)
        if not late:
            self.newest = event.ts
        if late:
            verdict.flags |= FLAG_LATE
        if not self.inside(event.line):
            verdict.flags |= FLAG_OUTSIDE
        if verdict.flags:
            return verdict

        bit = 1 << h
        kind = event.kind
        if kind == REQ_E:
            if self.pend_valid[w] and self.pend_host[w] != h:
                verdict.flags |= FLAG_COMPETING
            if not self.pend_valid[w]:
                self.pend_valid[w] = True
                self.pend_host[w] = h
        elif kind == GRANT_E:
            others = self.sharers[w] & ~bit
            if others:
                verdict.cls = VIOL_E_SHARED
                verdict.other = (others & -others).bit_length() - 1
            if not (self.pend_valid[w] and self.pend_host[w] == h):
                verdict.flags |= FLAG_UNSOLICITED
            self.sharers[w] = bit
            self.exclusive[w] = True
            if self.pend_valid[w] and self.pend_host[w] == h:
                self.pend_valid[w] = False
        elif kind == GRANT_S:
            owner = self.owner(w)
            if owner is not None and owner != h:
                verdict.cls = VIOL_S_OWNED
                verdict.other = owner
            self.sharers[w] |= bit
            self.exclusive[w] = False
        elif kind == BISNP:
            if not self.sharers[w] & bit:
                verdict.flags |= FLAG_NOT_SHARER
            self.pend_inv[w] |= bit
        elif kind == EVT_BIRSP_I:
            if not self.pend_inv[w] & bit:
                verdict.flags |= FLAG_NO_SNOOP
            if self.owner(w) == h:
                self.exclusive[w] = False
            self.pend_inv[w] &= ~bit
            self.sharers[w] &= ~bit
        elif kind == EVT_BIRSP_S:
            if not self.pend_inv[w] & bit:
                verdict.flags |= FLAG_NO_SNOOP
            if self.owner(w) == h:
                self.exclusive[w] = False
            self.pend_inv[w] &= ~bit
        elif kind == EVT_BIRSP_E:
            if not self.pend_inv[w] & bit:
                verdict.flags |= FLAG_NO_SNOOP
            self.pend_inv[w] &= ~bit
        elif kind == EVICT:
            if self.owner(w) == h:
                self.exclusive[w] = False
            self.sharers[w] &= ~bit

        if verdict.cls != VIOL_NONE:
            if self.log_count < LOG_ENTRIES:
                self.log_entries.append(log_entry(verdict))
            self.log_count = min(self.log_count + 1, CNT_MASK)
        return verdict


# ============================================================================
# AHB register map
# ============================================================================

OKAY, ERROR = 0, 1

WINDOW_LO, WINDOW_HI, CONTROL, STATUS, LOG_COUNT = 0x000, 0x004, 0x008, 0x00C, 0x010
LINK_BASE, LINK_STRIDE = 0x100, 0x20
LINK_REGS = ("DROPPED", "UNTRACK", "UNMATCH", "REUSE", "BIFULL", "BIUNM", "ORDER")
LOG_BASE = 0x800


class Registers:
    """Register view of one checker: the directory and the eight partitions."""

    def __init__(self, directory, partitions):
        self.directory = directory
        self.partitions = partitions
        self.core_in_reset = False
        self.link_live = [True] * LINKS
        self.sweep_running = False

    def link_value(self, link, register):
        counters = self.partitions[link].counters
        if register == "DROPPED":
            return (counters[DROP_SLOT0] + counters[DROP_SLOT1]) & CNT_MASK
        if register == "ORDER":
            return (counters[ORDER_M2S] + counters[ORDER_S2M]) & CNT_MASK
        which = {"UNTRACK": UNTRACKED, "UNMATCH": UNMATCHED, "REUSE": TAG_REUSE,
                 "BIFULL": BI_FULL, "BIUNM": BI_UNMATCHED}[register]
        return counters[which]

    def access(self, address, write=False, size=2, data=0):
        """Returns (response, read data)."""
        offset = address & 0xFFF
        if size != 2:
            return ERROR, 0
        directory = self.directory

        if offset == WINDOW_LO:
            if write:
                directory.set_window((directory.base & ~CNT_MASK) | (data & CNT_MASK))
                return OKAY, 0
            return OKAY, directory.base & CNT_MASK
        if offset == WINDOW_HI:
            if write:
                directory.set_window((directory.base & CNT_MASK) | (data & 1) << 32)
                return OKAY, 0
            return OKAY, directory.base >> 32
        if offset == CONTROL:
            if write:
                if data & 1:
                    directory.clear_log()
                return OKAY, 0
            return ERROR, 0

        if offset in (STATUS, LOG_COUNT) or offset >= LOG_BASE:
            if write or self.core_in_reset:
                return ERROR, 0
            if offset == STATUS:
                live = sum(1 << link for link in range(LINKS) if self.link_live[link])
                return OKAY, int(self.sweep_running) | live << 8
            if offset == LOG_COUNT:
                return OKAY, directory.log_count
            index = (offset - LOG_BASE) >> 3
            if index >= len(directory.log_entries):
                return OKAY, 0
            entry = directory.log_entries[index]
            return OKAY, (entry >> 32 if offset & 0x4 else entry) & CNT_MASK

        if LINK_BASE <= offset < LINK_BASE + LINKS * LINK_STRIDE:
            link = (offset - LINK_BASE) // LINK_STRIDE
            slot = (offset - LINK_BASE) % LINK_STRIDE // 4
            if slot >= len(LINK_REGS) or write:
                return ERROR, 0
            if not self.link_live[link]:
                return ERROR, 0
            return OKAY, self.link_value(link, LINK_REGS[slot])

        return ERROR, 0


# ============================================================================
# Whole checker, for short sequences
# ============================================================================

@dataclass
class Checker:
    partitions: list = field(default_factory=lambda: [Partition() for _ in range(LINKS)])
    merge: Merge = field(default_factory=Merge)
    directory: Directory = field(default_factory=Directory)

    def cycle(self, records):
        """records: {link: (m2s, s2m)} for one common cycle. Returns the
        verdicts that the merge can release afterwards."""
        for link in range(LINKS):
            m2s, s2m = records.get(link, (None, None))
            events = self.partitions[link].cycle(m2s, s2m)
            for event in events:
                for single in event.per_line():
                    self.merge.push(link, single)
            if not events:
                newest = self.partitions[link].newest_ts
                if newest is not None:
                    self.merge.push(link, Event(MARKER, newest, 0))
        return [self.directory.release(event) for event in self.merge.drain()]
