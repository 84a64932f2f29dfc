#!/usr/bin/env python3
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rpe_ref import (ABORTED, PAGE_LARGE, PAGE_SMALL, Frame, KeyEntry, Mapping, Reference,
                     State, place, qp_hash, zero_length_at_host_reset)

COMMAND = "python3 model/gen_cases.py"

# program operations, shared with the testbench package
OP_END = 0
OP_FRAME = 1
OP_KEY = 2
OP_KEY_QUEUED = 3
OP_PAGE = 4
OP_INV = 5
OP_INV_QUEUED = 6
OP_REVOKE = 7
OP_UNREVOKE = 8
OP_KNOB = 9
OP_DELAY = 10
OP_WAIT_SENT = 11
OP_WAIT_CSR = 12
OP_DRAIN = 13
OP_WAIT_HEADER = 14
OP_RESET = 15
OP_CSR_READ = 16
OP_CSR_WRITE = 17
OP_ERROR_PAGE = 18
OP_FIGURE = 19
OP_STATUS_WAIT = 20
OP_CHECK_STRAY = 21
OP_LIMIT = 22
OP_READ_QUEUED = 23
OP_CAPTURE = 24
OP_CHECK_SLOT = 25
OP_CHECK_OPEN = 26
OP_CHECK_REUSED = 27
OP_CHECK_KEPT = 28
OP_CHECK_COMMAND = 29
OP_WAIT_COMMAND = 30

# knobs
KNOB_GAP = 1
KNOB_AWREADY = 2
KNOB_WREADY = 3
KNOB_B_MIN = 4
KNOB_B_MAX = 5
KNOB_B_TIMED = 6
KNOB_CPL_READY = 7
KNOB_REQ_READY = 8
KNOB_AGENT_MIN = 9
KNOB_AGENT_MAX = 10
KNOB_W_STALL = 11
KNOB_CPL_STALL = 12
KNOB_MEASURE = 13
KNOB_FORBID_QP = 14
KNOB_DUP_CHECK = 15
KNOB_STRAY_DELAY = 16
KNOB_SLOT_HOLD = 17
KNOB_AGENT_FORGET = 18

# checks of the last command
COMMAND_FRAMES_ENDED = 1
COMMAND_IN_HOST_RESET = 2

# figures
FIGURE_PAYLOAD = 1
FIGURE_FRAME_RATE = 2
FIGURE_MISALIGNED = 3
FIGURE_REPLAY = 4

# a B_TIMED value that stands for 2 * CONTEXTS
TIMED_TWICE_CONTEXTS = 0xFFFFFFFF

# memory expectation kinds
SEG_FRAME = 1
SEG_IMAGE = 2
SEG_REST = 3

# completion flags
FLAG_RACY = 1
FLAG_SHARED = 2
FLAG_OPTIONAL = 4
FLAG_CUT = 8
FLAG_TIMED = 16

CSR_ID = 0x000
CSR_STATUS = 0x008
CSR_KEY_RKEY = 0x010
CSR_KEY_BASE_LO = 0x014
CSR_KEY_ATTR = 0x024
CSR_INV_VA_LO = 0x030
CSR_INV_PD = 0x038

INV_PAGE = 1
INV_PD = 2
INV_ALL = 3

NS = 1000

# rx_clk period and the stages of the host reset's synchronizer into rx_clk
RX_PERIOD_PS = 678
RESET_STAGES = 3


def record(op, a=0, b=0, c=0, d=0, e=0, f=0, g=0):
    word = ((op & 0xFF) << 248 | (a & 0xFFFF) << 232 | (b & 0xFFFFFFFF) << 200
            | (c & (1 << 64) - 1) << 136 | (d & (1 << 64) - 1) << 72
            | (e & 0xFFFFFF) << 48 | (f & 0xFFFFFF) << 24 | (g & 0xFFFFFF))
    return f"{word:064x}"


class Pending:
    def __init__(self, frame, state, last, cut):
        self.frame = frame
        self.states = [state]
        self.last = last
        self.cut = cut
        self.abort = False
        self.checked = False
        self.reset_mask = None


class Case:
    def __init__(self, name, seed, limit_us):
        self.name = name
        self.random = random.Random(seed)
        self.lines = []
        self.reference = Reference()
        self.state = State()
        self.inflight = []
        self.queued = []
        self.slots = {}
        self.error_pages = set()
        self.next_fid = 1
        self.next_small = 0x0000_0010_0000_0000
        self.next_large = 0x0000_0040_0000_0000
        self.put(OP_LIMIT, b=limit_us)

    def put(self, op, **fields):
        self.lines.append(record(op, **fields))

    # physical pages
    def small_page(self):
        pa = self.next_small
        self.next_small += PAGE_SMALL * self.random.choice([1, 2, 3, 5])
        return pa

    def large_page(self):
        pa = self.next_large
        self.next_large += PAGE_LARGE * self.random.choice([1, 2])
        return pa

    # state changes
    def _changed(self):
        for pending in self.inflight:
            if not pending.checked:
                pending.states.append(self.state)

    def key(self, rkey, base, length, pd, rights=1, way=0, valid=True, queued=False):
        entry = KeyEntry(rkey, base, length, pd, rights, valid)
        if queued:
            self.queued.append(self.state)
        self.state = self.state.copy()
        self.state.keys.write(entry, way)
        self._changed()
        attributes = (int(valid) << 15) | (way << 8) | rights
        self.put(OP_KEY_QUEUED if queued else OP_KEY, a=attributes, b=rkey, c=base, d=length, e=pd)

    def page(self, pd, va, pa=None, size=PAGE_SMALL, fail=False, latency=0):
        if pa is None:
            pa = self.large_page() if size == PAGE_LARGE else self.small_page()
        self.state = self.state.copy()
        self.state.pages.map(pd, va, Mapping(pa, size, fail))
        self._changed()
        flags = (1 if size == PAGE_LARGE else 0) | (2 if fail else 0)
        self.put(OP_PAGE, a=flags, b=latency, c=va, d=pa, e=pd)
        return pa

    def error_page(self, pa):
        self.error_pages.add(pa >> 12)
        self.put(OP_ERROR_PAGE, c=pa)

    def region(self, pd, rkey, base, pages, size=PAGE_SMALL, latency=0):
        self.key(rkey, base, pages * size, pd)
        return [self.page(pd, base + i * size, size=size, latency=latency) for i in range(pages)]

    # traffic
    # a checked frame is sent before any later command is queued and is waited for, so it sees only the
    # state at its header
    def frame(self, qp, pd, va, rkey, length, pre_gap=0, pause_beat=0, pause_len=0,
              b_delay=0, last=False, cut=False, abort=False, checked=False, reset_mask=None):
        fid = self.next_fid
        self.next_fid += 1
        frame = Frame(fid, qp, pd, fid & 0xFF, va, rkey, length)
        pending = Pending(frame, self.state, last, cut)
        pending.states = self.queued + [self.state]
        pending.abort = abort
        pending.checked = checked
        pending.reset_mask = reset_mask
        assert not (checked and self.queued)
        self.inflight.append(pending)
        timing = (pause_beat << 48) | (pause_len << 32) | (pre_gap << 16) | b_delay
        self.put(OP_FRAME, a=fid, b=rkey, c=va, d=timing, e=qp, f=pd,
                 g=(frame.opcode << 13) | length)
        return fid

    def settle(self):
        for pending in self.inflight:
            states = [self.state] if pending.last else pending.states
            expected = self.reference.settle(pending.frame, states, self.error_pages)
            if pending.cut:
                # a frame cut by a host reset may have written its first page, and nothing after it.
                # One that has no context at the reset is parked whole and replays after it instead,
                # which the testbench tells by the frame's writes before the reset.
                expected.mask = 1 << ABORTED
                expected.cut = True
                self.reference.forget(pending.frame.fid, keep_first=True)
            if pending.abort:
                # the block is idle with contexts free when the host reset falls, so the frame can
                # neither park whole nor have a write answered
                expected.mask = 1 << ABORTED
                self.reference.forget(pending.frame.fid, keep_first=False)
            if pending.reset_mask is not None:
                expected.mask = pending.reset_mask
                expected.timed = True
        self.inflight = []

    def drain(self):
        self.put(OP_DRAIN)
        self.settle()

    def wait_sent(self):
        self.put(OP_WAIT_SENT)

    def wait_csr(self):
        self.put(OP_WAIT_CSR)
        self.queued = []

    def wait_header(self, fid):
        self.put(OP_WAIT_HEADER, a=fid)

    def delay(self, ps):
        self.put(OP_DELAY, b=int(ps))

    def knob(self, knob, value):
        self.put(OP_KNOB, a=knob, b=value)

    def inv(self, kind, va=0, pd=0, queued=False):
        if queued:
            self.queued.append(self.state)
        self.put(OP_INV_QUEUED if queued else OP_INV, a=kind, c=va, e=pd)

    def revoke(self, low, high):
        self.put(OP_REVOKE, c=low, d=high)

    def unrevoke(self):
        self.put(OP_UNREVOKE)

    def reset(self, rx_ps=0, host_ps=0, reg_ps=0):
        self.settle()
        if rx_ps:
            self.state = self.state.copy()
            self.state.keys.clear()
            self._changed()
        self.put(OP_RESET, b=rx_ps, c=host_ps, d=reg_ps)

    def csr_read(self, address, expect=0, mask=0):
        self.put(OP_CSR_READ, b=address, c=expect, d=mask)

    def csr_read_queued(self, address):
        self.put(OP_READ_QUEUED, b=address)

    def csr_write(self, address, data):
        self.put(OP_CSR_WRITE, b=address, c=data)

    def capture(self, triggers):
        self.put(OP_CAPTURE, a=triggers)

    def figure(self, which):
        self.put(OP_FIGURE, a=which)

    def status_wait(self, field, value, timeout, before_sent=False):
        self.put(OP_STATUS_WAIT, a=field | (0x8000 if before_sent else 0), b=timeout, c=value)

    def check_stray(self, at_least=0):
        self.put(OP_CHECK_STRAY, a=at_least)

    def check_slot(self):
        self.put(OP_CHECK_SLOT)

    def check_open(self, at_least, offered=False):
        self.put(OP_CHECK_OPEN, a=at_least, b=int(offered))

    def check_reused(self, at_least):
        self.put(OP_CHECK_REUSED, a=at_least)

    def check_kept(self, pd, va):
        self.put(OP_CHECK_KEPT, c=va, e=pd)

    def check_command(self, checks):
        self.put(OP_CHECK_COMMAND, a=checks)

    def wait_command(self):
        self.put(OP_WAIT_COMMAND)

    # output
    def write(self, folder):
        self.settle()
        self.put(OP_END)
        header = f"// generated by model/gen_cases.py ({COMMAND}), case {self.name}"
        with open(os.path.join(folder, f"{self.name}_prog.hex"), "w") as out:
            out.write(header + "\n")
            out.write("\n".join(self.lines) + "\n")

        with open(os.path.join(folder, f"{self.name}_cpl.hex"), "w") as out:
            out.write(header + "\n")
            for expected in self.reference.expected:
                frame = expected.frame
                flags = ((FLAG_RACY if expected.racy else 0) | (FLAG_SHARED if expected.shared else 0)
                         | (FLAG_OPTIONAL if expected.optional else 0)
                         | (FLAG_CUT if expected.cut else 0) | (FLAG_TIMED if expected.timed else 0))
                out.write(record(1, a=frame.fid, b=expected.mask, e=frame.qp, f=flags,
                                 g=(frame.opcode << 13) | frame.length) + "\n")
            out.write(record(0) + "\n")

        with open(os.path.join(folder, f"{self.name}_mem.hex"), "w") as out:
            out.write(header + "\n")
            for expected in self.reference.expected:
                if expected.cut:
                    for pa, length, offset in expected.rest:
                        out.write(record(SEG_REST, a=expected.frame.fid, b=length, c=pa, d=offset) + "\n")
                if expected.optional:
                    continue
                for pa, length, offset in expected.segments:
                    out.write(record(SEG_FRAME, a=expected.frame.fid, b=length, c=pa, d=offset) + "\n")
            for fid, pa, length, offset, certain in self.reference.image():
                out.write(record(SEG_IMAGE, a=fid, b=length, c=pa, d=offset, f=int(certain)) + "\n")
            out.write(record(0) + "\n")


