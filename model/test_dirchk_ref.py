# ============================================================================
# test_dirchk_ref.py       Cases of the reference model
# ============================================================================

import pytest

import dirchk_ref as ref
from dirchk_ref import Record, Event, Partition, Merge, Directory, Registers

BASE = 0x1_2345_6789
LINE0 = BASE << ref.INDEX_W


def req(ts, tag, line, snoop=ref.SNP_DATA, opcode=ref.MEM_RD):
    return Record(ts=ts, cls=ref.M2S_REQ, opcode=opcode, snoop=snoop, tag=tag, line=line)


def ndr(ts, tag, opcode):
    return Record(ts=ts, cls=ref.S2M_NDR, opcode=opcode, tag=tag)


def bisnp(ts, bitag, line, opcode=2):
    return Record(ts=ts, cls=ref.S2M_BISNP, opcode=opcode, bitag=bitag, line=line)


def birsp(ts, bitag, opcode=ref.BIRSP_I, low_addr=0):
    return Record(ts=ts, cls=ref.M2S_BIRSP, opcode=opcode, bitag=bitag, line=low_addr)


def rwd(ts, line, opcode=ref.MEM_WR, metafield=ref.META_STATE, metavalue=ref.META_INVALID):
    return Record(ts=ts, cls=ref.M2S_RWD, opcode=opcode, metafield=metafield,
                  metavalue=metavalue, line=line)


def idle(ts):
    return Record(ts=ts)


def kinds(events):
    return [event.kind for event in events]


def release(directory, link, kind, w, ts=100, line=None):
    if line is None:
        line = LINE0 | w
    return directory.release(Event(kind, ts, line, link))


def run_checker(steps, base=BASE):
    """Plays (link, record) steps one per cycle, 10 ticks apart, with Idle
    records on every other link, and returns the verdicts in release order."""
    checker = ref.Checker()
    checker.directory.set_window(base)
    verdicts = []
    ts = 0
    for link, record in steps:
        ts += 10
        record.ts = ts
        records = {other: (idle(ts), None) for other in range(ref.LINKS)}
        if record.cls in ref.M2S_CLASSES:
            records[link] = (record, None)
        else:
            records[link] = (idle(ts), record)
        verdicts += checker.cycle(records)
    ts += 10
    verdicts += checker.cycle({link: (idle(ts), None) for link in range(ref.LINKS)})
    return verdicts


def summary(verdicts):
    return [(v.kind, v.index, v.cls, v.other, v.flags) for v in verdicts]


# ============================================================================
# Timestamps
# ============================================================================

@pytest.mark.parametrize("a, b, older", [
    (1, 2, True),
    (2, 1, False),
    (5, 5, False),
    (ref.TS_MASK, 0, True),
    (0, ref.TS_MASK, False),
    (ref.TS_MASK - 10, 20, True),
    (0, (1 << 39) - 1, True),
    ((1 << 39) - 1, 0, False),
])
def test_ts_older(a, b, older):
    assert ref.ts_older(a, b) == older


def test_pair_ties_go_to_lower_link():
    assert ref.pair_before(7, 2, 7, 5)
    assert not ref.pair_before(7, 5, 7, 2)
    assert ref.pair_before(6, 7, 7, 0)


# ============================================================================
# Record format
# ============================================================================

def test_record_fields_positions():
    record = Record(ts=0x12_3456_789A, cls=6, opcode=0xA, snoop=3, metafield=3,
                    metavalue=2, tag=0xBEEF, bitag=0xABC, line=(1 << 45) | 0x155)
    value = record.pack()
    assert value & ref.TS_MASK == 0x12_3456_789A
    assert (value >> 40) & 0x7 == 6
    assert (value >> 43) & 0xF == 0xA
    assert (value >> 47) & 0x7 == 3
    assert (value >> 50) & 0x3 == 3
    assert (value >> 52) & 0x3 == 2
    assert (value >> 54) & 0xFFFF == 0xBEEF
    assert (value >> 70) & 0xFFF == 0xABC
    assert value >> 82 == (1 << 45) | 0x155
    assert value < 1 << 128
    assert Record.unpack(value) == record


def test_event_data_is_kind_ts_line():
    event = Event(ref.GRANT_E, 0xFF_0000_0001, (1 << 45) | 3)
    value = event.pack()
    assert value >> 86 == ref.GRANT_E
    assert (value >> 46) & ref.TS_MASK == 0xFF_0000_0001
    assert value & ((1 << 46) - 1) == (1 << 45) | 3
    assert value < 1 << 90


def test_event_kind_is_four_bits():
    marker = Event(ref.MARKER, ref.TS_MASK, 0).pack()
    assert marker >> 86 == 8
    assert marker < 1 << 90
    assert Event(ref.EVT_BIRSP_E, 1, 2).pack() >> 86 == 7
    assert ref.KIND_NAMES[ref.EVT_BIRSP_E] == "BIRSP_E"
    with pytest.raises(ValueError):
        Event(ref.BISNP, 1, 4, lines=(4, 5)).pack()


# ============================================================================
# Record to event
# ============================================================================

@pytest.mark.parametrize("stream, record, kind", [
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_INV, opcode=ref.MEM_RD), ref.REQ_E),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_INV, opcode=ref.MEM_INV), ref.REQ_E),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_NOOP, opcode=ref.MEM_CLN_EVCT), ref.EVICT),
    ("m2s", rwd(1, 0x40), ref.EVICT),
    ("m2s", rwd(1, 0x40, opcode=ref.MEM_WR_PTL), ref.EVICT),
    ("m2s", rwd(1, 0x40, metavalue=ref.META_SHARED), None),
    ("m2s", rwd(1, 0x40, metavalue=ref.META_ANY), None),
    ("m2s", rwd(1, 0x40, metafield=ref.META_NOOP), None),
    ("m2s", rwd(1, 0x40, opcode=ref.BI_CONFLICT), None),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_DATA), None),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_CUR), None),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_NOOP, opcode=ref.MEM_SPEC_RD), None),
    ("m2s", req(1, 1, 0x40, snoop=ref.SNP_INV, opcode=5), None),
    ("m2s", idle(1), None),
    ("m2s", Record(ts=1, cls=ref.S2M_BISNP, opcode=2, line=0x40), None),
    ("s2m", bisnp(1, 3, 0x40, opcode=0), ref.BISNP),
    ("s2m", bisnp(1, 3, 0x40, opcode=6), ref.BISNP),
    ("s2m", bisnp(1, 3, 0x40, opcode=3), None),
    ("s2m", Record(ts=1, cls=ref.S2M_DRS, line=0x40), None),
    ("s2m", req(1, 1, 0x40, snoop=ref.SNP_INV), None),
    ("s2m", Record(ts=1, cls=7, line=0x40), None),
])
def test_record_to_event(stream, record, kind):
    partition = Partition()
    events = partition.cycle(**{stream: record})
    assert kinds(events) == ([] if kind is None else [kind])
    if kind is not None:
        assert events[0].line == 0x40
        assert events[0].ts == 1


