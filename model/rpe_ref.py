from dataclasses import dataclass, field

PAGE_SMALL = 1 << 12
PAGE_LARGE = 1 << 21
MASK64 = (1 << 64) - 1

OK = 0
KEY_MISS = 1
PD_ERR = 2
RIGHTS_ERR = 3
BOUNDS_ERR = 4
XLT_FAIL = 5
HOST_ERR = 6
ABORTED = 7


def qp_hash(qp):
    return (qp ^ (qp >> 6) ^ (qp >> 12) ^ (qp >> 18)) & 0x3F


def payload_byte(fid, index):
    # same mixing as the testbench's payload function, in 32-bit arithmetic
    x = (fid * 0x9E3779B1 + index * 0x85EBCA77 + 0x165667B1) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    return x & 0xFF


@dataclass(frozen=True)
class KeyEntry:
    rkey: int
    base: int
    length: int
    pd: int
    rights: int = 1
    valid: bool = True


@dataclass(frozen=True)
class Mapping:
    pa: int
    size: int = PAGE_SMALL
    fail: bool = False


@dataclass(frozen=True)
class Frame:
    fid: int
    qp: int
    pd: int
    opcode: int
    va: int
    rkey: int
    length: int


@dataclass
class Outcome:
    status: int
    segments: list = field(default_factory=list)
    optional: bool = False

    def key(self):
        return (self.status, tuple(self.segments), self.optional)


class KeyCache:
    def __init__(self):
        self.ways = {}

    def copy(self):
        other = KeyCache()
        other.ways = dict(self.ways)
        return other

    def write(self, entry, way):
        self.ways[(entry.rkey & 0x7F, way)] = entry

    def clear(self):
        self.ways = {}

    def lookup(self, rkey):
        for way in range(4):
            entry = self.ways.get((rkey & 0x7F, way))
            if entry and entry.valid and (entry.rkey >> 7) == (rkey >> 7):
                return entry
        return None


class PageTable:
    def __init__(self):
        self.small = {}
        self.large = {}

    def copy(self):
        other = PageTable()
        other.small = dict(self.small)
        other.large = dict(self.large)
        return other

    def map(self, pd, va, mapping):
        if mapping.size == PAGE_LARGE:
            self.large[(pd, va >> 21)] = mapping
        else:
            self.small[(pd, va >> 12)] = mapping

    def translate(self, pd, va):
        """Return (page base va, page size, physical base) or None on failure."""
        mapping = self.small.get((pd, va >> 12))
        if mapping is None:
            mapping = self.large.get((pd, va >> 21))
        if mapping is None or mapping.fail:
            return None
        base = va & ~(mapping.size - 1) & MASK64
        return base, mapping.size, mapping.pa


class State:
    def __init__(self, keys=None, pages=None):
        self.keys = keys or KeyCache()
        self.pages = pages or PageTable()

    def copy(self):
        return State(self.keys.copy(), self.pages.copy())


def key_status(state, frame):
    entry = state.keys.lookup(frame.rkey)
    if entry is None:
        return KEY_MISS
    if entry.pd != frame.pd:
        return PD_ERR
    if not entry.rights & 1:
        return RIGHTS_ERR
    offset = frame.va - entry.base
    room = entry.length - frame.length
    if offset < 0 or room < 0 or offset > room:
        return BOUNDS_ERR
    return OK


def place(state, frame, error_pages=()):
    """Outcome of one frame under one key and page state."""
    # a zero-length frame is neither checked nor translated (release 1.3)
    if frame.length == 0:
        return Outcome(OK)
    status = key_status(state, frame)
    if status != OK:
        return Outcome(status)

    first = state.pages.translate(frame.pd, frame.va)
    if first is None:
        return Outcome(XLT_FAIL)
    page_va, page_size, page_pa = first
    end = frame.va + frame.length
    page_end = page_va + page_size
    first_len = min(end, page_end) - frame.va
    segments = [(page_pa + frame.va - page_va, first_len, 0)]

    status = OK
    if end > page_end:
        second = state.pages.translate(frame.pd, page_end & MASK64)
        if second is None:
            status = XLT_FAIL
        else:
            next_va, _, next_pa = second
            segments.append((next_pa + page_end - next_va, end - page_end, first_len))

    if status == OK and error_pages:
        for pa, length, _ in segments:
            if any(page in error_pages for page in range(pa >> 12, ((pa + length - 1) >> 12) + 1)):
                # the host refuses the write, so whatever else of the frame lands is not promised
                return Outcome(HOST_ERR, segments, optional=True)
    return Outcome(status, segments)