# queue pairs are picked with distinct hashes unless a collision is wanted
def queue_pairs(count, start):
    chosen = []
    qp = start
    while len(chosen) < count:
        if qp_hash(qp) not in {qp_hash(other) for other in chosen}:
            chosen.append(qp)
        qp += 1
    return chosen


def case_workload():
    case = Case("workload", 11, 100)
    qps = queue_pairs(4, 0x10)
    regions = []
    for index, qp in enumerate(qps):
        base = 0x4000_0000 + index * 0x10_0000
        case.region(7, 0x100 + index, base, 8)
        regions.append(base)

    for index, qp in enumerate(qps):
        for page in range(8):
            case.frame(qp, 7, regions[index] + page * PAGE_SMALL, 0x100 + index, 4096)
    case.drain()

    case.knob(KNOB_MEASURE, 1)
    for n in range(128):
        index = n % 4
        page = (n // 4) % 8
        case.frame(qps[index], 7, regions[index] + page * PAGE_SMALL, 0x100 + index, 4096)
    case.drain()
    case.knob(KNOB_MEASURE, 0)
    case.figure(FIGURE_PAYLOAD)
    return case


def case_framerate():
    case = Case("framerate", 12, 50)
    qps = queue_pairs(8, 0x40)
    base = 0x2_0000_0000
    case.key(0x2A5, base, PAGE_LARGE, 5)
    case.page(5, base, size=PAGE_LARGE)

    case.frame(qps[0], 5, base + PAGE_LARGE - 32, 0x2A5, 32)
    case.drain()

    case.knob(KNOB_B_TIMED, TIMED_TWICE_CONTEXTS)
    case.knob(KNOB_MEASURE, 1)
    for n in range(2400):
        index = n % 8
        case.frame(qps[index], 5, base + index * 0x4_0000 + (n // 8) * 32, 0x2A5, 32)
    case.drain()
    case.knob(KNOB_MEASURE, 0)
    case.figure(FIGURE_FRAME_RATE)
    case.knob(KNOB_B_TIMED, 0)
    return case


def case_shapes():
    case = Case("shapes", 13, 100)
    qps = queue_pairs(4, 0x300)
    pd = 3
    windows = []
    for index, qp in enumerate(qps):
        rkey = 0x1000 + index * 0x81
        base = 0x10_0000_0000 + index * 0x100_0000
        case.key(rkey, base, 0x80_0000, pd)
        for page in range(16):
            case.page(pd, base + page * PAGE_SMALL)
        for page in range(8):
            case.page(pd, base + PAGE_LARGE - (page + 1) * PAGE_SMALL)
        case.page(pd, base + PAGE_LARGE, size=PAGE_LARGE)
        case.page(pd, base + 2 * PAGE_LARGE, size=PAGE_LARGE)
        for page in range(8):
            case.page(pd, base + 3 * PAGE_LARGE + page * PAGE_SMALL)
        # frames start inside one of these windows and stay in mapped pages
        windows.append((qp, rkey, [
            (base, base + 15 * PAGE_SMALL),
            (base + PAGE_LARGE - 8 * PAGE_SMALL, base + PAGE_LARGE + 8 * PAGE_SMALL),
            (base + 2 * PAGE_LARGE - 8 * PAGE_SMALL, base + 2 * PAGE_LARGE + 8 * PAGE_SMALL),
            (base + 3 * PAGE_LARGE - 8 * PAGE_SMALL, base + 3 * PAGE_LARGE + 7 * PAGE_SMALL),
        ]))

    lengths = [0, 1, 2, 31, 32, 33, 63, 64, 65, 100, 511, 512, 513, 1000, 2047, 2048,
               3000, 4064, 4095, 4096]
    case.knob(KNOB_GAP, 10)
    for n in range(240):
        qp, rkey, spans = windows[n % 4]
        low, high = case.random.choice(spans)
        length = case.random.choice(lengths) if n % 3 else case.random.randint(0, 4096)
        va = case.random.randint(low, high - 1)
        if n % 5 == 0:
            # a page crossing close to the boundary
            boundary = (va | 0xFFF) + 1
            va = boundary - case.random.randint(1, max(1, min(length, 64)))
        case.frame(qp, pd, va, rkey, length)
    case.drain()

    # zero-length frames between frames of one queue pair
    qp, rkey, spans = windows[0]
    low = spans[0][0]
    for n in range(6):
        case.frame(qp, pd, low + n * 0x300 + 5, rkey, 200)
        case.frame(qp, pd, low + n * 0x300 + 400, rkey, 0)
        case.frame(qp, pd, low + n * 0x300 + 500, rkey, 0)
    case.drain()

    # back-to-back 4 KB frames, misaligned and aligned
    case.knob(KNOB_GAP, 0)
    for index in range(4):
        qp, rkey, spans = windows[index]
        for n in range(3):
            case.frame(qp, pd, spans[0][0] + n * PAGE_SMALL + 16, rkey, 4096)
            case.frame(qp, pd, spans[3][0] + n * PAGE_SMALL, rkey, 4096)
    case.drain()

    # small misaligned frames are bound by the host bus
    case.knob(KNOB_MEASURE, 1)
    for n in range(400):
        qp, rkey, spans = windows[n % 4]
        case.frame(qp, pd, spans[2][0] + (n // 4) * 64 + 16, rkey, 32)
    case.drain()
    case.knob(KNOB_MEASURE, 0)
    case.figure(FIGURE_MISALIGNED)

    # next pages in the even bank of 2 MB pages, after a 4 KB and after a 2 MB page
    even = 0x11_0000_0000
    later = 0x11_0080_0000
    case.key(0x1200, even - PAGE_SMALL, PAGE_SMALL + PAGE_LARGE, pd, way=1)
    case.page(pd, even - PAGE_SMALL)
    case.page(pd, even, size=PAGE_LARGE)
    case.key(0x1201, later - PAGE_LARGE, 2 * PAGE_LARGE, pd, way=1)
    case.page(pd, later - PAGE_LARGE, size=PAGE_LARGE)
    case.page(pd, later, size=PAGE_LARGE)
    for _ in range(2):
        for n, length in enumerate([64, 1000, 4096, 2048]):
            case.frame(qps[0], pd, even - 32 * (n + 1) - n * 256, 0x1200, length)
            case.frame(qps[1], pd, later - 64 * (n + 1) - n * 512, 0x1201, length)
        case.drain()
    return case


def case_errors():
    case = Case("errors", 14, 50)
    qp_a, qp_b = queue_pairs(2, 0x500)
    pd = 1
    base = 0x7000_0000
    case.key(0x55, base, 8 * PAGE_SMALL, pd)
    for i in range(9):
        case.page(pd, base + i * PAGE_SMALL)
    case.key(0x56, base, 8 * PAGE_SMALL, 2)
    case.key(0x57, base, 8 * PAGE_SMALL, pd, rights=0xE)
    case.key(0x58, base, 8 * PAGE_SMALL, pd, way=1)
    case.key(0x58, base, 8 * PAGE_SMALL, pd, way=1, valid=False)
    case.key(0x80 | 0x55, base, 8 * PAGE_SMALL, pd, way=2)

    # duplicate tags in one set, where the lowest way wins
    case.key(0x159, base, 8 * PAGE_SMALL, 9, way=2)
    case.key(0x159, base, 8 * PAGE_SMALL, pd, way=1)
    case.key(0x259, base, 8 * PAGE_SMALL, pd, way=0)

    # a region at the top of the address space
    top = (1 << 64) - 2 * PAGE_SMALL
    case.key(0x5A, top, 2 * PAGE_SMALL, pd)
    case.page(pd, top)
    case.page(pd, top + PAGE_SMALL)

    # failing translations and host errors
    fail_va = 0x7100_0000
    case.key(0x5B, fail_va, 4 * PAGE_SMALL, pd)
    case.page(pd, fail_va)
    case.page(pd, fail_va + PAGE_SMALL, fail=True)
    case.page(pd, fail_va + 2 * PAGE_SMALL)
    bad = case.page(pd, fail_va + 3 * PAGE_SMALL)
    case.error_page(bad)

    end = base + 8 * PAGE_SMALL
    frames = [
        (0x55, base, 100), (0x56, base, 100), (0x57, base + 64, 64), (0x58, base, 32),
        (0x1D5, base, 32), (0x80 | 0x55, base + 0x200, 32), (0x55, base - 1, 16),
        (0x55, end - 16, 17), (0x55, end - 16, 16), (0x55, end, 0), (0x55, end + 1, 0),
        (0x55, base - 1, 0), (0x56, base, 0), (0x1D5, base, 0), (0x55, base, 0),
        (0x55, base + 0x1F00, 512), (0x159, base + 0x3000, 128), (0x259, base + 0x3100, 64),
        (0x55, base + 32, 4096), (0x5A, top + PAGE_SMALL, 4096), (0x5A, top + PAGE_SMALL + 1, 4096),
        (0x5A, top + 3000, 2000), (0x5B, fail_va + PAGE_SMALL + 64, 64),
        (0x5B, fail_va + PAGE_SMALL - 256, 1024), (0x5B, fail_va + 2 * PAGE_SMALL + 64, 256),
        (0x5B, fail_va + 3 * PAGE_SMALL + 64, 256), (0x5B, fail_va + 3 * PAGE_SMALL - 128, 512),
        (0x55, base + 0x4000, 4096),
    ]
    for n, (rkey, va, length) in enumerate(frames):
        # frames that write nothing alternate between the queue pairs
        trial = place(case.state, Frame(0, qp_a, pd, 0, va, rkey, length), case.error_pages)
        qp = qp_b if n % 2 and not trial.segments else qp_a
        case.frame(qp, pd, va, rkey, length)
    case.drain()

    # errors behind a parked queue pair keep their place in its order
    cold = 0x7200_0000
    case.key(0x5C, cold, 4 * PAGE_SMALL, pd)
    for i in range(4):
        case.page(pd, cold + i * PAGE_SMALL, latency=400)
    case.frame(qp_a, pd, cold + 8, 0x5C, 3000)
    case.frame(qp_a, pd, cold, 0x56, 64)
    case.frame(qp_a, pd, base + 0x5000, 0x55, 300)
    case.frame(qp_a, pd, cold + PAGE_SMALL, 0x5C, 0)
    case.frame(qp_a, pd, cold + PAGE_SMALL, 0x57, 64)
    case.frame(qp_a, pd, cold + PAGE_SMALL + 100, 0x5C, 5000 - 4096)
    case.frame(qp_b, pd, base + 0x6000, 0x55, 700)
    case.drain()

    # every kind of outcome while slow responses keep all contexts busy
    load = 0x7400_0000
    case.key(0x60, load, 18 * PAGE_SMALL, pd, way=1)
    case.key(0x62, load, 18 * PAGE_SMALL, 2, way=1)
    load_pages = [case.page(pd, load + i * PAGE_SMALL, fail=(i == 16)) for i in range(18)]
    case.error_page(load_pages[17])
    load_qps = queue_pairs(16, 0x540)
    for i in list(range(16)) + [17]:
        case.frame(load_qps[i % 16], pd, load + i * PAGE_SMALL + 3000, 0x60, 64)
    case.drain()

    case.knob(KNOB_B_MIN, 300)
    case.knob(KNOB_B_MAX, 700)
    kinds = ["ok", "ok", "ok", "long", "key", "pd", "bounds", "zero", "host", "split"]
    for n in range(288):
        qp = load_qps[n % 16]
        kind = case.random.choice(kinds)
        if kind == "ok":
            length = case.random.choice([1, 32, 64, 100, 128])
            case.frame(qp, pd, load + (n % 15) * PAGE_SMALL + (n // 15) * 128, 0x60, length)
        elif kind == "long":
            # each of four queue pairs keeps to its own pages
            page = n % 15
            case.frame(load_qps[page % 4], pd, load + page * PAGE_SMALL + 2560, 0x60, 416)
        elif kind == "key":
            case.frame(qp, pd, load, 0x61, 64)
        elif kind == "pd":
            case.frame(qp, pd, load + 64, 0x62, 64)
        elif kind == "bounds":
            case.frame(qp, pd, load + 18 * PAGE_SMALL - 32, 0x60, 64)
        elif kind == "zero":
            case.frame(qp, pd, load + case.random.randrange(16) * PAGE_SMALL, 0x60, 0)
        elif kind == "host":
            case.frame(qp, pd, load + 17 * PAGE_SMALL + (n % 32) * 64, 0x60, 64)
        else:
            # the same queue pair each time, because these frames share their first page's bytes
            case.frame(load_qps[0], pd, load + 16 * PAGE_SMALL - 64, 0x60, 256)
    case.drain()
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 0)
    return case


def case_miss():
    case = Case("miss", 15, 200)
    case.knob(KNOB_AGENT_MIN, 20)
    case.knob(KNOB_AGENT_MAX, 400)
    case.knob(KNOB_REQ_READY, 60)
    qps = queue_pairs(6, 0x700)
    pd = 6
    bases = []
    for index, qp in enumerate(qps):
        base = 0x3_0000_0000 + index * 0x100_0000
        case.key(0x600 + index, base, 32 * PAGE_SMALL, pd)
        for page in range(32):
            case.page(pd, base + page * PAGE_SMALL, fail=(index == 5 and page in (7, 20)))
        bases.append(base)

    # cold pages, split frames, failures
    for n in range(160):
        index = case.random.randrange(6)
        page = case.random.randrange(31)
        length = case.random.choice([64, 500, 1024, 2048, 4096, case.random.randint(1, 4096)])
        offset = case.random.choice([0, 32, 100, 4096 - 64, case.random.randrange(4096)])
        case.frame(qps[index], pd, bases[index] + page * PAGE_SMALL + offset, 0x600 + index, length)
    case.drain()

    # five queue pairs whose pages share one translation set and bank
    same_set = queue_pairs(5, 0x800)
    for index, qp in enumerate(same_set):
        va = (index + 1) << 32 | 0x5000
        case.key(0x700 + index, va, PAGE_SMALL, 4)
        case.page(4, va)
    for n in range(40):
        index = n % 5
        va = (index + 1) << 32 | 0x5000
        case.frame(same_set[index], 4, va, 0x700 + index, 4096)
    case.drain()

    # a full parking buffer with a 4 KB frame of a parked queue pair waiting
    case.knob(KNOB_REQ_READY, 100)
    slow = queue_pairs(4, 0x900)
    slow_base = 0x5_0000_0000
    for index, qp in enumerate(slow):
        case.key(0x680 + index, slow_base + index * 0x10_0000, 8 * PAGE_SMALL, pd)
        for page in range(8):
            case.page(pd, slow_base + index * 0x10_0000 + page * PAGE_SMALL, latency=6000)
    for n in range(6):
        index = n % 3
        case.frame(slow[index], pd, slow_base + index * 0x10_0000 + (n // 3) * PAGE_SMALL,
                   0x680 + index, 4096)
    for n in range(3):
        case.frame(slow[n], pd, slow_base + n * 0x10_0000 + 5 * PAGE_SMALL, 0x680 + n, 31 * 32)
    case.wait_sent()
    case.frame(slow[0], pd, slow_base + 6 * PAGE_SMALL, 0x680, 4096)
    case.frame(qps[0], pd, bases[0] + 3 * PAGE_SMALL, 0x600, 2048)
    case.frame(slow[3], pd, slow_base + 3 * 0x10_0000, 0x683, 4096)
    case.delay(1500 * NS)
    case.csr_read(CSR_STATUS, 9 << 8, 0xFF00)
    case.drain()

    # a slow queue pair and a colliding one whose pages hit
    slow_pd = 8
    slow_qp = 0x005
    fast_qp = 0x044
    assert qp_hash(slow_qp) == qp_hash(fast_qp)
    case.key(0x801, 0x6_0000_0000, 4 * PAGE_SMALL, slow_pd)
    for page in range(4):
        case.page(slow_pd, 0x6_0000_0000 + page * PAGE_SMALL, latency=3000)
    case.key(0x802, 0x6_1000_0000, 4 * PAGE_SMALL, slow_pd)
    for page in range(4):
        case.page(slow_pd, 0x6_1000_0000 + page * PAGE_SMALL)
    for page in range(4):
        case.frame(fast_qp, slow_pd, 0x6_1000_0000 + page * PAGE_SMALL, 0x802, 64)
    case.drain()
    case.knob(KNOB_FORBID_QP, fast_qp + 1)
    case.frame(slow_qp, slow_pd, 0x6_0000_0000 + 64, 0x801, 1000)
    for n in range(6):
        case.frame(fast_qp, slow_pd, 0x6_1000_0000 + (n % 4) * PAGE_SMALL + 128 + n * 8, 0x802, 256)
    case.frame(slow_qp, slow_pd, 0x6_0000_0000 + PAGE_SMALL, 0x801, 4096)
    case.drain()
    case.knob(KNOB_FORBID_QP, 0)

    # a busy queue pair after one miss drains its parked records while traffic goes on
    busy = 0x0777
    busy_base = 0x6_2000_0000
    case.key(0x803, busy_base, 8 * PAGE_SMALL, slow_pd)
    for page in range(8):
        case.page(slow_pd, busy_base + page * PAGE_SMALL, latency=300 if page == 0 else 0)
    for page in range(1, 8):
        case.frame(busy, slow_pd, busy_base + page * PAGE_SMALL, 0x803, 4096)
    case.drain()
    case.knob(KNOB_MEASURE, 1)
    for n in range(64):
        case.frame(busy, slow_pd, busy_base + (n % 8) * PAGE_SMALL, 0x803, 4096)
    case.delay(1000 * NS)
    case.status_wait(1, 0, 20000, before_sent=True)
    case.drain()
    case.knob(KNOB_MEASURE, 0)
    case.figure(FIGURE_REPLAY)

    # a queue pair on every parking list, each with a cold page behind a warm one
    wide_pd = 14
    wide = [h | 0x15 << 6 | 0x15 << 12 for h in range(64)]
    wide_base = [0x7_0000_0000 + h * 0x2_2000 for h in range(64)]
    # an rx reset empties the caches and the filter, so each list parks here for the first time
    case.reset(rx_ps=40 * NS)
    case.delay(500 * NS)
    case.key(0x1100, wide_base[0], 0x100_0000, wide_pd, way=1)
    for h in range(64):
        # the first eight requests come back in tag order, the last one long after the others
        latency = 1500 + 40 * h if h < 7 else 3500 if h == 7 else case.random.randint(300, 700)
        case.page(wide_pd, wide_base[h])
        case.page(wide_pd, wide_base[h] + PAGE_SMALL, latency=latency)
        case.page(wide_pd, wide_base[h] + 2 * PAGE_SMALL, fail=(h % 4 == 0),
                  latency=case.random.randint(100, 900))
    # one queue pair of its own warms every first page
    warm_qp = 0x15 << 6 | 0x15 << 12 | 0x15 << 18
    for h in range(64):
        case.frame(warm_qp, wide_pd, wide_base[h] + 2048, 0x1100, 64)
    case.drain()

    # requests held at the port, then eight open across a key command and an invalidation
    case.knob(KNOB_REQ_READY, 0)
    for h in range(65):
        # the warm frame follows its cold one two headers later, past the filter's bypass
        if h < 64:
            case.frame(wide[h], wide_pd, wide_base[h] + PAGE_SMALL + 64, 0x1100, 4096 if h % 8 == 7 else 200)
        if h > 0:
            case.frame(wide[h - 1], wide_pd, wide_base[h - 1] + 256, 0x1100, 100)
    for h in range(64):
        case.frame(wide[h], wide_pd, wide_base[h] + 2 * PAGE_SMALL + 32, 0x1100, 64)
    case.delay(400 * NS)
    case.knob(KNOB_REQ_READY, 100)
    case.delay(20 * NS)
    case.key(0x17F, 0x7_F000_0000, PAGE_SMALL, wide_pd, way=2)
    moved = []
    for h in range(64):
        va = wide_base[h] + PAGE_SMALL
        moved.append(case.state.pages.small[(wide_pd, va >> 12)].pa)
        case.page(wide_pd, va, latency=300)
    case.inv(INV_PD, 0, wide_pd, queued=True)
    for pa in moved:
        case.revoke(pa, pa + PAGE_SMALL)
    case.wait_csr()
    for h in range(64):
        case.frame(wide[h], wide_pd, wide_base[h] + PAGE_SMALL + 1024, 0x1100, 300)
    case.drain()
    case.unrevoke()

    # two domains in neighbouring request slots, each invalidated in turn while all eight are out
    pair_pd = [20, 21]
    pair_base = [0x8_0000_0000, 0x8_1000_0000]
    pair_qps = queue_pairs(8, 0xA00)
    for side in range(2):
        case.key(0x1200 + side, pair_base[side], 8 * PAGE_SMALL, pair_pd[side], way=2 + side)
    for victim in range(2):
        for side in range(2):
            for page in range(4):
                va = pair_base[side] + (4 * victim + page) * PAGE_SMALL
                case.page(pair_pd[side], va, latency=3000)
        for n in range(8):
            side = n % 2
            va = pair_base[side] + (4 * victim + n // 2) * PAGE_SMALL + 128
            case.frame(pair_qps[n], pair_pd[side], va, 0x1200 + side, 512)
        case.wait_sent()
        case.delay(300 * NS)

        # old answers come back after the command, and their writes are held past its acknowledge
        case.knob(KNOB_B_MIN, 1200)
        case.knob(KNOB_B_MAX, 1500)
        moved = []
        for page in range(4):
            va = pair_base[victim] + (4 * victim + page) * PAGE_SMALL
            moved.append(case.state.pages.small[(pair_pd[victim], va >> 12)].pa)
            case.page(pair_pd[victim], va)
        case.inv(INV_PD, 0, pair_pd[victim], queued=True)
        for pa in moved:
            case.revoke(pa, pa + PAGE_SMALL)
        case.wait_csr()
        case.drain()
        case.unrevoke()
        case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 0)

    failed_answer_kept(case)
    stale_head_record(case)
    return case


def failed_answer_kept(case):
    # slot 0 takes a failed answer and slot 1 a good one while a live frame is paused mid-stream, so
    # the failed record replays only after a later response has been taken
    pd = 22
    base = 0x9_2000_0000
    qps = queue_pairs(3, 0xA40)
    case.knob(KNOB_REQ_READY, 100)
    case.key(0x1351, base, 4 * PAGE_SMALL, pd)
    case.page(pd, base, fail=True, latency=600)
    case.page(pd, base + PAGE_SMALL, latency=1200)
    case.page(pd, base + 2 * PAGE_SMALL)
    case.frame(qps[2], pd, base + 2 * PAGE_SMALL, 0x1351, 64)
    case.drain()

    case.frame(qps[0], pd, base + 64, 0x1351, 64)
    case.wait_sent()
    case.delay(100 * NS)
    case.frame(qps[1], pd, base + PAGE_SMALL + 64, 0x1351, 64)
    case.frame(qps[2], pd, base + 2 * PAGE_SMALL + 256, 0x1351, 2048, pause_beat=2, pause_len=3000)
    case.drain()


def stale_head_record(case):
    # a cold 4 KB frame on list 23 takes over the record freed last, which a queue pair whose page now
    # hits left behind. A request from that queue pair could come only from the stale record.
    pd = 22
    base = 0x9_3000_0000
    former = 0xA81
    later = 0xABD
    assert qp_hash(later) == 23 and qp_hash(former) != 23
    case.key(0x1352, base, 4 * PAGE_SMALL, pd)
    case.page(pd, base, latency=200)
    case.page(pd, base + PAGE_SMALL, latency=300)
    case.frame(former, pd, base + 64, 0x1352, 64)
    case.drain()

    case.knob(KNOB_FORBID_QP, former + 1)
    case.frame(later, pd, base + PAGE_SMALL, 0x1352, 4096)
    case.drain()
    case.knob(KNOB_FORBID_QP, 0)


def case_order():
    case = Case("order", 16, 60)
    pd = 8

    # a completion freeing a context in each cycle around the next frame's decision
    pair_qp = 0x0321
    pair_base = 0x6_3000_0000
    case.key(0x804, pair_base, 2 * PAGE_SMALL, pd)
    case.page(pd, pair_base)
    case.frame(pair_qp, pd, pair_base, 0x804, 32)
    case.drain()
    for gap in range(4, 48):
        case.frame(pair_qp, pd, pair_base + (gap % 64) * 64, 0x804, 32, b_delay=1)
        case.frame(pair_qp, pd, pair_base + (gap % 64) * 64 + 32, 0x804, 32, pre_gap=gap)
        case.drain()

    # queue pairs interleaved while one waits for the agent and completions are held back
    qps = queue_pairs(8, 0xF00)
    bases = [0x6_4000_0000 + i * 0x10_0000 for i in range(8)]
    for index in range(8):
        case.key(0x810 + index, bases[index], 8 * PAGE_SMALL, pd)
        for page in range(8):
            case.page(pd, bases[index] + page * PAGE_SMALL, latency=1500 if index == 0 else 0)
    case.knob(KNOB_CPL_READY, 30)
    case.knob(KNOB_GAP, 20)
    for n in range(160):
        index = case.random.randrange(8)
        length = case.random.choice([0, 32, 100, 1000])
        rkey = 0x810 + index if n % 7 else 0x810 + (index + 1) % 8
        case.frame(qps[index], pd, bases[index] + (n % 8) * PAGE_SMALL + 64 * (n // 8), rkey, length)
    case.drain()
    return case


def case_backpressure():
    case = Case("backpressure", 17, 120)
    pd = 9
    qps = queue_pairs(6, 0xA00)
    bases = []
    for index, qp in enumerate(qps):
        base = 0x8_0000_0000 + index * 0x100_0000
        case.key(0x900 + index, base, 16 * PAGE_SMALL, pd)
        for page in range(16):
            case.page(pd, base + page * PAGE_SMALL)
        bases.append(base)
    same_qp = 0x009
    same_base = 0x9_0000_0000
    case.key(0x910, same_base, 4 * PAGE_SMALL, pd)
    for page in range(4):
        case.page(pd, same_base + page * PAGE_SMALL)

    case.knob(KNOB_GAP, 30)
    case.knob(KNOB_AWREADY, 60)
    case.knob(KNOB_WREADY, 60)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 150)
    case.knob(KNOB_CPL_READY, 50)
    case.knob(KNOB_REQ_READY, 50)
    case.knob(KNOB_AGENT_MIN, 20)
    case.knob(KNOB_AGENT_MAX, 200)
    for n in range(120):
        index = case.random.randrange(6)
        page = case.random.randrange(15)
        length = case.random.choice([32, 700, 2048, 4096, case.random.randint(0, 4096)])
        case.frame(qps[index], pd, bases[index] + page * PAGE_SMALL + case.random.randrange(64),
                   0x900 + index, length)
        if n % 20 == 10:
            # two frames of one queue pair to the same address, mixed with other traffic
            va = same_base + (n // 20 % 4) * PAGE_SMALL + 32
            case.frame(same_qp, pd, va, 0x910, 4000)
            case.frame(qps[0], pd, bases[0] + 15 * PAGE_SMALL, 0x900, 1024)
            case.frame(same_qp, pd, va, 0x910, 4000)
    case.drain()

    # write data held off mid-burst and a long ingress pause mid-frame
    case.knob(KNOB_GAP, 0)
    case.knob(KNOB_AWREADY, 100)
    case.knob(KNOB_WREADY, 100)
    for n in range(8):
        case.frame(qps[n % 6], pd, bases[n % 6] + n * PAGE_SMALL + 16 * (n % 2), 0x900 + n % 6, 4096)
    case.delay(40 * NS)
    case.knob(KNOB_W_STALL, 200)
    case.drain()
    case.frame(qps[1], pd, bases[1] + 9 * PAGE_SMALL, 0x901, 4096, pause_beat=40, pause_len=500)
    case.frame(qps[2], pd, bases[2] + 9 * PAGE_SMALL + 16, 0x902, 4000, pause_beat=70, pause_len=500)
    case.drain()

    # completions and translation requests held back
    case.knob(KNOB_CPL_STALL, 300)
    for n in range(10):
        case.frame(qps[n % 6], pd, bases[n % 6] + 10 * PAGE_SMALL + n * 64, 0x900 + n % 6, 64)
    case.drain()
    case.knob(KNOB_REQ_READY, 0)
    cold = 0x9_1000_0000
    case.key(0x911, cold, 4 * PAGE_SMALL, pd)
    for page in range(4):
        case.page(pd, cold + page * PAGE_SMALL)
    case.frame(qps[3], pd, cold, 0x911, 512)
    case.frame(qps[4], pd, bases[4] + 11 * PAGE_SMALL, 0x904, 512)
    case.delay(300 * NS)
    case.knob(KNOB_REQ_READY, 100)
    case.drain()

    # write addresses mostly refused while data flows
    case.knob(KNOB_AWREADY, 10)
    for n in range(96):
        index = n % 6
        length = 4096 - 96 * (n % 3) if n % 16 == 0 else 64
        case.frame(qps[index], pd, bases[index] + 12 * PAGE_SMALL + (n // 6) * 128, 0x900 + index, length)
    case.drain()
    case.knob(KNOB_AWREADY, 100)
    return case


def case_csr():
    case = Case("csr", 18, 100)
    case.knob(KNOB_DUP_CHECK, 0)
    case.csr_read(CSR_ID, 0x52504503, 0xFFFFFFFF)
    case.csr_read(0x1000, 0x52504503, 0xFFFFFFFF)
    case.csr_read(0x0003, 0x52504503, 0xFFFFFFFF)
    case.csr_read(0x0FC, 0, 0xFFFFFFFF)
    case.csr_write(0x0FC, 0x12345678)
    case.csr_read(0x0FC, 0, 0xFFFFFFFF)
    case.csr_write(CSR_KEY_BASE_LO, 0xA5A5F00D)
    case.csr_read(CSR_KEY_BASE_LO, 0xA5A5F00D, 0xFFFFFFFF)
    case.csr_write(CSR_INV_VA_LO, 0xDEADB000)
    case.csr_read(CSR_INV_VA_LO, 0xDEADB000, 0xFFFFF000)
    case.csr_write(CSR_INV_PD, 0x00ABCDEF)
    case.csr_read(CSR_INV_PD, 0x00ABCDEF, 0x00FFFFFF)
    # reads carry junk write data, so a second read shows a register that a read wrote
    for _ in range(2):
        case.csr_read(CSR_KEY_BASE_LO, 0xA5A5F00D, 0xFFFFFFFF)
        case.csr_read(CSR_INV_VA_LO, 0xDEADB000, 0xFFFFF000)
        case.csr_read(CSR_INV_PD, 0x00ABCDEF, 0x00FFFFFF)
    case.csr_read(CSR_STATUS, 0, 0x0100FFFF)

    # two protection domains, one virtual address
    shared_va = 0xA_0000_0000
    case.key(0xB01, shared_va, 4 * PAGE_SMALL, 1)
    case.key(0xB02, shared_va, 4 * PAGE_SMALL, 2, way=1)
    for page in range(4):
        case.page(1, shared_va + page * PAGE_SMALL)
        case.page(2, shared_va + page * PAGE_SMALL)
    for n in range(8):
        case.frame(0xB10, 1, shared_va + (n % 4) * PAGE_SMALL + 96, 0xB01, 1500)
        case.frame(0xB20, 2, shared_va + (n % 4) * PAGE_SMALL + 96, 0xB02, 1500)
    case.drain()

    # key removal with frames in flight and slow write responses
    case.knob(KNOB_B_MIN, 300)
    case.knob(KNOB_B_MAX, 400)
    key_va = 0xA_1000_0000
    case.key(0xC05, key_va, 8 * PAGE_SMALL, 3)
    key_pages = [case.page(3, key_va + page * PAGE_SMALL) for page in range(8)]
    for page in range(8):
        case.frame(0xC00, 3, key_va + page * PAGE_SMALL, 0xC05, 64)
    case.drain()
    for sweep in range(6):
        fids = [case.frame(0xC00, 3, key_va + (n % 8) * PAGE_SMALL, 0xC05, 2048) for n in range(6)]
        case.wait_header(fids[1])
        case.delay(sweep * 1357 + 200)
        case.key(0xC05, key_va, 8 * PAGE_SMALL, 3, valid=False, queued=True)
        for pa in key_pages:
            case.revoke(pa, pa + PAGE_SMALL)
        for n in range(3):
            case.frame(0xC00, 3, key_va + n * PAGE_SMALL, 0xC05, 512)
        case.wait_csr()
        for n in range(3):
            case.frame(0xC00, 3, key_va + n * PAGE_SMALL + 1024, 0xC05, 512)
        case.drain()
        case.unrevoke()
        case.key(0xC05, key_va, 8 * PAGE_SMALL, 3)

    # key update: region moves while frames are in flight
    for n in range(6):
        case.frame(0xC00, 3, key_va + n * PAGE_SMALL + 64, 0xC05, 1024)
    case.key(0xC05, key_va + 4 * PAGE_SMALL, 4 * PAGE_SMALL, 3, queued=True)
    case.wait_csr()
    for n in range(6):
        case.frame(0xC00, 3, key_va + n * PAGE_SMALL + 64, 0xC05, 1024)
    case.drain()
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 30)

    # a parked frame replays after its key was removed
    park_va = 0xA_2000_0000
    case.key(0xD07, park_va, 4 * PAGE_SMALL, 4)
    park_pages = [case.page(4, park_va + page * PAGE_SMALL, latency=3000) for page in range(4)]
    case.frame(0xD00, 4, park_va + 128, 0xD07, 2048, last=True)
    case.delay(200 * NS)
    case.key(0xD07, park_va, 4 * PAGE_SMALL, 4, valid=False, queued=True)
    case.revoke(park_pages[0], park_pages[0] + PAGE_SMALL)
    case.wait_csr()
    case.drain()
    case.unrevoke()

    # a translation in flight is invalidated and the page moves
    inv_va = 0xA_3000_0000
    case.key(0xE09, inv_va, 4 * PAGE_SMALL, 5)
    old = case.page(5, inv_va, latency=2000)
    for page in range(1, 4):
        case.page(5, inv_va + page * PAGE_SMALL)
    case.frame(0xE00, 5, inv_va + 256, 0xE09, 1024, last=True)
    case.delay(100 * NS)
    case.page(5, inv_va)
    case.inv(INV_PAGE, inv_va, 5, queued=True)
    case.revoke(old, old + PAGE_SMALL)
    case.wait_csr()
    case.frame(0xE00, 5, inv_va + 2048, 0xE09, 1024)
    case.drain()

    # a large page moves under an invalidation of one of its small pages
    big_va = 0xA_4000_0000
    case.key(0xE0A, big_va, PAGE_LARGE, 5, way=1)
    big_old = case.page(5, big_va, size=PAGE_LARGE)
    for n in range(4):
        case.frame(0xE10, 5, big_va + n * 0x8000, 0xE0A, 4096)
    case.drain()
    case.page(5, big_va, size=PAGE_LARGE)
    case.inv(INV_PAGE, big_va + 0x3000, 5, queued=True)
    case.revoke(big_old, big_old + PAGE_LARGE)
    case.wait_csr()
    for n in range(4):
        case.frame(0xE10, 5, big_va + n * 0x8000 + 0x100000, 0xE0A, 4096)
    case.drain()

    # invalidation by domain and of everything, with traffic
    for kind in (INV_PD, INV_ALL):
        for n in range(8):
            case.frame(0xB10, 1, shared_va + (n % 4) * PAGE_SMALL + 2048, 0xB01, 1024)
            case.frame(0xE10, 5, big_va + n * 0x2000 + 0x4000, 0xE0A, 1024)
            case.frame(0xB20, 2, shared_va + (n % 4) * PAGE_SMALL + 3072, 0xB02, 512)
        case.inv(kind, 0, 1, queued=True)
        case.wait_csr()
        case.drain()

    # pages of three domains move under an invalidation of everything
    moved = []
    for pd, va in [(1, shared_va), (2, shared_va + PAGE_SMALL), (5, inv_va + PAGE_SMALL)]:
        moved.append(case.state.pages.small[(pd, va >> 12)].pa)
        case.page(pd, va)
    case.inv(INV_ALL, queued=True)
    for pa in moved:
        case.revoke(pa, pa + PAGE_SMALL)
    case.wait_csr()
    case.frame(0xB10, 1, shared_va + 512, 0xB01, 256)
    case.frame(0xB20, 2, shared_va + PAGE_SMALL + 512, 0xB02, 256)
    case.frame(0xE00, 5, inv_va + PAGE_SMALL + 512, 0xE09, 256)
    case.drain()
    case.unrevoke()

    # key registers without KEY_CMD, passed over by a status read
    case.csr_write(CSR_KEY_RKEY, 0xB03)
    case.csr_write(CSR_KEY_ATTR, 0x9000_0002)
    case.csr_read(CSR_STATUS, 0, 0)
    case.frame(0xB20, 2, shared_va + 128, 0xB03, 64)
    case.frame(0xB20, 2, shared_va + 256, 0xB02, 64)
    case.drain()
    case.csr_read(CSR_STATUS, 0, 0x0100FFFF)

    key_slot_gap(case)
    return case


def key_slot_gap(case):
    # 32-byte frames of their own queue pairs stream across a key removal. The frame whose header
    # comes last before the command's lookup slot holds its write responses, so the acknowledge must
    # wait for a context taken after the slot.
    pd = 24
    va = 0xC_0000_0000
    rkey = 0x1433
    case.key(rkey, va, PAGE_LARGE, pd)
    pa = case.page(pd, va, size=PAGE_LARGE)
    case.frame(0x3000, pd, va, rkey, 32)
    case.drain()

    # responses come at once, so that no context runs short and the command's slot is the only gap
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 0)
    case.knob(KNOB_SLOT_HOLD, 3000)
    case.key(rkey, va, PAGE_LARGE, pd, valid=False, queued=True)
    case.revoke(pa, pa + PAGE_LARGE)
    case.delay(150 * NS)
    for n in range(400):
        case.frame(0x3001 + n, pd, va + 32 * (n + 1), rkey, 32)
    case.wait_csr()
    case.drain()
    case.check_slot()
    case.unrevoke()
    case.knob(KNOB_SLOT_HOLD, 0)


def standard_traffic(case, qps, pd, bases, rkeys, count, lengths):
    # every frame gets two pages of its own, so frames cut by a reset overlap nothing
    fids = []
    for n in range(count):
        index = n % len(qps)
        page = case.slots.get(index, 0)
        case.slots[index] = page + 2
        length = case.random.choice(lengths)
        fids.append(case.frame(qps[index], pd, bases[index] + page * PAGE_SMALL + 32 * case.random.randrange(4),
                               rkeys[index], length))
    return fids


def case_reset_rx():
    case = Case("reset_rx", 19, 80)
    pd = 10
    qps = queue_pairs(4, 0xB00)
    bases = [0xB_0000_0000 + i * 0x100_0000 for i in range(4)]
    rkeys = [0xA00 + i for i in range(4)]

    def keys():
        for index in range(4):
            case.key(rkeys[index], bases[index], 64 * PAGE_SMALL, pd)

    keys()
    for index in range(4):
        for page in range(64):
            case.page(pd, bases[index] + page * PAGE_SMALL, latency=600 if page >= 40 else 0)

    # write responses take longer than the reset and the key rewrite together
    case.knob(KNOB_B_MIN, 8000)
    case.knob(KNOB_B_MAX, 8000)
    for index in range(4):
        case.frame(qps[index], pd, bases[index] + (40 + 2 * index) * PAGE_SMALL, rkeys[index], 256)
    fids = standard_traffic(case, qps, pd, bases, rkeys, 16, [512, 4096])
    case.wait_header(fids[10])
    case.delay(3000)
    case.csr_read_queued(CSR_STATUS)
    # requests open at the reset are answered only after new requests have been made
    case.knob(KNOB_STRAY_DELAY, 16000)
    case.reset(rx_ps=40 * NS)
    case.frame(qps[0], pd, bases[0] + 60 * PAGE_SMALL, rkeys[0], 64)
    case.drain()
    case.wait_csr()
    keys()

    case.knob(KNOB_B_MIN, 100)
    case.knob(KNOB_B_MAX, 300)
    standard_traffic(case, qps, pd, bases, rkeys, 16, [64, 1024, 4096])
    case.drain()
    case.delay(3000 * NS)
    case.check_stray()

    # every tag open at the reset stays taken until its stray answer, so new requests must use others
    late_bases = [0xB_8000_0000 + i * 0x100_0000 for i in range(4)]
    late_rkeys = [0xA10 + i for i in range(4)]
    for index in range(4):
        case.key(late_rkeys[index], late_bases[index], 8 * PAGE_SMALL, pd)
        for page in range(8):
            case.page(pd, late_bases[index] + page * PAGE_SMALL, latency=8000 if page < 2 else 0)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 0)
    for index in range(4):
        for page in range(2):
            case.frame(qps[index], pd, late_bases[index] + page * PAGE_SMALL + 64, late_rkeys[index], 256)
    case.wait_sent()
    case.delay(500 * NS)
    case.reset(rx_ps=40 * NS)
    case.delay(100 * NS)
    for index in range(4):
        case.key(late_rkeys[index], late_bases[index], 8 * PAGE_SMALL, pd)
    for index in range(4):
        for page in range(2, 8):
            case.frame(qps[index], pd, late_bases[index] + page * PAGE_SMALL + 64, late_rkeys[index], 256)
    case.drain()
    case.delay(12000 * NS)
    # the count starts again at the second reset, and the four tags open across it answer late
    case.check_stray(at_least=4)
    case.knob(KNOB_STRAY_DELAY, 0)
    return case


def case_reset_host():
    case = Case("reset_host", 20, 60)
    pd = 11
    qps = queue_pairs(4, 0xC00)
    bases = [0xC_0000_0000 + i * 0x100_0000 for i in range(4)]
    rkeys = [0xB00 + i for i in range(4)]
    for index in range(4):
        case.key(rkeys[index], bases[index], 64 * PAGE_SMALL, pd)
        for page in range(64):
            case.page(pd, bases[index] + page * PAGE_SMALL, latency=3000 if page == 33 else 0)

    for index in range(4):
        case.frame(qps[index], pd, bases[index] + 32 * PAGE_SMALL, rkeys[index], 64)
    case.drain()

    # a split frame parks its remainder while its first writes wait for responses
    case.knob(KNOB_B_MIN, 1500)
    case.knob(KNOB_B_MAX, 1800)
    standard_traffic(case, qps, pd, bases, rkeys, 12, [1024, 4096])
    split = case.frame(qps[1], pd, bases[1] + 33 * PAGE_SMALL - 1024, rkeys[1], 3000, cut=True)
    # a second one parks on list 39, whose hash no other queue pair here shares
    split = case.frame(0xC17, pd, bases[2] + 33 * PAGE_SMALL - 1024, rkeys[2], 3000, cut=True)
    case.wait_header(split)
    case.delay(300 * NS)
    case.reset(host_ps=20 * NS)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 40)

    # new frames take the freed contexts while the remainder's translation is on its way
    for n in range(48):
        index = n % 4
        case.frame(qps[index], pd, bases[index] + (20 + n % 8) * PAGE_SMALL + (n // 8) * 32,
                   rkeys[index], 32)
    standard_traffic(case, qps, pd, bases, rkeys, 12, [256, 4096])
    case.drain()

    # frames whose writes were all answered before a host reset still complete OK
    case.knob(KNOB_CPL_STALL, 5000)
    for n in range(40):
        index = n % 4
        va = bases[index] + (40 + n % 10) * PAGE_SMALL + (n // 10) * 64
        case.frame(qps[index], pd, va, rkeys[index], 64)
    case.delay(2000 * NS)
    case.reset(host_ps=20 * NS)
    case.drain()

    every_context_at_host_reset(case, qps[0], pd, bases[0], rkeys[0])
    lone_frame_at_host_reset(case, pd, bases[3], rkeys[3])
    return case


def every_context_at_host_reset(case, qp, pd, base, rkey):
    # list 39 is idle since its remainder was dropped at the first host reset, and still names that
    # remainder's context. Every context holds a frame with writes open at this host reset, and the
    # held completions keep them aborted for a while, in which nothing may replay from list 39.
    assert qp_hash(qp) != 39
    # pages warmed first, so that no frame waits for the agent
    for page in range(50, 58):
        case.frame(qp, pd, base + page * PAGE_SMALL + 2048, rkey, 32)
    case.drain()

    case.knob(KNOB_B_MIN, 1500)
    case.knob(KNOB_B_MAX, 1800)
    for n in range(16):
        last = case.frame(qp, pd, base + (50 + n // 2) * PAGE_SMALL + (n % 2) * 1024, rkey, 256)
    case.wait_header(last)
    case.delay(300 * NS)
    case.knob(KNOB_CPL_STALL, 2000)
    case.reset(host_ps=20 * NS)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 40)
    case.drain()


def lone_frame_at_host_reset(case, pd, base, rkey):
    # a frame of list 20 meets a host reset in an idle block, after a park on another list. It has a
    # context and no parked record ahead of it, so it ends ABORTED, and its held response means that
    # no write can have been answered.
    lone = 0xC24
    assert qp_hash(lone) == 20 and qp_hash(0xC05) != 20
    case.frame(0xC05, pd, base + 61 * PAGE_SMALL, rkey, 64)
    case.frame(0xC03, pd, base + 60 * PAGE_SMALL, rkey, 64)
    case.drain()

    fid = case.frame(lone, pd, base + 60 * PAGE_SMALL + 1024, rkey, 256, b_delay=2000, abort=True)
    case.wait_header(fid)
    case.reset(host_ps=20 * NS)
    case.drain()


def case_reset_sweep():
    case = Case("reset_sweep", 21, 150)
    pd = 12
    qp = 0xD01
    base = 0xD_0000_0000
    rkey = 0xC01
    case.key(rkey, base, 16 * PAGE_SMALL, pd)
    for page in range(16):
        case.page(pd, base + page * PAGE_SMALL)
    case.knob(KNOB_B_MIN, 10)
    case.knob(KNOB_B_MAX, 20)
    for page in range(16):
        case.frame(qp, pd, base + page * PAGE_SMALL, rkey, 64)
    case.drain()

    # each step moves the reset by 0.73 ns against both clocks
    for step in range(48):
        page = step % 16
        fid = case.frame(qp, pd, base + page * PAGE_SMALL + 256 * (step // 16 + 1), rkey, 256)
        case.frame(qp, pd, base + ((page + 5) % 16) * PAGE_SMALL + 1024 * (step // 16 + 1), rkey, 1024)
        case.wait_header(fid)
        case.delay(4000 + step * 730)
        if step % 2:
            case.reset(host_ps=4 * NS)
        else:
            case.reset(rx_ps=40 * NS)
            case.delay(500 * NS)
            case.key(rkey, base, 16 * PAGE_SMALL, pd)
        case.drain()

    # register commands against an rx reset
    for step in range(8):
        case.csr_read_queued(CSR_STATUS)
        case.delay(step * 1700 + 500)
        case.reset(rx_ps=40 * NS)
        case.wait_csr()
        case.delay(500 * NS)
    case.key(rkey, base, 16 * PAGE_SMALL, pd)
    for page in range(16):
        case.frame(qp, pd, base + page * PAGE_SMALL + 2048, rkey, 2048)
    case.drain()
    return case


def case_reset_min():
    case = Case("reset_min", 22, 100)
    # the first operation gives the power-on reset lengths
    case.lines.insert(0, record(OP_RESET, b=40 * NS, c=4 * NS, d=40 * NS))
    pd = 13
    qps = queue_pairs(3, 0xE00)
    bases = [0xE_0000_0000 + i * 0x100_0000 for i in range(3)]
    rkeys = [0xD00 + i for i in range(3)]

    def keys():
        for index in range(3):
            case.key(rkeys[index], bases[index], 64 * PAGE_SMALL, pd)

    keys()
    for index in range(3):
        for page in range(64):
            case.page(pd, bases[index] + page * PAGE_SMALL)
    case.knob(KNOB_B_MIN, 20)
    case.knob(KNOB_B_MAX, 200)
    standard_traffic(case, qps, pd, bases, rkeys, 12, [64, 2048, 4096])
    case.drain()

    resets = [
        dict(rx_ps=40 * NS),
        dict(host_ps=4 * NS),
        dict(reg_ps=40 * NS),
        dict(rx_ps=40 * NS, host_ps=4 * NS),
        dict(rx_ps=40 * NS, host_ps=4 * NS, reg_ps=40 * NS),
    ]
    for lengths in resets:
        fids = standard_traffic(case, qps, pd, bases, rkeys, 9, [512, 4096])
        case.wait_header(fids[3])
        case.delay(2000)
        if lengths.get("reg_ps"):
            case.csr_read_queued(CSR_STATUS)
            case.delay(15 * NS)
        case.reset(**lengths)
        if lengths.get("reg_ps"):
            # the register port starts its next access in the first cycle after the reset
            case.csr_read(CSR_KEY_RKEY, 0, 0xFFFFFFFF)
            case.csr_read(CSR_INV_PD, 0, 0xFFFFFFFF)
        case.wait_csr()
        case.drain()
        if lengths.get("rx_ps"):
            case.delay(500 * NS)
            keys()
        standard_traffic(case, qps, pd, bases, rkeys, 6, [64, 4096])
        case.drain()

    # scan shift and capture with write data waiting, then every reset
    case.knob(KNOB_WREADY, 0)
    case.frame(qps[0], pd, bases[0] + 62 * PAGE_SMALL, rkeys[0], 900)
    case.delay(400 * NS)
    case.capture(3)
    case.reset(rx_ps=40 * NS, host_ps=4 * NS, reg_ps=40 * NS)
    case.knob(KNOB_WREADY, 100)
    case.delay(500 * NS)
    keys()
    standard_traffic(case, qps, pd, bases, rkeys, 6, [64, 4096])
    case.drain()
    return case


def case_reset_request():
    case = Case("reset_request", 23, 200)
    pd = 25
    qp = 0xF01
    base = 0xF_0000_0000
    rkey = 0xE01
    steps = 64
    pages = 2 * steps + 2

    def key():
        case.key(rkey, base, pages * PAGE_SMALL, pd)

    key()
    for page in range(pages):
        case.page(pd, base + page * PAGE_SMALL)
    case.frame(qp, pd, base, rkey, 64)
    case.drain()

    # the agent takes every request at once and answers those open at a reset long after the next request
    case.knob(KNOB_REQ_READY, 100)
    case.knob(KNOB_STRAY_DELAY, 4000)

    # the request for a cold page is loaded 18 cycles after its header, so the agent takes it at the first
    # edge of the internal reset when the pin falls 9.5 to 10.2 ns after the wait. The pin moves by a
    # quarter cycle a step from 4 ns to 14.7 ns, and the frame after the reset misses again to ask on the
    # lowest free tag.
    for step in range(steps):
        fid = case.frame(qp, pd, base + (2 * step + 1) * PAGE_SMALL + 128, rkey, 64)
        case.wait_header(fid)
        case.delay(4000 + step * 170)
        case.reset(rx_ps=40 * NS)
        case.delay(500 * NS)
        key()
        case.frame(qp, pd, base + (2 * step + 2) * PAGE_SMALL + 256, rkey, 64)
        case.drain()

    case.delay(8000 * NS)
    case.check_stray()
    case.knob(KNOB_STRAY_DELAY, 0)
    return case


def case_meet_remainder():
    # M3: a key removal meets a split frame whose remainder is parked for a slow page
    case = Case("meet_remainder", 31, 40)
    pd = 26
    qp = 0x1101
    failing_qp = 0x1102
    base = 0x12_0000_0000
    rkey = 0x1501
    case.key(rkey, base, 8 * PAGE_SMALL, pd)
    pages = [case.page(pd, base + page * PAGE_SMALL, latency=3000 if page in (1, 5) else 0, fail=page == 5)
             for page in range(8)]
    case.frame(qp, pd, base + 64, rkey, 64)
    case.frame(failing_qp, pd, base + 4 * PAGE_SMALL + 64, rkey, 64)
    case.drain()

    # the first pages' responses come before the remainders' pages, and the remainder's long after them.
    # One remainder's page fails, so that frame ends XLT_FAIL. A frame parked whole behind the first
    # is checked again when it replays.
    case.knob(KNOB_B_MIN, 1500)
    case.knob(KNOB_B_MAX, 1500)
    split = case.frame(qp, pd, base + PAGE_SMALL - 1024, rkey, 3000, checked=True)
    case.frame(failing_qp, pd, base + 5 * PAGE_SMALL - 512, rkey, 2000, checked=True)
    behind = case.frame(qp, pd, base + 2048, rkey, 256, pre_gap=40, last=True)
    case.wait_header(behind)
    case.delay(20 * NS)
    case.key(rkey, base, 8 * PAGE_SMALL, pd, valid=False, queued=True)
    for page in (0, 1, 4):
        case.revoke(pages[page], pages[page] + PAGE_SMALL)
    case.wait_csr()
    case.frame(qp, pd, base + 3 * PAGE_SMALL, rkey, 64)
    case.drain()
    case.unrevoke()
    assert split < behind
    return case


def case_meet_kept():
    # M8: invalidations meet answers already taken, while a live frame paused mid-stream keeps the lookup
    # slot busy, so the fill and the replay wait
    case = Case("meet_kept", 32, 120)
    pd = 27
    qps = queue_pairs(6, 0x1200)
    base = 0x13_0000_0000
    rkey = 0x1602
    case.key(rkey, base, 64 * PAGE_SMALL, pd)
    case.page(pd, base)
    case.frame(qps[5], pd, base + 4032, rkey, 64)
    case.drain()

    # a good answer waits for its fill and is kept for the replays of two queue pairs; the page moves
    # under an invalidation by page, and a frame after the command must find the new page
    cold = base + PAGE_SMALL
    old = case.page(pd, cold, latency=150)
    case.frame(qps[0], pd, cold + 64, rkey, 64, last=True)
    case.frame(qps[3], pd, cold + 512, rkey, 64, last=True)
    live = case.frame(qps[1], pd, base + 256, rkey, 2048, pause_beat=2, pause_len=3000)
    case.wait_header(live)
    case.delay(400 * NS)
    case.page(pd, cold, latency=150)
    case.inv(INV_PAGE, cold, pd, queued=True)
    case.revoke(old, old + PAGE_SMALL)
    case.wait_csr()
    case.check_kept(pd, cold)
    case.frame(qps[2], pd, cold + 1024, rkey, 256)
    case.drain()
    case.unrevoke()

    # a failed answer is kept for the replay alone, and the page is mapped before an invalidation by
    # domain, so the frame must end OK
    failing = base + 2 * PAGE_SMALL
    case.page(pd, failing, fail=True, latency=150)
    case.frame(qps[3], pd, failing + 64, rkey, 64, last=True)
    live = case.frame(qps[4], pd, base + 2560, rkey, 1024, pause_beat=2, pause_len=3000)
    case.wait_header(live)
    case.delay(400 * NS)
    case.page(pd, failing, latency=150)
    case.inv(INV_PD, 0, pd, queued=True)
    case.wait_csr()
    case.check_kept(pd, failing)
    case.drain()

    # a split frame's remainder waits for a kept answer, and its page moves under an invalidation of
    # everything
    first = base + 56 * PAGE_SMALL
    case.page(pd, first)
    case.frame(qps[2], pd, first + 64, rkey, 64)
    case.drain()
    second = first + PAGE_SMALL
    old = case.page(pd, second, latency=150)
    case.frame(qps[0], pd, second - 512, rkey, 1024, last=True)
    live = case.frame(qps[1], pd, base + 256, rkey, 2048, pause_beat=2, pause_len=3000)
    case.wait_header(live)
    case.delay(400 * NS)
    case.page(pd, second, latency=150)
    case.inv(INV_ALL, queued=True)
    case.revoke(old, old + PAGE_SMALL)
    case.wait_csr()
    case.check_kept(pd, second)
    case.drain()
    case.unrevoke()

    # the end of the pause, and with it the fill's lookup slot, moves by one cycle a step across the
    # invalidation, so that the fill comes just before, with or just after it. A frame after the
    # command must find the new page.
    for step in range(STEPS_KEPT):
        cold = base + (4 + step) * PAGE_SMALL
        old = case.page(pd, cold, latency=150)
        case.frame(qps[0], pd, cold + 64, rkey, 64)
        live = case.frame(qps[1], pd, base + 256, rkey, 2048, pause_beat=2, pause_len=784 + step)
        case.wait_header(live)
        case.delay(400 * NS)
        case.page(pd, cold, latency=150)
        case.inv(INV_PAGE, cold, pd, queued=True)
        case.revoke(old, old + PAGE_SMALL)
        case.wait_csr()
        case.frame(qps[2], pd, cold + 1024, rkey, 256)
        case.drain()
        case.unrevoke()
    return case


def case_kept_size():
    # the kept answer's page size bit. Sixteen frames on a hot page hold every context until their
    # late write responses, so the records parked for missing pages replay only then. Their answers
    # come first and fill the translation cache in turn: the answer under test first, into an empty
    # set, then four 4 KB pages of the same bank and set, the last of which replaces it. Its replay
    # therefore misses the cache and takes the kept copy.
    case = Case("kept_size", 39, 120)
    pd = 29
    base = 0x15_0000_0000
    rkey = 0x1703
    qps = queue_pairs(24, 0x1300)
    case.key(rkey, base, 16 * PAGE_LARGE, pd)
    hot = base + 15 * PAGE_LARGE
    case.page(pd, hot)
    case.frame(qps[0], pd, hot + 64, rkey, 64)
    case.drain()

    def evicted(va, line, regions, length, step):
        # the frame under test, then four 4 KB pages at cache line LINE (address bits 20:12) of other
        # 2 MB regions, which share the set and bank of the answer under test
        case.knob(KNOB_B_MIN, 900)
        case.knob(KNOB_B_MAX, 900)
        case.frame(qps[17], pd, va, rkey, length)
        for n in range(4):
            page = base + (regions + n) * PAGE_LARGE + line * PAGE_SMALL
            case.page(pd, page, latency=160 + 12 * n)
            case.frame(qps[18 + n], pd, page + 128, rkey, 64)
        for n in range(16):
            case.frame(qps[1 + n], pd, hot + (1 + step) * 1024 + 64 * n, rkey, 64)
        case.drain()
        case.knob(KNOB_B_MIN, 0)
        case.knob(KNOB_B_MAX, 0)

    # a 2 MB answer, for a frame on 4 KB page 5 of the region (from 0) that runs into page 6. A 2 MB entry
    # lies in bank VA[21] and set VA[29:22], as does a 4 KB entry of line {VA[29:22], VA[21]}.
    region = base + 2 * PAGE_LARGE
    line = (region >> 21) & 0x1FF
    case.page(pd, region, size=PAGE_LARGE, latency=150)
    evicted(region + 5 * PAGE_SMALL + 3584, line, 4, 1024, 0)

    # a 4 KB answer whose address has bit 63 set and whose bits 20:12 differ from the page's, in the
    # other bank, whose replacement pointer has not moved
    cold = base + 3 * PAGE_LARGE + (line ^ 0x37) * PAGE_SMALL
    assert (cold >> 12) & 1 != line & 1
    case.page(pd, cold, pa=(1 << 63) | 0x51_0000_0000 | 0x1AA << 12, latency=150)
    evicted(cold + 256, (cold >> 12) & 0x1FF, 8, 512, 1)
    return case


STEPS_KEPT = 48


def case_meet_overlap():
    # M12: frames of two queue pairs write the same bytes, and the slave answers one frame of each pair
    # late, so that either frame can land last
    case = Case("meet_overlap", 33, 40)
    case.reference = Reference(free_order=True)
    pd = 28
    qp_a, qp_b = queue_pairs(2, 0x1300)
    assert qp_hash(qp_a) != qp_hash(qp_b)
    base = 0x14_0000_0000
    rkey = 0x1703
    case.key(rkey, base, 8 * PAGE_SMALL, pd)
    for page in range(8):
        case.page(pd, base + page * PAGE_SMALL)
        case.frame(0x1380, pd, base + page * PAGE_SMALL + 4064, rkey, 32)
    case.drain()

    # first frame's range, second frame's range, and which of them is answered late
    pairs = [
        (0, 1024, 0, 1024, "a"),
        (PAGE_SMALL, 1024, PAGE_SMALL, 1024, "b"),
        (2 * PAGE_SMALL + 1000, 500, 2 * PAGE_SMALL, 4000, "a"),
        (3 * PAGE_SMALL + 100, 1000, 3 * PAGE_SMALL + 601, 1400, "b"),
        (4 * PAGE_SMALL + 3000, 2000, 5 * PAGE_SMALL - 500, 1000, "a"),
        (6 * PAGE_SMALL + 5, 27, 6 * PAGE_SMALL + 17, 40, "b"),
    ]
    for offset_a, length_a, offset_b, length_b, late in pairs:
        case.frame(qp_a, pd, base + offset_a, rkey, length_a, b_delay=2000 if late == "a" else 0)
        case.frame(qp_b, pd, base + offset_b, rkey, length_b, b_delay=2000 if late == "b" else 0)
        case.drain()
    return case


def case_meet_power():
    # M18: rx_rst_n and reg_rst_n together while every tag is open; the agent is reset with them, so
    # the new requests must take the forgotten tags
    case = Case("meet_power", 34, 60)
    pd = 29
    qps = queue_pairs(8, 0x1400)
    base = 0x15_0000_0000
    rkey = 0x1804

    def key():
        case.key(rkey, base, 64 * PAGE_SMALL, pd)

    key()
    case.knob(KNOB_AGENT_FORGET, 1)
    for turn, reg_ps in enumerate([40 * NS, 200 * NS]):
        for n in range(8):
            case.page(pd, base + (16 * turn + n) * PAGE_SMALL, latency=60000)
            case.frame(qps[n], pd, base + (16 * turn + n) * PAGE_SMALL + 64, rkey, 128)
        case.wait_sent()
        case.delay(300 * NS)
        case.check_open(8)
        case.reset(rx_ps=40 * NS, reg_ps=reg_ps)
        case.delay(500 * NS)
        key()
        for n in range(8):
            case.page(pd, base + (16 * turn + 8 + n) * PAGE_SMALL, latency=100)
            case.frame(qps[n], pd, base + (16 * turn + 8 + n) * PAGE_SMALL + 64, rkey, 128)
        case.drain()
        case.check_reused(8)

    # a request held at the port at the combined reset is withdrawn, so the agent must never see it
    held_qp = 0x14F0
    case.knob(KNOB_REQ_READY, 0)
    case.page(pd, base + 40 * PAGE_SMALL)
    case.frame(held_qp, pd, base + 40 * PAGE_SMALL + 64, rkey, 128)
    case.wait_sent()
    case.delay(300 * NS)
    case.check_open(0, offered=True)
    case.knob(KNOB_FORBID_QP, held_qp + 1)
    case.reset(rx_ps=40 * NS, reg_ps=40 * NS)
    case.knob(KNOB_REQ_READY, 100)
    case.delay(500 * NS)
    key()
    for n in range(8):
        case.page(pd, base + (41 + n) * PAGE_SMALL, latency=100)
        case.frame(qps[n], pd, base + (41 + n) * PAGE_SMALL + 64, rkey, 128)
    case.drain()
    case.knob(KNOB_FORBID_QP, 0)
    return case


def case_meet_host():
    # M24: key and invalidation commands against host_rst_n, in the command's drain and with the
    # command written during a long reset
    case = Case("meet_host", 35, 200)
    pd = 30
    qps = queue_pairs(4, 0x1500)
    base = 0x16_0000_0000
    rkey = 0x1905
    case.key(rkey, base, 64 * PAGE_SMALL, pd)
    for page in range(32):
        case.page(pd, base + page * PAGE_SMALL)
        case.frame(qps[page % 4], pd, base + page * PAGE_SMALL + 4032, rkey, 64)
    case.drain()

    # command, host reset length, time from the command's queueing to the reset, checks
    turns = [
        ("key", 3000 * NS, 800 * NS, COMMAND_FRAMES_ENDED | COMMAND_IN_HOST_RESET),
        ("page", 20 * NS, 600 * NS, COMMAND_FRAMES_ENDED),
        ("key", 3000 * NS, 0, COMMAND_FRAMES_ENDED | COMMAND_IN_HOST_RESET),
        ("all", 3000 * NS, 600 * NS, COMMAND_FRAMES_ENDED | COMMAND_IN_HOST_RESET),
    ]
    for turn, (command, host_ps, delay_ps, checks) in enumerate(turns):
        # the slave holds every response past the reset, so each frame has data to abort
        case.knob(KNOB_B_MIN, 3000)
        case.knob(KNOB_B_MAX, 3000)
        first = 8 * turn
        fids = [case.frame(qps[n], pd, base + (first + n) * PAGE_SMALL + 128, rkey, 1024, checked=True)
                for n in range(4)]
        case.wait_header(fids[-1])
        case.delay(100 * NS)
        moved = base + (first + 5) * PAGE_SMALL
        if command == "key":
            case.key(rkey, base, 64 * PAGE_SMALL, pd, valid=False, queued=True)
            case.revoke(base, base + 64 * PAGE_SMALL)
        else:
            old = case.state.pages.small[(pd, moved >> 12)].pa
            case.page(pd, moved)
            case.inv(INV_PAGE if command == "page" else INV_ALL, moved, pd, queued=True)
            case.revoke(old, old + PAGE_SMALL)
        if delay_ps:
            case.delay(delay_ps)
        case.reset(host_ps=host_ps)
        case.wait_csr()
        case.check_command(checks)
        case.knob(KNOB_B_MIN, 0)
        case.knob(KNOB_B_MAX, 40)
        case.frame(qps[0], pd, moved + 256, rkey, 512)
        case.drain()
        case.unrevoke()
        if command == "key":
            case.key(rkey, base, 64 * PAGE_SMALL, pd)

    # a split frame whose remainder waits for a slow page at the reset, so that its context is freed
    # only when the record is dropped
    case.page(pd, base + 32 * PAGE_SMALL)
    case.page(pd, base + 33 * PAGE_SMALL, latency=4000)
    case.frame(qps[1], pd, base + 32 * PAGE_SMALL, rkey, 64)
    case.drain()
    case.knob(KNOB_B_MIN, 3000)
    case.knob(KNOB_B_MAX, 3000)
    split = case.frame(qps[1], pd, base + 33 * PAGE_SMALL - 1024, rkey, 3000, cut=True)
    case.wait_header(split)
    case.delay(100 * NS)
    case.key(rkey, base, 64 * PAGE_SMALL, pd, valid=False, queued=True)
    case.revoke(base, base + 64 * PAGE_SMALL)
    case.delay(800 * NS)
    case.reset(host_ps=20 * NS)
    case.wait_csr()
    case.check_command(COMMAND_FRAMES_ENDED)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 40)
    case.drain()
    case.unrevoke()
    case.key(rkey, base, 64 * PAGE_SMALL, pd)

    # a frame parked whole for a slow page is kept at the reset and checked again when it replays
    for n in range(3):
        case.page(pd, base + (40 + n) * PAGE_SMALL)
        case.frame(qps[n], pd, base + (40 + n) * PAGE_SMALL + 4032, rkey, 64)
    case.drain()
    case.knob(KNOB_B_MIN, 3000)
    case.knob(KNOB_B_MAX, 3000)
    case.page(pd, base + 35 * PAGE_SMALL, latency=4000)
    fids = [case.frame(qps[n], pd, base + (40 + n) * PAGE_SMALL + 128, rkey, 1024, checked=True) for n in range(3)]
    parked = case.frame(qps[3], pd, base + 35 * PAGE_SMALL + 64, rkey, 512, last=True)
    case.wait_header(parked)
    case.delay(100 * NS)
    case.key(rkey, base, 64 * PAGE_SMALL, pd, valid=False, queued=True)
    case.revoke(base, base + 64 * PAGE_SMALL)
    case.delay(800 * NS)
    case.reset(host_ps=20 * NS)
    case.wait_csr()
    case.check_command(COMMAND_FRAMES_ENDED)
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 40)
    case.drain()
    case.unrevoke()
    assert fids[-1] < parked

    # a 20 ns host reset at 40 phases 1.1 ns apart from the request of a key removal or of an
    # invalidation by page, across the command's lookup slot, its settle cycles and its drain
    case.key(rkey, base, 64 * PAGE_SMALL, pd)
    for page in range(44, 60):
        case.page(pd, base + page * PAGE_SMALL)
        case.frame(qps[0], pd, base + page * PAGE_SMALL + 4032, rkey, 64)
    case.drain()
    for step in range(STEPS_HOST):
        case.knob(KNOB_B_MIN, 1500)
        case.knob(KNOB_B_MAX, 1500)
        pages = [44 + (2 * step + n) % 16 for n in range(3)]
        fids = [case.frame(qps[n], pd, base + pages[n] * PAGE_SMALL + 256, rkey, 512, checked=True)
                for n in range(2)]
        case.wait_header(fids[-1])
        moved = base + pages[2] * PAGE_SMALL
        if step % 2 == 0:
            case.key(rkey, base, 64 * PAGE_SMALL, pd, valid=False, queued=True)
            case.revoke(base, base + 64 * PAGE_SMALL)
        else:
            old = case.state.pages.small[(pd, moved >> 12)].pa
            case.page(pd, moved)
            case.inv(INV_PAGE, moved, pd, queued=True)
            case.revoke(old, old + PAGE_SMALL)
        case.wait_command()
        case.delay(step * 1100)
        case.reset(host_ps=20 * NS)
        case.wait_csr()
        case.check_command(COMMAND_FRAMES_ENDED)
        case.knob(KNOB_B_MIN, 0)
        case.knob(KNOB_B_MAX, 40)
        case.frame(qps[2], pd, moved + 2048, rkey, 256)
        case.drain()
        case.unrevoke()
        if step % 2 == 0:
            case.key(rkey, base, 64 * PAGE_SMALL, pd)
    return case


def case_zero_length():
    # release 1.3: a zero-length frame is neither checked against the key cache nor translated, so it
    # completes OK, writes nothing, sends no translation request and never parks for its own page
    case = Case("zero_length", 36, 120)
    pd = 31
    other_pd = 32
    base = 0x17_0000_0000
    rkey = 0x1A06
    no_write = 0x1A07
    other_domain = 0x1A08
    absent = 0x1A09
    removed = 0x1A0A
    qps = queue_pairs(6, 0x1600)
    case.key(rkey, base, 16 * PAGE_SMALL, pd)
    case.key(no_write, base, 16 * PAGE_SMALL, pd, rights=0xE, way=1)
    case.key(other_domain, base, 16 * PAGE_SMALL, other_pd, way=2)
    for page in range(4):
        case.page(pd, base + page * PAGE_SMALL)
    # page 6 fails at the agent, page 7 is not mapped at all, and pages 5 to 7 are never asked for
    case.page(pd, base + 5 * PAGE_SMALL)
    case.page(pd, base + 6 * PAGE_SMALL, fail=True)
    for page in range(4):
        case.frame(qps[0], pd, base + page * PAGE_SMALL + 64, rkey, 64)
    case.drain()

    # every check that a zero-length frame would fail, and pages that miss, while requests are held at
    # the port: nothing may park, and the queue pair may ask for no page when requests flow again
    zero_qp = qps[1]
    end = base + 16 * PAGE_SMALL
    case.knob(KNOB_FORBID_QP, zero_qp + 1)
    case.knob(KNOB_REQ_READY, 0)
    for va, key in [(base + 96, absent), (base + 128, other_domain), (base + 160, no_write),
                    (end + 32, rkey), (base - 1, rkey), (end + 1, rkey),
                    (base + 5 * PAGE_SMALL + 100, rkey), (base + 6 * PAGE_SMALL, rkey),
                    (base + 7 * PAGE_SMALL + 4000, rkey), (base + 7 * PAGE_SMALL, absent),
                    (base + 64 * PAGE_SMALL, other_domain)]:
        case.frame(zero_qp, pd, va, key, 0)
    case.frame(zero_qp, other_pd, base + 192, rkey, 0)
    case.frame(qps[2], pd, base + PAGE_SMALL + 256, rkey, 128)
    case.wait_sent()
    case.delay(300 * NS)
    case.csr_read(CSR_STATUS, 0, 0xFF00)
    case.knob(KNOB_REQ_READY, 100)
    case.drain()
    case.knob(KNOB_FORBID_QP, 0)

    # behind a frame of its queue pair that waits for a slow page, a zero-length frame with no key
    # parks for order and completes after it, OK, and so does the frame behind it
    order_qp = qps[2]
    case.page(pd, base + 8 * PAGE_SMALL, latency=2000)
    case.frame(order_qp, pd, base + 8 * PAGE_SMALL + 64, rkey, 256)
    case.frame(order_qp, pd, base + 7 * PAGE_SMALL + 8, absent, 0)
    case.frame(order_qp, pd, base + 2 * PAGE_SMALL + 512, rkey, 64)
    case.frame(order_qp, pd, base + 6 * PAGE_SMALL + 8, no_write, 0)
    case.drain()

    # a zero-length frame parked behind a slow page replays after a key command that removes its entry
    replay_qp = qps[3]
    case.key(removed, base, 16 * PAGE_SMALL, pd, way=3)
    case.page(pd, base + 9 * PAGE_SMALL, latency=3000)
    case.frame(replay_qp, pd, base + 9 * PAGE_SMALL + 64, rkey, 256)
    parked = case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 32, removed, 0, last=True)
    case.wait_header(parked)
    case.delay(20 * NS)
    case.key(removed, base, 16 * PAGE_SMALL, pd, way=3, valid=False, queued=True)
    case.wait_csr()
    case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 64, removed, 0)
    case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 64, removed, 64)
    case.drain()

    # the same after an invalidation of its page, which the agent now fails
    inv_qp = qps[4]
    case.page(pd, base + 10 * PAGE_SMALL, latency=3000)
    case.frame(inv_qp, pd, base + 10 * PAGE_SMALL + 64, rkey, 256)
    parked = case.frame(inv_qp, pd, base + PAGE_SMALL + 32, rkey, 0, last=True)
    case.wait_header(parked)
    case.delay(20 * NS)
    case.page(pd, base + PAGE_SMALL, fail=True)
    case.inv(INV_PAGE, base + PAGE_SMALL, pd, queued=True)
    case.wait_csr()
    case.frame(inv_qp, pd, base + PAGE_SMALL + 64, rkey, 0)
    case.drain()

    # zero-length frames of every kind between aligned one-beat frames, one frame every two cycles
    rate_qps = queue_pairs(8, 0x1640)
    large = 0x17_4000_0000
    large_key = 0x1A0B
    case.key(large_key, large, PAGE_LARGE, pd, way=1)
    case.page(pd, large, size=PAGE_LARGE)
    case.frame(rate_qps[0], pd, large + PAGE_LARGE - 32, large_key, 32)
    case.drain()
    # a hit, no key, another domain, no remote write, out of bounds, a page that the agent does not
    # map and a page that it fails
    zero_kinds = [(large_key, pd, large), (absent, pd, large), (large_key, other_pd, large),
                  (no_write, pd, base), (large_key, pd, large + PAGE_LARGE + 64),
                  (rkey, pd, base + 7 * PAGE_SMALL), (rkey, pd, base + 6 * PAGE_SMALL)]
    case.knob(KNOB_B_TIMED, TIMED_TWICE_CONTEXTS)
    case.knob(KNOB_MEASURE, 1)
    for n in range(1200):
        index = n % 8
        if n % 2:
            key, frame_pd, va = zero_kinds[(n // 2) % len(zero_kinds)]
            case.frame(rate_qps[index], frame_pd, va + 32 * (n % 64), key, 0)
        else:
            case.frame(rate_qps[index], pd, large + index * 0x4_0000 + (n // 16) * 32, large_key, 32)
    case.drain()
    case.knob(KNOB_MEASURE, 0)
    case.figure(FIGURE_FRAME_RATE)
    case.knob(KNOB_B_TIMED, 0)
    return case


def reset_seen_edges(delay_ps):
    # the host reset falls delay_ps after the testbench sees a header taken, at the header's capture
    # edge (edge 1) or the edge after it. An edge that meets the fall may or may not sample it, and the
    # synchronizer's last stage acts RESET_STAGES edges after the first sample.
    first = 1 + delay_ps // RX_PERIOD_PS
    return range(first + RESET_STAGES, first + RESET_STAGES + 3)


def case_zero_reset():
    # M19 for a frame of length zero: a host reset swept from its header to past its placement, one
    # after it was placed behind a frame of its queue pair whose writes are open, and one that finds
    # it parked whole behind a frame of its parking list
    case = Case("zero_reset", 37, 120)
    pd = 33
    base = 0x19_0000_0000
    rkey = 0x1C01
    absent = 0x1C02
    qp, other = queue_pairs(2, 0x1700)
    sharing = qp ^ 0x41
    assert qp_hash(sharing) == qp_hash(qp) and qp_hash(other) != qp_hash(qp)
    case.key(rkey, base, 16 * PAGE_SMALL, pd)
    for page in range(8):
        case.page(pd, base + page * PAGE_SMALL)
    for page in range(8):
        case.frame(qp, pd, base + page * PAGE_SMALL + 64, rkey, 64)
    case.drain()

    # steps of 250 ps across 13 rx_clk cycles, the key present in every other one
    for step in range(36):
        delay = 250 * step
        mask = zero_length_at_host_reset(reset_seen_edges(delay))
        fid = case.frame(qp, pd, base + 32 * step, absent if step % 2 else rkey, 0, reset_mask=mask)
        case.wait_header(fid)
        case.delay(delay)
        case.reset(host_ps=4 * NS)
        case.drain()

    # the frame ahead still waits for its write responses, and may end ABORTED without writes, so it
    # has a page of its own
    case.knob(KNOB_B_MIN, 2000)
    case.knob(KNOB_B_MAX, 2000)
    for step in range(4):
        case.frame(qp, pd, base + (4 + step) * PAGE_SMALL + 2048, rkey, 512)
        fid = case.frame(qp, pd, base + 3 * PAGE_SMALL, absent, 0,
                         reset_mask=zero_length_at_host_reset(reset_seen_edges(200 * NS)))
        case.wait_header(fid)
        case.delay(200 * NS)
        case.reset(host_ps=4 * NS)
        case.drain()
    case.knob(KNOB_B_MIN, 0)
    case.knob(KNOB_B_MAX, 0)

    # parked whole behind a frame that waits for a slow page, of its own queue pair and of another one
    # with the same hash, and a frame of another list beside them
    for step in range(2):
        slow = base + (8 + step) * PAGE_SMALL
        case.page(pd, slow, latency=3000)
        case.frame(qp, pd, slow + 64, rkey, 256)
        parked = zero_length_at_host_reset((), parked=True)
        case.frame(qp, pd, base + 96, absent, 0, reset_mask=parked)
        fid = case.frame(sharing, pd, base + 128, rkey, 0, reset_mask=parked)
        case.frame(other, pd, base + 160, absent, 0)
        case.wait_header(fid)
        case.delay(200 * NS)
        case.reset(host_ps=4 * NS)
        case.drain()
    return case


def case_zero_status():
    # a frame of length zero waits behind the parked record of another queue pair of its parking list,
    # and STATUS counts its record; requests are held at the port, so the record ahead waits for its
    # page until the read is done
    case = Case("zero_status", 38, 60)
    pd = 34
    base = 0x1A_0000_0000
    rkey = 0x1D01
    absent = 0x1D02
    owner, other = queue_pairs(2, 0x1780)
    sharing = [owner ^ 0x41, owner ^ 0x82]
    assert all(qp_hash(qp) == qp_hash(owner) for qp in sharing) and qp_hash(other) != qp_hash(owner)
    case.key(rkey, base, 16 * PAGE_SMALL, pd)
    for page in range(4):
        case.page(pd, base + page * PAGE_SMALL)
    for n, qp in enumerate([owner, other] + sharing):
        case.frame(qp, pd, base + n * PAGE_SMALL + 64, rkey, 64)
    case.drain()
    case.csr_read(CSR_STATUS, 0, 0xFFFF)

    cold = base + 8 * PAGE_SMALL
    case.page(pd, cold)
    case.knob(KNOB_REQ_READY, 0)
    case.frame(owner, pd, cold + 64, rkey, 256)
    case.frame(sharing[0], pd, base + 128, absent, 0)
    case.frame(sharing[1], pd, base + PAGE_SMALL, rkey, 0)
    case.frame(other, pd, base + 192, absent, 0)
    case.wait_sent()
    case.delay(300 * NS)
    # the owner's record and one for each frame of length zero behind it, and no context busy
    case.csr_read(CSR_STATUS, (1 + len(sharing)) << 8, 0xFFFF)
    case.knob(KNOB_REQ_READY, 100)
    case.drain()
    case.csr_read(CSR_STATUS, 0, 0xFFFF)
    return case


STEPS_HOST = 40


CASES = [case_workload, case_framerate, case_shapes, case_errors, case_miss, case_order,
         case_backpressure, case_csr, case_reset_rx, case_reset_host, case_reset_sweep,
         case_reset_min, case_reset_request, case_meet_remainder, case_meet_kept, case_meet_overlap,
         case_meet_power, case_meet_host, case_zero_length, case_zero_reset, case_zero_status,
         case_kept_size]


def main_into(folder):
    os.makedirs(folder, exist_ok=True)
    for build in CASES:
        build().write(folder)


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    main_into(sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases"))


if __name__ == "__main__":
    main()