@pytest.mark.parametrize("opcode, kind", [
    (ref.CMP_S, ref.GRANT_S),
    (ref.CMP_E, ref.GRANT_E),
    (ref.CMP, None),
    (ref.CMP_M, None),
])
def test_completion_takes_line_from_tracker(opcode, kind):
    partition = Partition()
    partition.cycle(m2s=req(1, 0x77, 0x1234))
    events = partition.cycle(s2m=ndr(2, 0x77, opcode))
    assert kinds(events) == ([] if kind is None else [kind])
    if kind is not None:
        assert events[0].line == 0x1234
    assert partition.tracker_find(0x77) is None


@pytest.mark.parametrize("opcode, kind", [
    (ref.BIRSP_I, ref.EVT_BIRSP_I),
    (ref.BIRSP_I_BLK, ref.EVT_BIRSP_I),
    (ref.BIRSP_S, ref.EVT_BIRSP_S),
    (ref.BIRSP_S_BLK, ref.EVT_BIRSP_S),
    (ref.BIRSP_E, ref.EVT_BIRSP_E),
    (ref.BIRSP_E_BLK, ref.EVT_BIRSP_E),
])
def test_birsp_takes_line_from_bi_table(opcode, kind):
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 0x5A, 0x999))
    events = partition.cycle(m2s=birsp(2, 0x5A, opcode))
    assert kinds(events) == [kind]
    assert events[0].line == 0x999
    assert partition.bi_find(0x5A) is None


# ============================================================================
# Tracker and BI table rules
# ============================================================================

def test_tracker_allocates_lowest_free_entry():
    partition = Partition()
    for tag in range(3):
        partition.cycle(m2s=req(tag, tag, 0x100 + tag))
    partition.cycle(s2m=ndr(5, 1, ref.CMP))
    partition.cycle(m2s=req(6, 9, 0x200))
    assert partition.tracker_find(9) == 1


def test_tag_reuse_replaces_and_new_line_wins():
    partition = Partition()
    partition.cycle(m2s=req(1, 0x10, 0xA0))
    partition.cycle(m2s=req(2, 0x10, 0xB0, snoop=ref.SNP_INV))
    events = partition.cycle(s2m=ndr(3, 0x10, ref.CMP_E))
    assert partition.counters[ref.TAG_REUSE] == 1
    assert [(e.kind, e.line) for e in events] == [(ref.GRANT_E, 0xB0)]
    assert partition.cycle(s2m=ndr(4, 0x10, ref.CMP_E)) == []
    assert partition.counters[ref.UNMATCHED] == 1


def test_only_snpdata_and_snpinv_allocate():
    partition = Partition()
    for tag, snoop in enumerate((ref.SNP_NOOP, ref.SNP_CUR)):
        partition.cycle(m2s=req(tag, tag, 0x10, snoop=snoop, opcode=ref.MEM_SPEC_RD))
    assert all(entry is None for entry in partition.tracker)
    assert partition.cycle(s2m=ndr(9, 0, ref.CMP_S)) == []
    assert partition.counters[ref.UNMATCHED] == 1


def test_plain_cmp_without_entry_is_not_unmatched():
    partition = Partition()
    assert partition.cycle(s2m=ndr(1, 0x33, ref.CMP)) == []
    assert partition.cycle(s2m=ndr(2, 0x34, ref.CMP_M)) == []
    assert partition.counters[ref.UNMATCHED] == 0
    assert partition.cycle(s2m=ndr(3, 0x35, ref.CMP_E)) == []
    assert partition.counters[ref.UNMATCHED] == 1


def test_tracker_full_counts_untracked_and_unmatched():
    partition = Partition()
    for tag in range(ref.TRACKER_ENTRIES):
        partition.cycle(m2s=req(tag, tag, 0x40 + tag))
    partition.cycle(m2s=req(50, 0x99, 0x999))
    assert partition.counters[ref.UNTRACKED] == 1
    assert partition.cycle(s2m=ndr(51, 0x99, ref.CMP_S)) == []
    assert partition.counters[ref.UNMATCHED] == 1
    events = partition.cycle(s2m=ndr(52, 7, ref.CMP_S))
    assert [(e.kind, e.line) for e in events] == [(ref.GRANT_S, 0x47)]


def test_same_cycle_request_and_completion_match():
    partition = Partition()
    events = partition.cycle(m2s=req(3, 0x21, 0x5000, snoop=ref.SNP_INV),
                             s2m=ndr(3, 0x21, ref.CMP_E))
    assert [(e.kind, e.line) for e in events] == [(ref.REQ_E, 0x5000), (ref.GRANT_E, 0x5000)]
    assert partition.tracker_find(0x21) is None


def test_bi_table_full_still_makes_bisnp():
    partition = Partition()
    for bitag in range(ref.BI_ENTRIES):
        partition.cycle(s2m=bisnp(bitag, bitag, 0x300 + bitag))
    events = partition.cycle(s2m=bisnp(20, 0x80, 0x777))
    assert kinds(events) == [ref.BISNP]
    assert partition.counters[ref.BI_FULL] == 1
    assert partition.cycle(m2s=birsp(21, 0x80)) == []
    assert partition.counters[ref.BI_UNMATCHED] == 1