class StrayCount:
    """STATUS.stray_rsp: stray responses accepted since the last rx_clk reset.

    An rx_clk reset clears the count, a host_clk or reg_clk reset alone leaves it.
    A response that the block accepts before its rx_clk logic enters reset is
    cleared with the count, and none is accepted until the logic leaves reset.
    """

    LIMIT = 255

    def __init__(self):
        self.value = 0

    def rx_reset(self):
        self.value = 0

    def accept(self):
        self.value = min(self.value + 1, self.LIMIT)


# rx_clk edges counted from the capture of a header at the input register (edge 1): its decision is
# registered at D3 and it reaches the crossing FIFO at its write edge
DECISION_EDGE = 7
PLACEMENT_EDGE = 11


def zero_length_at_host_reset(edges, parked=False):
    """Statuses of a frame of length zero that meets a host reset (case M19).

    edges holds every rx_clk edge at which the reset may first act on the frame's decision and
    placement. A frame parked whole at the reset replays after it.
    """
    if parked:
        return 1 << OK
    mask = 0
    for edge in edges:
        if edge <= DECISION_EDGE:
            mask |= 1 << ABORTED
        elif edge <= PLACEMENT_EDGE:
            mask |= 1 << OK | 1 << ABORTED
        else:
            mask |= 1 << OK
    return mask


@dataclass
class Expected:
    frame: Frame
    mask: int
    segments: list
    optional: bool
    racy: bool
    shared: bool = False
    # a frame that a host reset cuts keeps the segments past its first in rest, which it writes only
    # if it was parked whole at the reset and replays after it
    cut: bool = False
    rest: list = field(default_factory=list)
    # a frame whose statuses at a host reset the case gives from the reset's timing
    timed: bool = False


class Reference:
    """Per-frame outcomes, completion order per queue pair and the host image.

    Every host byte keeps its candidates: the last frame that surely wrote it,
    followed by frames that may have written it later. Frames of different
    queue pairs may write one byte only where free_order is set, and then the
    byte keeps the last sure writer of each queue pair, since their writes
    land in either order.
    """

    def __init__(self, free_order=False):
        self.expected = []
        self.by_fid = {}
        self.candidates = {}
        self.free_order = free_order

    def settle(self, frame, states, error_pages=()):
        outcomes = {}
        for state in states:
            outcome = place(state, frame, error_pages)
            outcomes[outcome.key()] = outcome
        mask = 0
        for outcome in outcomes.values():
            mask |= 1 << outcome.status
        racy = len(outcomes) > 1
        optional = racy or any(o.optional for o in outcomes.values())
        segments = []
        for outcome in outcomes.values():
            for segment in outcome.segments:
                if segment not in segments:
                    segments.append(segment)
        record = Expected(frame, mask, segments, optional, racy)
        self.expected.append(record)
        self.by_fid[frame.fid] = record
        for pa, length, offset in segments:
            self.write(frame, pa, length, offset, not optional)
        return record

    def write(self, frame, pa, length, offset, certain):
        for i in range(length):
            address = pa + i
            previous = self.candidates.get(address, [])
            others = []
            for fid, _, _ in previous:
                earlier = self.by_fid[fid]
                if earlier.frame.qp != frame.qp:
                    if not self.free_order:
                        raise ValueError(f"frames {fid} and {frame.fid} of different queue pairs "
                                         f"write byte {address:#x}")
                    others.append(fid)
                    self.by_fid[frame.fid].shared = True
                if fid != frame.fid:
                    earlier.shared = True
            entry = (frame.fid, offset + i, certain)
            if certain:
                self.candidates[address] = [e for e in previous if e[0] in others] + [entry]
            else:
                self.candidates[address] = previous + [entry]

    def forget(self, fid, keep_first):
        """Turn a frame into one that may have written its first segment only."""
        record = self.by_fid[fid]
        record.optional = True
        record.racy = True
        for index, (pa, length, offset) in enumerate(record.segments):
            for i in range(length):
                entries = self.candidates.get(pa + i, [])
                kept = [e for e in entries if e[0] != fid]
                if index == 0 and keep_first:
                    kept.append((fid, offset + i, False))
                if kept:
                    self.candidates[pa + i] = kept
                else:
                    self.candidates.pop(pa + i, None)
        record.rest = record.segments[1:] if keep_first else list(record.segments)
        record.segments = record.segments[:1] if keep_first else []

    def image(self):
        """Runs of (fid, pa, length, offset, certain) over the candidates of every byte."""
        done = []
        open_runs = {}
        for address in sorted(self.candidates):
            for fid, offset, certain in self.candidates[address]:
                key = (fid, certain)
                run = open_runs.get(key)
                if (run and run[1] + run[2] == address and run[3] + run[2] == offset
                        and (address & 0xFFF) != 0):
                    run[2] += 1
                    continue
                if run:
                    done.append(tuple(run))
                open_runs[key] = [fid, address, 1, offset, certain]
        done.extend(tuple(run) for run in open_runs.values())
        done.sort(key=lambda run: (run[1], run[0]))
        return done
