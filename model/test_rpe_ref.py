import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from rpe_ref import (ABORTED, BOUNDS_ERR, HOST_ERR, KEY_MISS, OK, PAGE_LARGE, PAGE_SMALL, PD_ERR,
                     RIGHTS_ERR, XLT_FAIL, Frame, KeyEntry, Mapping, Reference, State, StrayCount,
                     key_status, place, qp_hash, zero_length_at_host_reset)

BASE = 0x4000_0000


def state_with_region(length=8 * PAGE_SMALL, pd=1, rights=1):
    state = State()
    state.keys.write(KeyEntry(0x55, BASE, length, pd, rights), 0)
    for page in range(length // PAGE_SMALL + 1):
        state.pages.map(pd, BASE + page * PAGE_SMALL, Mapping(0x10_0000_0000 + page * 3 * PAGE_SMALL))
    return state


def frame(va, length, rkey=0x55, pd=1, qp=7, fid=1):
    return Frame(fid, qp, pd, fid & 0xFF, va, rkey, length)


def test_hash_folds_four_groups():
    assert qp_hash(0x005) == qp_hash(0x044) == 5
    assert qp_hash(0xFFFFFF) == 0
    assert qp_hash(0x041041) == 0


def test_key_checks_in_order():
    state = state_with_region()
    assert key_status(state, frame(BASE, 64)) == OK
    assert key_status(state, frame(BASE, 64, rkey=0xD5)) == KEY_MISS
    assert key_status(state, frame(BASE, 64, pd=2)) == PD_ERR
    state.keys.write(KeyEntry(0x56, BASE, PAGE_SMALL, 1, rights=0xE), 0)
    assert key_status(state, frame(BASE, 64, rkey=0x56)) == RIGHTS_ERR
    state.keys.write(KeyEntry(0x57, BASE, PAGE_SMALL, 2, rights=0), 0)
    assert key_status(state, frame(BASE, 64, rkey=0x57)) == PD_ERR


def test_bounds_edges():
    state = state_with_region()
    end = BASE + 8 * PAGE_SMALL
    assert key_status(state, frame(end - 16, 16)) == OK
    assert key_status(state, frame(end - 16, 17)) == BOUNDS_ERR
    assert key_status(state, frame(end, 0)) == OK
    assert key_status(state, frame(end + 1, 0)) == BOUNDS_ERR
    assert key_status(state, frame(BASE - 1, 0)) == BOUNDS_ERR
    assert key_status(state_with_region(length=16), frame(BASE, 32)) == BOUNDS_ERR


def test_region_at_top_of_address_space():
    state = State()
    top = (1 << 64) - 2 * PAGE_SMALL
    state.keys.write(KeyEntry(0x5A, top, 2 * PAGE_SMALL, 1), 0)
    assert key_status(state, frame(top + PAGE_SMALL, 4096, rkey=0x5A)) == OK
    assert key_status(state, frame(top + PAGE_SMALL + 1, 4096, rkey=0x5A)) == BOUNDS_ERR


def test_lowest_way_wins_and_removal():
    state = State()
    state.keys.write(KeyEntry(0x159, BASE, PAGE_SMALL, 9), 2)
    state.keys.write(KeyEntry(0x159, BASE, PAGE_SMALL, 1), 1)
    assert state.keys.lookup(0x159).pd == 1
    state.keys.write(KeyEntry(0x159, BASE, PAGE_SMALL, 1, valid=False), 1)
    assert state.keys.lookup(0x159).pd == 9


def test_split_frame_and_failed_next_page():
    state = state_with_region()
    outcome = place(state, frame(BASE + PAGE_SMALL - 100, 300))
    assert outcome.status == OK
    assert [s[1] for s in outcome.segments] == [100, 200]
    assert outcome.segments[1][2] == 100

    state.pages.map(1, BASE + 2 * PAGE_SMALL, Mapping(0, fail=True))
    outcome = place(state, frame(BASE + 2 * PAGE_SMALL - 100, 300))
    assert outcome.status == XLT_FAIL
    assert len(outcome.segments) == 1 and outcome.segments[0][1] == 100


def test_small_page_into_large_page():
    state = State()
    va = 3 * PAGE_LARGE - 64
    state.keys.write(KeyEntry(0x60, 0, 1 << 40, 1), 0)
    state.pages.map(1, va, Mapping(0x5000))
    state.pages.map(1, 3 * PAGE_LARGE, Mapping(0x40_0000_0000, PAGE_LARGE))
    outcome = place(state, frame(va, 128, rkey=0x60))
    assert outcome.segments == [(0x5000 + 0xFC0, 64, 0), (0x40_0000_0000, 64, 64)]


def test_host_error_makes_the_frame_optional():
    state = state_with_region()
    bad = state.pages.translate(1, BASE + PAGE_SMALL)[2]
    outcome = place(state, frame(BASE + PAGE_SMALL - 64, 128), error_pages={bad >> 12})
    assert outcome.status == HOST_ERR and outcome.optional


def test_zero_length_writes_nothing():
    outcome = place(state_with_region(), frame(BASE, 0))
    assert outcome.status == OK and outcome.segments == []


def test_zero_length_is_neither_checked_nor_translated():
    state = state_with_region()
    end = BASE + 8 * PAGE_SMALL
    state.keys.write(KeyEntry(0x56, BASE, PAGE_SMALL, 1, rights=0xE), 0)
    state.pages.map(1, BASE + 2 * PAGE_SMALL, Mapping(0x20_0000_0000, fail=True))
    for zero in (frame(BASE, 0, rkey=0xD5), frame(BASE, 0, pd=2), frame(BASE, 0, rkey=0x56),
                 frame(end + 1, 0), frame(BASE - 1, 0), frame(BASE + 2 * PAGE_SMALL + 8, 0),
                 frame(BASE + 64 * PAGE_SMALL, 0)):
        outcome = place(state, zero)
        assert outcome.status == OK and outcome.segments == []
    # a frame of one byte under the same entries is still checked and translated
    assert place(state, frame(BASE, 1, rkey=0xD5)).status == KEY_MISS
    assert place(state, frame(BASE + 2 * PAGE_SMALL + 8, 1)).status == XLT_FAIL


def test_zero_length_at_host_reset_by_window():
    both = 1 << OK | 1 << ABORTED
    assert zero_length_at_host_reset([4, 5, 6]) == 1 << ABORTED
    assert zero_length_at_host_reset([7]) == 1 << ABORTED
    assert zero_length_at_host_reset([8]) == both
    assert zero_length_at_host_reset([11]) == both
    assert zero_length_at_host_reset([12, 13]) == 1 << OK
    assert zero_length_at_host_reset([6, 7, 8]) == both
    assert zero_length_at_host_reset([11, 12]) == both
    assert zero_length_at_host_reset([], parked=True) == 1 << OK


def test_zero_reset_sweeps_every_window():
    case = gen_cases.case_zero_reset()
    both = 1 << OK | 1 << ABORTED
    masks = [expected.mask for expected in case.reference.expected if expected.timed]
    assert all(expected.frame.length == 0 for expected in case.reference.expected if expected.timed)
    assert masks.count(1 << ABORTED) >= 4 and masks.count(both) >= 8 and masks.count(1 << OK) >= 12
    # the sweep runs from aborted through either to OK, and never back
    sweep = masks[:36]
    assert sweep == sorted(sweep, key=[1 << ABORTED, both, 1 << OK].index)


def test_zero_status_reads_every_record_of_the_list():
    case = gen_cases.case_zero_status()
    reads = [int(line, 16) for line in case.lines if int(line, 16) >> 248 == gen_cases.OP_CSR_READ]
    expect = [(word >> 136 & 0xFFFF, word >> 72 & 0xFFFF) for word in reads]
    assert expect == [(0, 0xFFFF), (0x300, 0xFFFF), (0, 0xFFFF)]


def test_same_queue_pair_overwrites_and_racy_frames_add_candidates():
    state = state_with_region()
    reference = Reference()
    reference.settle(frame(BASE, 64, fid=1), [state])
    reference.settle(frame(BASE + 32, 64, fid=2), [state])
    assert reference.by_fid[1].shared and not reference.by_fid[2].shared
    runs = reference.image()
    assert (1, 0x10_0000_0000, 32, 0, True) in runs
    assert (2, 0x10_0000_0000 + 32, 64, 0, True) in runs

    removed = State(pages=state.pages)
    record = reference.settle(frame(BASE, 16, fid=3), [state, removed])
    assert record.racy and record.mask == (1 << OK) | (1 << KEY_MISS)
    assert (3, 0x10_0000_0000, 16, 0, False) in reference.image()


def test_other_queue_pairs_never_share_bytes():
    state = state_with_region()
    reference = Reference()
    reference.settle(frame(BASE, 64, fid=1, qp=7), [state])
    with pytest.raises(ValueError):
        reference.settle(frame(BASE + 63, 2, fid=2, qp=8), [state])


def test_other_queue_pairs_in_free_order():
    state = state_with_region()
    reference = Reference(free_order=True)
    reference.settle(frame(BASE, 64, fid=1, qp=7), [state])
    reference.settle(frame(BASE + 32, 64, fid=2, qp=8), [state])
    reference.settle(frame(BASE + 48, 8, fid=3, qp=7), [state])
    assert reference.by_fid[1].shared and reference.by_fid[2].shared and reference.by_fid[3].shared
    pa = 0x10_0000_0000
    assert [e[0] for e in reference.candidates[pa + 40]] == [1, 2]
    assert [e[0] for e in reference.candidates[pa + 50]] == [2, 3]
    assert [e[0] for e in reference.candidates[pa + 70]] == [2]


def test_cut_frame_keeps_only_its_first_page():
    state = state_with_region()
    reference = Reference()
    reference.settle(frame(BASE + PAGE_SMALL - 32, 64, fid=4), [state])
    reference.forget(4, keep_first=True)
    assert reference.image() == [(4, 0x10_0000_0000 + PAGE_SMALL - 32, 32, 0, False)]
    assert reference.by_fid[4].rest == [(0x10_0000_0000 + 3 * PAGE_SMALL, 32, 32)]


def test_stray_count_starts_again_at_each_rx_reset():
    count = StrayCount()
    count.rx_reset()
    count.accept()
    count.rx_reset()
    for _ in range(4):
        count.accept()
    assert count.value == 4
    for _ in range(300):
        count.accept()
    assert count.value == 255


def test_reset_rx_reads_the_stray_count_after_both_resets():
    case = gen_cases.case_reset_rx()
    ops = [(int(line, 16) >> 248, (int(line, 16) >> 232) & 0xFFFF) for line in case.lines]
    resets = [i for i, (op, _) in enumerate(ops) if op == gen_cases.OP_RESET]
    checks = [i for i, (op, _) in enumerate(ops) if op == gen_cases.OP_CHECK_STRAY]
    assert len(resets) == 2
    assert any(resets[0] < i < resets[1] for i in checks)
    assert any(i > resets[1] and ops[i][1] > 0 for i in checks)


def test_reset_host_aborts_every_context_after_list_39_is_idle():
    case = gen_cases.case_reset_host()
    words = [int(line, 16) for line in case.lines]
    resets = [i for i, word in enumerate(words) if word >> 248 == gen_cases.OP_RESET]
    frames = [i for i, word in enumerate(words) if word >> 248 == gen_cases.OP_FRAME]
    assert len(resets) == 4
    assert any(i < resets[0] and qp_hash(words[i] >> 48 & 0xFFFFFF) == 39 for i in frames)
    # the design's 16 contexts are taken by frames of another list that meet the third reset, and
    # completions are held back across it
    drained = max(i for i, word in enumerate(words) if word >> 248 == gen_cases.OP_DRAIN and i < resets[2])
    between = [words[i] >> 48 & 0xFFFFFF for i in frames if drained < i < resets[2]]
    assert len(between) >= 16 and all(qp_hash(qp) != 39 for qp in between)
    stalls = [i for i, word in enumerate(words) if word >> 248 == gen_cases.OP_KNOB
              and (word >> 232) & 0xFFFF == gen_cases.KNOB_CPL_STALL]
    last = max(i for i in frames if i < resets[2])
    assert any(last < i < resets[2] for i in stalls)


def test_generated_cases(tmp_path):
    gen_cases.main_into(str(tmp_path))
    total = 0
    for build in gen_cases.CASES:
        name = build.__name__[len("case_"):]
        frames = set()
        every = set()
        for kind in ("prog", "cpl", "mem"):
            path = tmp_path / f"{name}_{kind}.hex"
            lines = path.read_text().splitlines()
            total += path.stat().st_size
            assert lines[0].startswith("// generated by model/gen_cases.py")
            assert all(len(line) == 64 for line in lines[1:])
            assert len(lines) - 1 <= {"prog": 8192, "cpl": 4096, "mem": 16384}[kind]
            for line in lines[1:]:
                word = int(line, 16)
                if kind == "prog" and word >> 248 == gen_cases.OP_FRAME:
                    frames.add((word >> 232) & 0xFFFF)
                    every.add((word >> 232) & 0xFFFF)
                if kind == "cpl" and word >> 248 == 1:
                    frames.discard((word >> 232) & 0xFFFF)
        assert not frames, f"{name}: frames without an expected completion"
        assert max(every) < 4096
    assert total < 4 * 1024 * 1024