def test_bisnp_with_held_bitag_replaces_uncounted():
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 4, 0x10))
    partition.cycle(s2m=bisnp(2, 4, 0x20))
    events = partition.cycle(m2s=birsp(3, 4, ref.BIRSP_S))
    assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_S, 0x20)]
    assert partition.counters[ref.BI_FULL] == 0


def test_same_cycle_bisnp_and_birsp_match():
    partition = Partition()
    events = partition.cycle(m2s=birsp(8, 0x33), s2m=bisnp(8, 0x33, 0x4444))
    assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_I, 0x4444), (ref.BISNP, 0x4444)]
    assert partition.bi_find(0x33) is None


def test_cycle_orders_by_timestamp_m2s_first_on_tie():
    partition = Partition()
    partition.cycle(m2s=req(1, 0x1, 0x10))
    tie = partition.cycle(m2s=req(5, 9, 0x20, snoop=ref.SNP_INV), s2m=ndr(5, 0x1, ref.CMP_S))
    assert kinds(tie) == [ref.REQ_E, ref.GRANT_S]
    partition.cycle(m2s=req(6, 0x2, 0x30))
    older_s2m = partition.cycle(m2s=req(9, 10, 0x40, snoop=ref.SNP_INV), s2m=ndr(8, 0x2, ref.CMP_E))
    assert kinds(older_s2m) == [ref.GRANT_E, ref.REQ_E]


def test_order_break_counted_per_stream_and_passed_on():
    partition = Partition()
    partition.cycle(m2s=idle(100), s2m=bisnp(100, 1, 0x10))
    events = partition.cycle(m2s=idle(90), s2m=bisnp(95, 2, 0x20))
    assert kinds(events) == [ref.BISNP]
    assert partition.counters[ref.ORDER_M2S] == 1
    assert partition.counters[ref.ORDER_S2M] == 1
    partition.cycle(m2s=idle(100))
    assert partition.counters[ref.ORDER_M2S] == 1


def test_link_reset_clears_tables_and_counters():
    partition = Partition()
    partition.cycle(m2s=req(1, 0x5, 0x10))
    partition.cycle(s2m=ndr(2, 0x6, ref.CMP))
    partition.reset()
    assert partition.counters == [0] * ref.COUNTERS
    assert partition.cycle(s2m=ndr(3, 0x5, ref.CMP_E)) == []


# ============================================================================
# Merge order
# ============================================================================

def test_merge_waits_for_every_live_link():
    merge = Merge(links=3)
    merge.push(0, Event(ref.EVICT, 10, 1))
    merge.push(1, Event(ref.MARKER, 12, 0))
    assert merge.pop() is None
    merge.push(2, Event(ref.MARKER, 10, 0))
    assert merge.pop().link == 0


def test_merge_equal_timestamp_needs_higher_link():
    merge = Merge(links=2)
    merge.push(1, Event(ref.EVICT, 10, 1))
    merge.push(0, Event(ref.MARKER, 10, 0))
    assert merge.pop() is None
    merge.push(0, Event(ref.MARKER, 11, 0))
    assert merge.pop().link == 1


def test_merge_releases_in_timestamp_then_link_order():
    merge = Merge(links=4)
    for link, ts in ((3, 5), (1, 5), (2, 4), (0, 6)):
        merge.push(link, Event(ref.EVICT, ts, link))
    for link in range(4):
        merge.push(link, Event(ref.MARKER, 50, 0))
    assert [(e.ts, e.link) for e in merge.drain()] == [(4, 2), (5, 1), (5, 3), (6, 0)]


def test_merge_skips_absent_link():
    merge = Merge(links=2)
    merge.push(0, Event(ref.EVICT, 10, 1))
    assert merge.pop() is None
    merge.set_live(1, False)
    assert merge.pop().link == 0


def test_merge_across_timestamp_wrap():
    merge = Merge(links=2)
    merge.push(0, Event(ref.EVICT, 3, 0))
    merge.push(1, Event(ref.EVICT, ref.TS_MASK - 1, 1))
    merge.push(0, Event(ref.MARKER, 9, 0))
    merge.push(1, Event(ref.MARKER, 9, 0))
    assert [e.link for e in merge.drain()] == [1, 0]


# ============================================================================
# Directory rules
# ============================================================================

def test_index_split():
    assert ref.split_index(0x010) == {"bank": 0, "dir_slot": 0, "dir_sram": 1,
                                      "dir_word": 0, "pend_slot": 4, "pend_word": 0}
    parts = ref.split_index(0x1FFF)
    assert parts == {"bank": 3, "dir_slot": 3, "dir_sram": 1, "dir_word": 0xFF,
                     "pend_slot": 0xF, "pend_word": 0x7F}


def test_req_e_competing_and_pending():
    directory = Directory(BASE)
    assert release(directory, 1, ref.REQ_E, 5).flags == 0
    assert release(directory, 1, ref.REQ_E, 5).flags == 0
    assert release(directory, 2, ref.REQ_E, 5).flags == ref.FLAG_COMPETING
    assert directory.pend_host[5] == 1


def test_grant_e_rules():
    directory = Directory(BASE)
    release(directory, 3, ref.REQ_E, 9)
    release(directory, 6, ref.GRANT_S, 9)
    release(directory, 2, ref.GRANT_S, 9)
    verdict = release(directory, 3, ref.GRANT_E, 9)
    assert (verdict.cls, verdict.other, verdict.flags) == (ref.VIOL_E_SHARED, 2, 0)
    assert directory.sharers[9] == 1 << 3 and directory.exclusive[9]
    assert not directory.pend_valid[9]
    verdict = release(directory, 3, ref.GRANT_E, 9)
    assert (verdict.cls, verdict.flags) == (ref.VIOL_NONE, ref.FLAG_UNSOLICITED)


def test_grant_e_keeps_other_hosts_pending_request():
    directory = Directory(BASE)
    release(directory, 4, ref.REQ_E, 2)
    verdict = release(directory, 5, ref.GRANT_E, 2)
    assert verdict.flags == ref.FLAG_UNSOLICITED
    assert directory.pend_valid[2] and directory.pend_host[2] == 4


def test_grant_s_rules():
    directory = Directory(BASE)
    release(directory, 4, ref.GRANT_E, 7)
    verdict = release(directory, 4, ref.GRANT_S, 7)
    assert verdict.cls == ref.VIOL_NONE
    release(directory, 4, ref.GRANT_E, 7)
    verdict = release(directory, 1, ref.GRANT_S, 7)
    assert (verdict.cls, verdict.other) == (ref.VIOL_S_OWNED, 4)
    assert directory.sharers[7] == (1 << 4) | (1 << 1) and not directory.exclusive[7]
    assert release(directory, 0, ref.GRANT_S, 7).cls == ref.VIOL_NONE


def test_bisnp_and_birsp_rules():
    directory = Directory(BASE)
    assert release(directory, 2, ref.BISNP, 3).flags == ref.FLAG_NOT_SHARER
    release(directory, 5, ref.GRANT_E, 3)
    assert release(directory, 5, ref.BISNP, 3).flags == 0
    assert directory.pend_inv[3] == (1 << 2) | (1 << 5)
    assert release(directory, 5, ref.EVT_BIRSP_S, 3).flags == 0
    assert directory.sharers[3] == 1 << 5 and not directory.exclusive[3]
    assert release(directory, 5, ref.EVT_BIRSP_S, 3).flags == ref.FLAG_NO_SNOOP
    assert release(directory, 2, ref.EVT_BIRSP_I, 3).flags == 0
    assert directory.pend_inv[3] == 0


def test_birsp_i_from_owner_clears_exclusive():
    directory = Directory(BASE)
    release(directory, 6, ref.GRANT_E, 11)
    release(directory, 6, ref.BISNP, 11)
    assert release(directory, 6, ref.EVT_BIRSP_I, 11).flags == 0
    assert directory.sharers[11] == 0 and not directory.exclusive[11]
    assert release(directory, 1, ref.GRANT_E, 11).cls == ref.VIOL_NONE


def test_birsp_s_from_non_owner_keeps_exclusive():
    directory = Directory(BASE)
    release(directory, 6, ref.GRANT_E, 11)
    verdict = release(directory, 2, ref.EVT_BIRSP_S, 11)
    assert verdict.flags == ref.FLAG_NO_SNOOP
    assert directory.exclusive[11] and directory.sharers[11] == 1 << 6
    assert release(directory, 1, ref.GRANT_S, 11).other == 6
    release(directory, 6, ref.GRANT_E, 11)
    release(directory, 6, ref.BISNP, 11)
    assert release(directory, 6, ref.EVT_BIRSP_S, 11).flags == 0
    assert not directory.exclusive[11] and directory.sharers[11] == 1 << 6


def test_birsp_e_removes_pending_only():
    directory = Directory(BASE)
    release(directory, 6, ref.GRANT_E, 12)
    release(directory, 6, ref.BISNP, 12)
    verdict = release(directory, 6, ref.EVT_BIRSP_E, 12)
    assert (verdict.kind, verdict.cls, verdict.flags) == (7, ref.VIOL_NONE, 0)
    assert directory.exclusive[12] and directory.sharers[12] == 1 << 6
    assert directory.pend_inv[12] == 0
    assert release(directory, 6, ref.EVT_BIRSP_E, 12).flags == ref.FLAG_NO_SNOOP
    assert directory.exclusive[12] and directory.sharers[12] == 1 << 6
    verdict = release(directory, 1, ref.GRANT_S, 12)
    assert (verdict.cls, verdict.other) == (ref.VIOL_S_OWNED, 6)


def test_evict_rules():
    directory = Directory(BASE)
    release(directory, 1, ref.GRANT_S, 4)
    release(directory, 2, ref.GRANT_S, 4)
    verdict = release(directory, 1, ref.EVICT, 4)
    assert (verdict.cls, verdict.flags) == (ref.VIOL_NONE, 0)
    assert directory.sharers[4] == 1 << 2
    release(directory, 2, ref.EVICT, 4)
    release(directory, 3, ref.GRANT_E, 4)
    release(directory, 5, ref.EVICT, 4)
    assert directory.exclusive[4]
    release(directory, 3, ref.EVICT, 4)
    assert not directory.exclusive[4] and directory.sharers[4] == 0


def test_e_shared_reports_lowest_other_host():
    directory = Directory(BASE)
    for host in (7, 5, 3):
        release(directory, host, ref.GRANT_S, 0)
    verdict = release(directory, 1, ref.GRANT_E, 0)
    assert (verdict.cls, verdict.other) == (ref.VIOL_E_SHARED, 3)


def test_outside_window_is_flagged_and_changes_nothing():
    directory = Directory(BASE)
    outside = (BASE + 1) << ref.INDEX_W | 0x10
    verdict = directory.release(Event(ref.GRANT_E, 1, outside, 2))
    assert (verdict.cls, verdict.flags, verdict.index) == (0, ref.FLAG_OUTSIDE, 0x10)
    assert directory.sharers[0x10] == 0


def test_late_event_is_flagged_and_changes_nothing():
    directory = Directory(BASE)
    release(directory, 1, ref.GRANT_S, 0x20, ts=500)
    verdict = release(directory, 2, ref.GRANT_E, 0x20, ts=499)
    assert (verdict.cls, verdict.flags) == (0, ref.FLAG_LATE)
    assert directory.sharers[0x20] == 1 << 1
    outside = 5 << ref.INDEX_W
    verdict = directory.release(Event(ref.EVICT, 400, outside, 3))
    assert verdict.flags == ref.FLAG_LATE | ref.FLAG_OUTSIDE


def test_late_reference_is_newest_released():
    directory = Directory(BASE)
    release(directory, 0, ref.EVICT, 1, ts=1000)
    assert release(directory, 1, ref.EVICT, 1, ts=50).flags == ref.FLAG_LATE
    assert release(directory, 1, ref.EVICT, 1, ts=60).flags == ref.FLAG_LATE
    assert release(directory, 1, ref.EVICT, 1, ts=1000).flags == 0


def test_equal_timestamp_is_not_late():
    directory = Directory(BASE)
    release(directory, 5, ref.EVICT, 1, ts=70)
    assert release(directory, 2, ref.EVICT, 1, ts=70).flags == 0


def test_wrap_is_not_late():
    directory = Directory(BASE)
    release(directory, 0, ref.GRANT_S, 1, ts=ref.TS_MASK)
    verdict = release(directory, 1, ref.GRANT_S, 1, ts=2)
    assert verdict.flags == 0
    assert directory.sharers[1] == 0b11


def test_log_entry_format():
    verdict = ref.Verdict(link=5, kind=ref.GRANT_E, ts=0xAB_CDEF_0123, index=0x1ABC,
                          cls=ref.VIOL_E_SHARED, other=6)
    entry = ref.log_entry(verdict)
    assert entry & ref.TS_MASK == 0xAB_CDEF_0123
    assert (entry >> 40) & 0x1FFF == 0x1ABC
    assert (entry >> 53) & 0x7 == 5
    assert (entry >> 56) & 0x3 == 1
    assert (entry >> 58) & 0x7 == 6
    assert entry >> 61 == 0


# ============================================================================
# Register map
# ============================================================================

def make_registers():
    directory = Directory(0)
    partitions = [Partition() for _ in range(ref.LINKS)]
    return Registers(directory, partitions), directory, partitions


def test_register_window_write_and_alias():
    registers, directory, _ = make_registers()
    assert registers.access(0x000, write=True, data=0x89AB_CDEF) == (ref.OKAY, 0)
    assert registers.access(0x004, write=True, data=0xFFFF_FFFF) == (ref.OKAY, 0)
    assert directory.base == (1 << 32) | 0x89AB_CDEF
    assert registers.access(0xABCD_E000) == (ref.OKAY, 0x89AB_CDEF)
    assert registers.access(0x004) == (ref.OKAY, 1)


@pytest.mark.parametrize("address, write, size", [
    (0x014, False, 2),
    (0x0FC, False, 2),
    (0x11C, False, 2),
    (0x200, False, 2),
    (0x7FC, False, 2),
    (0x00C, True, 2),
    (0x010, True, 2),
    (0x100, True, 2),
    (0x800, True, 2),
    (0x000, False, 1),
    (0x000, True, 0),
    (0x010, False, 3),
])
def test_register_errors(address, write, size):
    registers, _, _ = make_registers()
    assert registers.access(address, write=write, size=size)[0] == ref.ERROR


def test_core_domain_registers_error_in_core_reset():
    registers, _, _ = make_registers()
    registers.core_in_reset = True
    for address in (0x00C, 0x010, 0x800, 0xFFC):
        assert registers.access(address)[0] == ref.ERROR
    assert registers.access(0x000)[0] == ref.OKAY


def test_link_counters_error_while_link_not_live():
    registers, _, partitions = make_registers()
    partitions[3].count(ref.UNMATCHED, 2)
    assert registers.access(0x100 + 3 * 0x20 + 0x8) == (ref.OKAY, 2)
    registers.link_live[3] = False
    assert registers.access(0x100 + 3 * 0x20 + 0x8)[0] == ref.ERROR
    assert registers.access(0x100 + 2 * 0x20 + 0x8) == (ref.OKAY, 0)


def test_status_shows_sweep_and_live_links():
    registers, _, _ = make_registers()
    registers.sweep_running = True
    registers.link_live[6] = False
    assert registers.access(0x00C) == (ref.OKAY, 1 | 0xBF << 8)


# ============================================================================
# Review cases
# ============================================================================

def test_dr1_busy_link_released_by_idle_markers():
    """Seven links send only Idle records; link 0 makes one event per cycle.
    Markers alone must let every event go, so nothing waits on a full FIFO."""
    checker = ref.Checker()
    checker.directory.set_window(BASE)
    released = []
    for cycle in range(1, 200):
        records = {link: (idle(cycle), None) for link in range(1, 8)}
        records[0] = (req(cycle, 0, LINE0 | cycle % 64, snoop=ref.SNP_NOOP,
                          opcode=ref.MEM_CLN_EVCT), None)
        released += checker.cycle(records)
    assert [v.ts for v in released] == list(range(1, 200))
    assert all(v.flags == 0 for v in released)


def test_dr2_write_back_then_grant_s_is_legal():
    partition = Partition()
    directory = Directory(BASE)
    line = LINE0 | 0x40
    events = []
    events += [(1, e) for e in Partition.cycle(partition, m2s=req(1, 0x1, line, snoop=ref.SNP_INV))]
    events += [(1, e) for e in Partition.cycle(partition, s2m=ndr(2, 0x1, ref.CMP_E))]
    events += [(1, e) for e in Partition.cycle(partition, m2s=rwd(3, line))]
    other = Partition()
    events += [(2, e) for e in other.cycle(m2s=req(4, 0x2, line))]
    events += [(2, e) for e in other.cycle(s2m=ndr(5, 0x2, ref.CMP_S))]
    verdicts = []
    for link, event in events:
        event.link = link
        verdicts.append(directory.release(event))
    assert [v.kind for v in verdicts] == [ref.REQ_E, ref.GRANT_E, ref.EVICT, ref.GRANT_S]
    assert all(v.cls == ref.VIOL_NONE for v in verdicts)


def test_dr2_clean_evict_then_grant_e_is_legal():
    directory = Directory(BASE)
    release(directory, 1, ref.GRANT_S, 0x41)
    release(directory, 1, ref.EVICT, 0x41)
    release(directory, 2, ref.REQ_E, 0x41)
    verdict = release(directory, 2, ref.GRANT_E, 0x41)
    assert (verdict.cls, verdict.flags) == (ref.VIOL_NONE, 0)


def test_dr2_write_back_that_keeps_the_line_is_no_evict():
    directory = Directory(BASE)
    partition = Partition()
    assert partition.cycle(m2s=rwd(1, LINE0, metavalue=ref.META_SHARED)) == []
    release(directory, 1, ref.GRANT_E, 0)
    assert release(directory, 2, ref.GRANT_S, 0).cls == ref.VIOL_S_OWNED


def test_dr3_flood_without_grants_leaves_tracker_free():
    partition = Partition()
    tag = 0
    for cycle in range(60):
        partition.cycle(m2s=req(cycle, tag, 0x80, snoop=ref.SNP_NOOP, opcode=ref.MEM_SPEC_RD))
        tag += 1
    for cycle in range(60, 120):
        partition.cycle(m2s=req(cycle, tag, 0x80, snoop=ref.SNP_DATA))
        partition.cycle(s2m=ndr(cycle, tag, ref.CMP))
        tag += 1
    grants = []
    for index in range(ref.TRACKER_ENTRIES):
        partition.cycle(m2s=req(200 + index, 0x1000 + index, 0x100 + index, snoop=ref.SNP_INV))
    for index in range(ref.TRACKER_ENTRIES):
        grants += partition.cycle(s2m=ndr(300 + index, 0x1000 + index, ref.CMP_E))
    assert [e.line for e in grants] == [0x100 + i for i in range(ref.TRACKER_ENTRIES)]
    assert partition.counters[ref.UNTRACKED] == 0
    assert partition.counters[ref.UNMATCHED] == 0


def test_dr4_window_write_clears_directory():
    directory = Directory(BASE)
    release(directory, 2, ref.GRANT_E, 0x010)
    directory.set_window(BASE + 1)
    new_line = (BASE + 1) << ref.INDEX_W
    directory.release(Event(ref.EVICT, 200, new_line | 0x01C, 5))
    verdict = directory.release(Event(ref.GRANT_S, 201, new_line | 0x010, 3))
    assert verdict.cls == ref.VIOL_NONE
    assert directory.sharers[0x010] == 1 << 3


def test_dr4_same_base_rewrite_still_clears():
    registers, directory, _ = make_registers()
    registers.access(0x000, write=True, data=BASE & 0xFFFF_FFFF)
    registers.access(0x004, write=True, data=BASE >> 32)
    release(directory, 2, ref.GRANT_E, 0x010)
    registers.access(0x000, write=True, data=BASE & 0xFFFF_FFFF)
    assert release(directory, 3, ref.GRANT_S, 0x010).cls == ref.VIOL_NONE


def test_dr5_two_event_drop_counts_each_slot():
    registers, _, partitions = make_registers()
    partition = partitions[4]
    events = partition.cycle(m2s=req(1, 1, 0x40, snoop=ref.SNP_INV), s2m=bisnp(1, 1, 0x80))
    partition.drop(events)
    partition.drop(partition.cycle(m2s=rwd(2, 0x40)))
    assert partition.counters[ref.DROP_SLOT0] == 2
    assert partition.counters[ref.DROP_SLOT1] == 1
    assert registers.access(0x100 + 4 * 0x20) == (ref.OKAY, 3)


def test_dr7_first_256_violations_logged():
    directory = Directory(BASE)
    for w in range(300):
        release(directory, 1, ref.GRANT_E, w, ts=w)
    for w in range(300):
        verdict = release(directory, 2, ref.GRANT_S, w, ts=1000 + w)
        assert verdict.cls == ref.VIOL_S_OWNED
    assert directory.log_count == 300
    assert len(directory.log_entries) == 256
    assert (directory.log_entries[255] >> 40) & 0x1FFF == 255
    registers = Registers(directory, [Partition() for _ in range(ref.LINKS)])
    assert registers.access(0x800 + 8 * 255 + 4)[1] == (255 << 8) | (2 << 21) | (2 << 24) | (1 << 26)
    directory.clear_log()
    assert registers.access(0x010) == (ref.OKAY, 0)
    assert registers.access(0x800) == (ref.OKAY, 0)


@pytest.mark.parametrize("second_w", [0x010, 0x014])
def test_forward_grant_s_then_grant_e_same_word(second_w):
    """GRANT_S to host 1 and GRANT_E to host 2 on one directory word: the
    second event sees the first one's update whatever their spacing."""
    directory = Directory(BASE)
    release(directory, 1, ref.GRANT_S, 0x010, ts=10)
    verdict = release(directory, 2, ref.GRANT_E, second_w, ts=11)
    if second_w == 0x010:
        assert (verdict.cls, verdict.other) == (ref.VIOL_E_SHARED, 1)
    else:
        assert verdict.cls == ref.VIOL_NONE
    probe = release(directory, 3, ref.GRANT_E, 0x010, ts=20)
    if second_w == 0x010:
        assert (probe.cls, probe.other) == (ref.VIOL_E_SHARED, 2)
    else:
        assert (probe.cls, probe.other) == (ref.VIOL_E_SHARED, 1)
        probe = release(directory, 4, ref.GRANT_S, second_w, ts=21)
        assert (probe.cls, probe.other) == (ref.VIOL_S_OWNED, 2)


# ============================================================================
# Block back-invalidates in the partition
# ============================================================================

GROUP = 0x5550


@pytest.mark.parametrize("code, lines", [
    (0b01, (0, 1)),
    (0b10, (2, 3)),
    (0b11, (0, 1, 2, 3)),
])
def test_block_bisnp_makes_one_event_per_line(code, lines):
    line = LINE0 | 0x40 | code
    verdicts = run_checker([(3, bisnp(0, 9, line, ref.BISNP_INV_BLK))])
    assert summary(verdicts) == [(ref.BISNP, 0x40 | low, 0, 0, ref.FLAG_NOT_SHARER)
                                 for low in lines]
    assert len({v.ts for v in verdicts}) == 1


def test_block_code_00_is_taken_as_a_line_bisnp():
    partition = Partition()
    events = partition.cycle(s2m=bisnp(1, 7, GROUP, ref.BISNP_DATA_BLK))
    assert [(e.kind, e.line) for e in events] == [(ref.BISNP, GROUP)]
    events = partition.cycle(m2s=birsp(2, 7, ref.BIRSP_S, low_addr=1))
    assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_S, GROUP)]
    assert partition.bi_find(7) is None
    partition.cycle(s2m=bisnp(3, 9, GROUP, ref.BISNP_CUR_BLK))
    events = partition.cycle(m2s=birsp(4, 9, ref.BIRSP_I_BLK))
    assert [(e.kind, e.lines) for e in events] == [(ref.EVT_BIRSP_I, (GROUP,))]

    # code 01 makes a block entry, which takes only its pending lines
    partition.cycle(s2m=bisnp(5, 8, GROUP | 1, ref.BISNP_DATA_BLK))
    assert partition.cycle(m2s=birsp(6, 8, ref.BIRSP_S, low_addr=2)) == []
    assert partition.counters[ref.BI_UNMATCHED] == 1


@pytest.mark.parametrize("opcode, kind", [
    (ref.BIRSP_I_BLK, ref.EVT_BIRSP_I),
    (ref.BIRSP_S_BLK, ref.EVT_BIRSP_S),
    (ref.BIRSP_E_BLK, ref.EVT_BIRSP_E),
])
def test_block_answer_covers_the_pending_lines(opcode, kind):
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 0x21, GROUP | 3, ref.BISNP_CUR_BLK))
    events = partition.cycle(m2s=birsp(2, 0x21, ref.BIRSP_I, low_addr=2))
    assert [(e.kind, e.lines) for e in events] == [(ref.EVT_BIRSP_I, (GROUP | 2,))]
    events = partition.cycle(m2s=birsp(3, 0x21, opcode, low_addr=2))
    assert [(e.kind, e.lines) for e in events] == [(kind, (GROUP, GROUP | 1, GROUP | 3))]
    assert partition.bi_find(0x21) is None
    assert partition.cycle(m2s=birsp(4, 0x21, opcode)) == []
    assert partition.counters[ref.BI_UNMATCHED] == 1


@pytest.mark.parametrize("code, order", [
    (0b11, (2, 0, 3, 1)),
    (0b11, (3, 2, 1, 0)),
    (0b10, (3, 2)),
    (0b01, (0, 1)),
])
def test_line_answers_in_any_order_free_after_the_last(code, order):
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 0x40, GROUP | code, ref.BISNP_INV_BLK))
    for step, low in enumerate(order):
        assert partition.bi_find(0x40) is not None
        events = partition.cycle(m2s=birsp(2 + step, 0x40, ref.BIRSP_I, low_addr=low))
        assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_I, GROUP | low)]
    assert partition.bi_find(0x40) is None
    assert partition.counters[ref.BI_UNMATCHED] == 0


def test_low_addr_that_is_not_pending_is_unmatched():
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 0x3, GROUP | 1, ref.BISNP_INV_BLK))
    assert partition.cycle(m2s=birsp(2, 0x3, ref.BIRSP_I, low_addr=2)) == []
    assert partition.counters[ref.BI_UNMATCHED] == 1
    assert partition.bi_table[partition.bi_find(0x3)]["pending"] == {GROUP, GROUP | 1}
    events = partition.cycle(m2s=birsp(3, 0x3, ref.BIRSP_I, low_addr=0))
    assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_I, GROUP)]
    assert partition.cycle(m2s=birsp(4, 0x3, ref.BIRSP_E, low_addr=0)) == []
    assert partition.counters[ref.BI_UNMATCHED] == 2
    events = partition.cycle(m2s=birsp(5, 0x3, ref.BIRSP_E, low_addr=1))
    assert [(e.kind, e.line) for e in events] == [(ref.EVT_BIRSP_E, GROUP | 1)]
    assert partition.bi_find(0x3) is None


@pytest.mark.parametrize("code, answer, low, birsp_lines, left", [
    (0b10, ref.BIRSP_S, 3, (3,), {2}),
    (0b11, ref.BIRSP_S_BLK, 0, (0, 1, 2, 3), None),
    (0b01, ref.BIRSP_S, 2, None, {0, 1}),
])
def test_same_cycle_block_allocation_and_match(code, answer, low, birsp_lines, left):
    partition = Partition()
    events = partition.cycle(m2s=birsp(6, 0x11, answer, low_addr=low),
                             s2m=bisnp(6, 0x11, GROUP | code, ref.BISNP_DATA_BLK))
    snooped = tuple(GROUP | k for k in ref.BLOCK_LINES[code])
    expected = [(ref.BISNP, snooped)]
    if birsp_lines is not None:
        expected.insert(0, (ref.EVT_BIRSP_S, tuple(GROUP | k for k in birsp_lines)))
    assert [(e.kind, e.lines) for e in events] == expected
    held = partition.bi_find(0x11)
    if left is None:
        assert held is None
    else:
        assert partition.bi_table[held]["pending"] == {GROUP | k for k in left}
    assert partition.counters[ref.BI_UNMATCHED] == (1 if birsp_lines is None else 0)


def test_block_bisnp_finds_table_full_while_last_line_is_answered():
    partition = Partition()
    partition.cycle(s2m=bisnp(1, 0, GROUP | 0b10, ref.BISNP_INV_BLK))
    for bitag in range(1, ref.BI_ENTRIES):
        partition.cycle(s2m=bisnp(1 + bitag, bitag, 0x300 + bitag))
    partition.cycle(m2s=birsp(20, 0, ref.BIRSP_I, low_addr=2))
    events = partition.cycle(m2s=birsp(21, 0, ref.BIRSP_I, low_addr=3),
                             s2m=bisnp(21, 0x80, 0x1000 | 0b11, ref.BISNP_INV_BLK))
    assert [(e.kind, e.lines) for e in events] == [
        (ref.EVT_BIRSP_I, (GROUP | 3,)), (ref.BISNP, (0x1000, 0x1001, 0x1002, 0x1003))]
    assert partition.counters[ref.BI_FULL] == 1
    assert partition.bi_find(0) is None and partition.bi_find(0x80) is None


def test_event_of_several_lines_is_dropped_once():
    partition = Partition()
    events = partition.cycle(m2s=req(1, 1, 0x40, snoop=ref.SNP_INV),
                             s2m=bisnp(1, 1, GROUP | 0b11, ref.BISNP_INV_BLK))
    assert [len(e.per_line()) for e in events] == [1, 4]
    partition.drop(events)
    assert partition.counters[ref.DROP_SLOT0] == 1
    assert partition.counters[ref.DROP_SLOT1] == 1


# ============================================================================
# Back-invalidate cases through the whole checker
# ============================================================================

@pytest.mark.parametrize("snoop, answer, w", [
    (ref.BISNP_CUR, ref.BIRSP_E, 0x00B),
    (ref.BISNP_CUR, ref.BIRSP_E_BLK, 0x00B),
    (ref.BISNP_CUR_BLK, ref.BIRSP_E_BLK, 0x00B),
    (ref.BISNP_CUR_BLK, ref.BIRSP_E, 0x00B),
    (ref.BISNP_CUR_BLK, ref.BIRSP_E, 0x009),
])
def test_birsp_e_keeps_the_owner(snoop, answer, w):
    """Host 4 owns the line and answers a BISnp with BIRspE, so a later Cmp-S
    to host 1 is S_OWNED."""
    line = LINE0 | w
    verdicts = run_checker([
        (4, req(0, 0x1, line, snoop=ref.SNP_INV)),
        (4, ndr(0, 0x1, ref.CMP_E)),
        (4, bisnp(0, 0x5, line, snoop)),
        (4, birsp(0, 0x5, answer, low_addr=w & 0x3)),
        (1, req(0, 0x2, line)),
        (1, ndr(0, 0x2, ref.CMP_S)),
    ])
    last = verdicts[-1]
    assert (last.kind, last.index, last.cls, last.other) == (ref.GRANT_S, w, ref.VIOL_S_OWNED, 4)
    answers = [v for v in verdicts if v.kind == ref.EVT_BIRSP_E and v.index == w]
    assert len(answers) == 1 and answers[0].flags == 0


@pytest.mark.parametrize("snoop, answer, w", [
    (ref.BISNP_DATA, ref.BIRSP_S, 0x021),
    (ref.BISNP_DATA, ref.BIRSP_S_BLK, 0x021),
    (ref.BISNP_DATA_BLK, ref.BIRSP_S_BLK, 0x021),
    (ref.BISNP_DATA_BLK, ref.BIRSP_S, 0x021),
    (ref.BISNP_CUR_BLK, ref.BIRSP_S_BLK, 0x023),
])
def test_birsp_s_from_a_sharer_keeps_the_new_owner(snoop, answer, w):
    """Host 0 shares, is snooped, host 4 gets E before host 0 answers BIRspS:
    host 4 stays the owner."""
    line = LINE0 | w
    verdicts = run_checker([
        (0, req(0, 0x1, line)),
        (0, ndr(0, 0x1, ref.CMP_S)),
        (0, bisnp(0, 0x5, line, snoop)),
        (4, req(0, 0x2, line, snoop=ref.SNP_INV)),
        (4, ndr(0, 0x2, ref.CMP_E)),
        (0, birsp(0, 0x5, answer, low_addr=w & 0x3)),
        (1, req(0, 0x3, line)),
        (1, ndr(0, 0x3, ref.CMP_S)),
    ])
    on_line = [v for v in verdicts if v.index == w]
    grant_e = next(v for v in on_line if v.kind == ref.GRANT_E)
    assert (grant_e.cls, grant_e.other) == (ref.VIOL_E_SHARED, 0)
    last = on_line[-1]
    assert (last.kind, last.cls, last.other) == (ref.GRANT_S, ref.VIOL_S_OWNED, 4)
    answer_verdict = next(v for v in on_line if v.kind == ref.EVT_BIRSP_S)
    assert answer_verdict.flags == 0


@pytest.mark.parametrize("answers", [
    [(ref.BIRSP_I_BLK, 0)],
    [(ref.BIRSP_I, 0), (ref.BIRSP_I, 1)],
    [(ref.BIRSP_I, 1), (ref.BIRSP_I, 0)],
])
def test_block_snoop_of_shared_lines_frees_both(answers):
    """Window 0: host 3 shares 0x1D60 and 0x1D61 and answers a BISnpInvBlk
    with code 01, so a Cmp-E to host 7 on 0x1D60 is no violation."""
    steps = []
    for tag, line in ((1, 0x1D60), (2, 0x1D61)):
        steps += [(3, req(0, tag, line)), (3, ndr(0, tag, ref.CMP_S))]
    steps.append((3, bisnp(0, 0x44, 0x1D61, ref.BISNP_INV_BLK)))
    steps += [(3, birsp(0, 0x44, opcode, low_addr=low)) for opcode, low in answers]
    steps += [(7, req(0, 9, 0x1D60, snoop=ref.SNP_INV)), (7, ndr(0, 9, ref.CMP_E))]
    verdicts = run_checker(steps, base=0)
    assert summary(verdicts[-1:]) == [(ref.GRANT_E, 0x1D60, ref.VIOL_NONE, 0, 0)]
    answered = [0x1D60, 0x1D61] if len(answers) == 1 else [0x1D60 | low for _, low in answers]
    snoops = [(v.kind, v.index, v.flags) for v in verdicts
              if v.kind in (ref.BISNP, ref.EVT_BIRSP_I)]
    assert snoops == ([(ref.BISNP, 0x1D60, 0), (ref.BISNP, 0x1D61, 0)]
                      + [(ref.EVT_BIRSP_I, line, 0) for line in answered])


def test_block_snoop_verdicts_per_line():
    """Host 3 shares lines 1 and 3 of a group and is snooped on all four:
    each line gets its own verdict."""
    group = LINE0 | 0x60
    steps = []
    for tag, low in ((1, 1), (2, 3)):
        steps += [(3, req(0, tag, group | low)), (3, ndr(0, tag, ref.CMP_S))]
    steps.append((3, bisnp(0, 0x9, group | 0b11, ref.BISNP_INV_BLK)))
    steps.append((3, birsp(0, 0x9, ref.BIRSP_I_BLK)))
    verdicts = run_checker(steps)
    snoops = [(v.kind, v.index, v.flags) for v in verdicts[2:]]
    assert snoops[:4] == [(ref.BISNP, 0x60, ref.FLAG_NOT_SHARER), (ref.BISNP, 0x61, 0),
                          (ref.BISNP, 0x62, ref.FLAG_NOT_SHARER), (ref.BISNP, 0x63, 0)]
    assert snoops[4:] == [(ref.EVT_BIRSP_I, 0x60 | low, 0) for low in range(4)]
