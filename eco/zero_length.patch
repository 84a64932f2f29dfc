diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -6,7 +6,7 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 from rpe_ref import (ABORTED, PAGE_LARGE, PAGE_SMALL, Frame, KeyEntry, Mapping, Reference,
-                     State, place, qp_hash)
+                     State, place, qp_hash, zero_length_at_host_reset)
 
 COMMAND = "python3 model/gen_cases.py"
 
@@ -86,6 +86,7 @@
 FLAG_SHARED = 2
 FLAG_OPTIONAL = 4
 FLAG_CUT = 8
+FLAG_TIMED = 16
 
 CSR_ID = 0x000
 CSR_STATUS = 0x008
@@ -101,6 +102,10 @@
 
 NS = 1000
 
+# rx_clk period and the stages of the host reset's synchronizer into rx_clk
+RX_PERIOD_PS = 678
+RESET_STAGES = 3
+
 
 def record(op, a=0, b=0, c=0, d=0, e=0, f=0, g=0):
     word = ((op & 0xFF) << 248 | (a & 0xFFFF) << 232 | (b & 0xFFFFFFFF) << 200
@@ -117,6 +122,7 @@
         self.cut = cut
         self.abort = False
         self.checked = False
+        self.reset_mask = None
 
 
 class Case:
@@ -187,7 +193,7 @@
     # a checked frame is sent before any later command is queued and is waited for, so it sees only the
     # state at its header
     def frame(self, qp, pd, va, rkey, length, pre_gap=0, pause_beat=0, pause_len=0,
-              b_delay=0, last=False, cut=False, abort=False, checked=False):
+              b_delay=0, last=False, cut=False, abort=False, checked=False, reset_mask=None):
         fid = self.next_fid
         self.next_fid += 1
         frame = Frame(fid, qp, pd, fid & 0xFF, va, rkey, length)
@@ -195,6 +201,7 @@
         pending.states = self.queued + [self.state]
         pending.abort = abort
         pending.checked = checked
+        pending.reset_mask = reset_mask
         assert not (checked and self.queued)
         self.inflight.append(pending)
         timing = (pause_beat << 48) | (pause_len << 32) | (pre_gap << 16) | b_delay
@@ -218,6 +225,9 @@
                 # neither park whole nor have a write answered
                 expected.mask = 1 << ABORTED
                 self.reference.forget(pending.frame.fid, keep_first=False)
+            if pending.reset_mask is not None:
+                expected.mask = pending.reset_mask
+                expected.timed = True
         self.inflight = []
 
     def drain(self):
@@ -313,7 +323,7 @@
                 frame = expected.frame
                 flags = ((FLAG_RACY if expected.racy else 0) | (FLAG_SHARED if expected.shared else 0)
                          | (FLAG_OPTIONAL if expected.optional else 0)
-                         | (FLAG_CUT if expected.cut else 0))
+                         | (FLAG_CUT if expected.cut else 0) | (FLAG_TIMED if expected.timed else 0))
                 out.write(record(1, a=frame.fid, b=expected.mask, e=frame.qp, f=flags,
                                  g=(frame.opcode << 13) | frame.length) + "\n")
             out.write(record(0) + "\n")
@@ -932,9 +942,9 @@
 def case_csr():
     case = Case("csr", 18, 100)
     case.knob(KNOB_DUP_CHECK, 0)
-    case.csr_read(CSR_ID, 0x52504501, 0xFFFFFFFF)
-    case.csr_read(0x1000, 0x52504501, 0xFFFFFFFF)
-    case.csr_read(0x0003, 0x52504501, 0xFFFFFFFF)
+    case.csr_read(CSR_ID, 0x52504502, 0xFFFFFFFF)
+    case.csr_read(0x1000, 0x52504502, 0xFFFFFFFF)
+    case.csr_read(0x0003, 0x52504502, 0xFFFFFFFF)
     case.csr_read(0x0FC, 0, 0xFFFFFFFF)
     case.csr_write(0x0FC, 0x12345678)
     case.csr_read(0x0FC, 0, 0xFFFFFFFF)
@@ -1772,13 +1782,231 @@
     return case
 
 
+def case_zero_length():
+    # release 1.3: a zero-length frame is neither checked against the key cache nor translated, so it
+    # completes OK, writes nothing, sends no translation request and never parks for its own page
+    case = Case("zero_length", 36, 120)
+    pd = 31
+    other_pd = 32
+    base = 0x17_0000_0000
+    rkey = 0x1A06
+    no_write = 0x1A07
+    other_domain = 0x1A08
+    absent = 0x1A09
+    removed = 0x1A0A
+    qps = queue_pairs(6, 0x1600)
+    case.key(rkey, base, 16 * PAGE_SMALL, pd)
+    case.key(no_write, base, 16 * PAGE_SMALL, pd, rights=0xE, way=1)
+    case.key(other_domain, base, 16 * PAGE_SMALL, other_pd, way=2)
+    for page in range(4):
+        case.page(pd, base + page * PAGE_SMALL)
+    # page 6 fails at the agent, page 7 is not mapped at all, and pages 5 to 7 are never asked for
+    case.page(pd, base + 5 * PAGE_SMALL)
+    case.page(pd, base + 6 * PAGE_SMALL, fail=True)
+    for page in range(4):
+        case.frame(qps[0], pd, base + page * PAGE_SMALL + 64, rkey, 64)
+    case.drain()
+
+    # every check that a zero-length frame would fail, and pages that miss, while requests are held at
+    # the port: nothing may park, and the queue pair may ask for no page when requests flow again
+    zero_qp = qps[1]
+    end = base + 16 * PAGE_SMALL
+    case.knob(KNOB_FORBID_QP, zero_qp + 1)
+    case.knob(KNOB_REQ_READY, 0)
+    for va, key in [(base + 96, absent), (base + 128, other_domain), (base + 160, no_write),
+                    (end + 32, rkey), (base - 1, rkey), (end + 1, rkey),
+                    (base + 5 * PAGE_SMALL + 100, rkey), (base + 6 * PAGE_SMALL, rkey),
+                    (base + 7 * PAGE_SMALL + 4000, rkey), (base + 7 * PAGE_SMALL, absent),
+                    (base + 64 * PAGE_SMALL, other_domain)]:
+        case.frame(zero_qp, pd, va, key, 0)
+    case.frame(zero_qp, other_pd, base + 192, rkey, 0)
+    case.frame(qps[2], pd, base + PAGE_SMALL + 256, rkey, 128)
+    case.wait_sent()
+    case.delay(300 * NS)
+    case.csr_read(CSR_STATUS, 0, 0xFF00)
+    case.knob(KNOB_REQ_READY, 100)
+    case.drain()
+    case.knob(KNOB_FORBID_QP, 0)
+
+    # behind a frame of its queue pair that waits for a slow page, a zero-length frame with no key
+    # parks for order and completes after it, OK, and so does the frame behind it
+    order_qp = qps[2]
+    case.page(pd, base + 8 * PAGE_SMALL, latency=2000)
+    case.frame(order_qp, pd, base + 8 * PAGE_SMALL + 64, rkey, 256)
+    case.frame(order_qp, pd, base + 7 * PAGE_SMALL + 8, absent, 0)
+    case.frame(order_qp, pd, base + 2 * PAGE_SMALL + 512, rkey, 64)
+    case.frame(order_qp, pd, base + 6 * PAGE_SMALL + 8, no_write, 0)
+    case.drain()
+
+    # a zero-length frame parked behind a slow page replays after a key command that removes its entry
+    replay_qp = qps[3]
+    case.key(removed, base, 16 * PAGE_SMALL, pd, way=3)
+    case.page(pd, base + 9 * PAGE_SMALL, latency=3000)
+    case.frame(replay_qp, pd, base + 9 * PAGE_SMALL + 64, rkey, 256)
+    parked = case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 32, removed, 0, last=True)
+    case.wait_header(parked)
+    case.delay(20 * NS)
+    case.key(removed, base, 16 * PAGE_SMALL, pd, way=3, valid=False, queued=True)
+    case.wait_csr()
+    case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 64, removed, 0)
+    case.frame(replay_qp, pd, base + 3 * PAGE_SMALL + 64, removed, 64)
+    case.drain()
+
+    # the same after an invalidation of its page, which the agent now fails
+    inv_qp = qps[4]
+    case.page(pd, base + 10 * PAGE_SMALL, latency=3000)
+    case.frame(inv_qp, pd, base + 10 * PAGE_SMALL + 64, rkey, 256)
+    parked = case.frame(inv_qp, pd, base + PAGE_SMALL + 32, rkey, 0, last=True)
+    case.wait_header(parked)
+    case.delay(20 * NS)
+    case.page(pd, base + PAGE_SMALL, fail=True)
+    case.inv(INV_PAGE, base + PAGE_SMALL, pd, queued=True)
+    case.wait_csr()
+    case.frame(inv_qp, pd, base + PAGE_SMALL + 64, rkey, 0)
+    case.drain()
+
+    # zero-length frames of every kind between aligned one-beat frames, one frame every two cycles
+    rate_qps = queue_pairs(8, 0x1640)
+    large = 0x17_4000_0000
+    large_key = 0x1A0B
+    case.key(large_key, large, PAGE_LARGE, pd, way=1)
+    case.page(pd, large, size=PAGE_LARGE)
+    case.frame(rate_qps[0], pd, large + PAGE_LARGE - 32, large_key, 32)
+    case.drain()
+    # a hit, no key, another domain, no remote write, out of bounds, a page that the agent does not
+    # map and a page that it fails
+    zero_kinds = [(large_key, pd, large), (absent, pd, large), (large_key, other_pd, large),
+                  (no_write, pd, base), (large_key, pd, large + PAGE_LARGE + 64),
+                  (rkey, pd, base + 7 * PAGE_SMALL), (rkey, pd, base + 6 * PAGE_SMALL)]
+    case.knob(KNOB_B_TIMED, TIMED_TWICE_CONTEXTS)
+    case.knob(KNOB_MEASURE, 1)
+    for n in range(1200):
+        index = n % 8
+        if n % 2:
+            key, frame_pd, va = zero_kinds[(n // 2) % len(zero_kinds)]
+            case.frame(rate_qps[index], frame_pd, va + 32 * (n % 64), key, 0)
+        else:
+            case.frame(rate_qps[index], pd, large + index * 0x4_0000 + (n // 16) * 32, large_key, 32)
+    case.drain()
+    case.knob(KNOB_MEASURE, 0)
+    case.figure(FIGURE_FRAME_RATE)
+    case.knob(KNOB_B_TIMED, 0)
+    return case
+
+
+def reset_seen_edges(delay_ps):
+    # the host reset falls delay_ps after the testbench sees a header taken, at the header's capture
+    # edge (edge 1) or the edge after it. An edge that meets the fall may or may not sample it, and the
+    # synchronizer's last stage acts RESET_STAGES edges after the first sample.
+    first = 1 + delay_ps // RX_PERIOD_PS
+    return range(first + RESET_STAGES, first + RESET_STAGES + 3)
+
+
+def case_zero_reset():
+    # M19 for a frame of length zero: a host reset swept from its header to past its placement, one
+    # after it was placed behind a frame of its queue pair whose writes are open, and one that finds
+    # it parked whole behind a frame of its parking list
+    case = Case("zero_reset", 37, 120)
+    pd = 33
+    base = 0x19_0000_0000
+    rkey = 0x1C01
+    absent = 0x1C02
+    qp, other = queue_pairs(2, 0x1700)
+    sharing = qp ^ 0x41
+    assert qp_hash(sharing) == qp_hash(qp) and qp_hash(other) != qp_hash(qp)
+    case.key(rkey, base, 16 * PAGE_SMALL, pd)
+    for page in range(8):
+        case.page(pd, base + page * PAGE_SMALL)
+    for page in range(8):
+        case.frame(qp, pd, base + page * PAGE_SMALL + 64, rkey, 64)
+    case.drain()
+
+    # steps of 250 ps across 13 rx_clk cycles, the key present in every other one
+    for step in range(36):
+        delay = 250 * step
+        mask = zero_length_at_host_reset(reset_seen_edges(delay))
+        fid = case.frame(qp, pd, base + 32 * step, absent if step % 2 else rkey, 0, reset_mask=mask)
+        case.wait_header(fid)
+        case.delay(delay)
+        case.reset(host_ps=4 * NS)
+        case.drain()
+
+    # the frame ahead still waits for its write responses, and may end ABORTED without writes, so it
+    # has a page of its own
+    case.knob(KNOB_B_MIN, 2000)
+    case.knob(KNOB_B_MAX, 2000)
+    for step in range(4):
+        case.frame(qp, pd, base + (4 + step) * PAGE_SMALL + 2048, rkey, 512)
+        fid = case.frame(qp, pd, base + 3 * PAGE_SMALL, absent, 0,
+                         reset_mask=zero_length_at_host_reset(reset_seen_edges(200 * NS)))
+        case.wait_header(fid)
+        case.delay(200 * NS)
+        case.reset(host_ps=4 * NS)
+        case.drain()
+    case.knob(KNOB_B_MIN, 0)
+    case.knob(KNOB_B_MAX, 0)
+
+    # parked whole behind a frame that waits for a slow page, of its own queue pair and of another one
+    # with the same hash, and a frame of another list beside them
+    for step in range(2):
+        slow = base + (8 + step) * PAGE_SMALL
+        case.page(pd, slow, latency=3000)
+        case.frame(qp, pd, slow + 64, rkey, 256)
+        parked = zero_length_at_host_reset((), parked=True)
+        case.frame(qp, pd, base + 96, absent, 0, reset_mask=parked)
+        fid = case.frame(sharing, pd, base + 128, rkey, 0, reset_mask=parked)
+        case.frame(other, pd, base + 160, absent, 0)
+        case.wait_header(fid)
+        case.delay(200 * NS)
+        case.reset(host_ps=4 * NS)
+        case.drain()
+    return case
+
+
+def case_zero_status():
+    # a frame of length zero waits behind the parked record of another queue pair of its parking list,
+    # and STATUS counts its record; requests are held at the port, so the record ahead waits for its
+    # page until the read is done
+    case = Case("zero_status", 38, 60)
+    pd = 34
+    base = 0x1A_0000_0000
+    rkey = 0x1D01
+    absent = 0x1D02
+    owner, other = queue_pairs(2, 0x1780)
+    sharing = [owner ^ 0x41, owner ^ 0x82]
+    assert all(qp_hash(qp) == qp_hash(owner) for qp in sharing) and qp_hash(other) != qp_hash(owner)
+    case.key(rkey, base, 16 * PAGE_SMALL, pd)
+    for page in range(4):
+        case.page(pd, base + page * PAGE_SMALL)
+    for n, qp in enumerate([owner, other] + sharing):
+        case.frame(qp, pd, base + n * PAGE_SMALL + 64, rkey, 64)
+    case.drain()
+    case.csr_read(CSR_STATUS, 0, 0xFFFF)
+
+    cold = base + 8 * PAGE_SMALL
+    case.page(pd, cold)
+    case.knob(KNOB_REQ_READY, 0)
+    case.frame(owner, pd, cold + 64, rkey, 256)
+    case.frame(sharing[0], pd, base + 128, absent, 0)
+    case.frame(sharing[1], pd, base + PAGE_SMALL, rkey, 0)
+    case.frame(other, pd, base + 192, absent, 0)
+    case.wait_sent()
+    case.delay(300 * NS)
+    # the owner's record and one for each frame of length zero behind it, and no context busy
+    case.csr_read(CSR_STATUS, (1 + len(sharing)) << 8, 0xFFFF)
+    case.knob(KNOB_REQ_READY, 100)
+    case.drain()
+    case.csr_read(CSR_STATUS, 0, 0xFFFF)
+    return case
+
+
 STEPS_HOST = 40
 
 
 CASES = [case_workload, case_framerate, case_shapes, case_errors, case_miss, case_order,
          case_backpressure, case_csr, case_reset_rx, case_reset_host, case_reset_sweep,
          case_reset_min, case_reset_request, case_meet_remainder, case_meet_kept, case_meet_overlap,
-         case_meet_power, case_meet_host]
+         case_meet_power, case_meet_host, case_zero_length, case_zero_reset, case_zero_status]
 
 
 def main_into(folder):
diff --git a/model/rpe_ref.py b/model/rpe_ref.py
--- a/model/rpe_ref.py
+++ b/model/rpe_ref.py
@@ -142,11 +142,12 @@
 
 def place(state, frame, error_pages=()):
     """Outcome of one frame under one key and page state."""
+    # a zero-length frame is neither checked nor translated (release 1.3)
+    if frame.length == 0:
+        return Outcome(OK)
     status = key_status(state, frame)
     if status != OK:
         return Outcome(status)
-    if frame.length == 0:
-        return Outcome(OK)
 
     first = state.pages.translate(frame.pd, frame.va)
     if first is None:
@@ -194,6 +195,31 @@
         self.value = min(self.value + 1, self.LIMIT)
 
 
+# rx_clk edges counted from the capture of a header at the input register (edge 1): its decision is
+# registered at D3 and it reaches the crossing FIFO at its write edge
+DECISION_EDGE = 7
+PLACEMENT_EDGE = 11
+
+
+def zero_length_at_host_reset(edges, parked=False):
+    """Statuses of a frame of length zero that meets a host reset (case M19).
+
+    edges holds every rx_clk edge at which the reset may first act on the frame's decision and
+    placement. A frame parked whole at the reset replays after it.
+    """
+    if parked:
+        return 1 << OK
+    mask = 0
+    for edge in edges:
+        if edge <= DECISION_EDGE:
+            mask |= 1 << ABORTED
+        elif edge <= PLACEMENT_EDGE:
+            mask |= 1 << OK | 1 << ABORTED
+        else:
+            mask |= 1 << OK
+    return mask
+
+
 @dataclass
 class Expected:
     frame: Frame
@@ -206,6 +232,8 @@
     # if it was parked whole at the reset and replays after it
     cut: bool = False
     rest: list = field(default_factory=list)
+    # a frame whose statuses at a host reset the case gives from the reset's timing
+    timed: bool = False
 
 
 class Reference:
diff --git a/model/test_rpe_ref.py b/model/test_rpe_ref.py
--- a/model/test_rpe_ref.py
+++ b/model/test_rpe_ref.py
@@ -6,9 +6,9 @@
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
 import gen_cases
-from rpe_ref import (BOUNDS_ERR, HOST_ERR, KEY_MISS, OK, PAGE_LARGE, PAGE_SMALL, PD_ERR, RIGHTS_ERR,
-                     XLT_FAIL, Frame, KeyEntry, Mapping, Reference, State, StrayCount, key_status, place,
-                     qp_hash)
+from rpe_ref import (ABORTED, BOUNDS_ERR, HOST_ERR, KEY_MISS, OK, PAGE_LARGE, PAGE_SMALL, PD_ERR,
+                     RIGHTS_ERR, XLT_FAIL, Frame, KeyEntry, Mapping, Reference, State, StrayCount,
+                     key_status, place, qp_hash, zero_length_at_host_reset)
 
 BASE = 0x4000_0000
 
@@ -105,6 +105,51 @@
     assert outcome.status == OK and outcome.segments == []
 
 
+def test_zero_length_is_neither_checked_nor_translated():
+    state = state_with_region()
+    end = BASE + 8 * PAGE_SMALL
+    state.keys.write(KeyEntry(0x56, BASE, PAGE_SMALL, 1, rights=0xE), 0)
+    state.pages.map(1, BASE + 2 * PAGE_SMALL, Mapping(0x20_0000_0000, fail=True))
+    for zero in (frame(BASE, 0, rkey=0xD5), frame(BASE, 0, pd=2), frame(BASE, 0, rkey=0x56),
+                 frame(end + 1, 0), frame(BASE - 1, 0), frame(BASE + 2 * PAGE_SMALL + 8, 0),
+                 frame(BASE + 64 * PAGE_SMALL, 0)):
+        outcome = place(state, zero)
+        assert outcome.status == OK and outcome.segments == []
+    # a frame of one byte under the same entries is still checked and translated
+    assert place(state, frame(BASE, 1, rkey=0xD5)).status == KEY_MISS
+    assert place(state, frame(BASE + 2 * PAGE_SMALL + 8, 1)).status == XLT_FAIL
+
+
+def test_zero_length_at_host_reset_by_window():
+    both = 1 << OK | 1 << ABORTED
+    assert zero_length_at_host_reset([4, 5, 6]) == 1 << ABORTED
+    assert zero_length_at_host_reset([7]) == 1 << ABORTED
+    assert zero_length_at_host_reset([8]) == both
+    assert zero_length_at_host_reset([11]) == both
+    assert zero_length_at_host_reset([12, 13]) == 1 << OK
+    assert zero_length_at_host_reset([6, 7, 8]) == both
+    assert zero_length_at_host_reset([11, 12]) == both
+    assert zero_length_at_host_reset([], parked=True) == 1 << OK
+
+
+def test_zero_reset_sweeps_every_window():
+    case = gen_cases.case_zero_reset()
+    both = 1 << OK | 1 << ABORTED
+    masks = [expected.mask for expected in case.reference.expected if expected.timed]
+    assert all(expected.frame.length == 0 for expected in case.reference.expected if expected.timed)
+    assert masks.count(1 << ABORTED) >= 4 and masks.count(both) >= 8 and masks.count(1 << OK) >= 12
+    # the sweep runs from aborted through either to OK, and never back
+    sweep = masks[:36]
+    assert sweep == sorted(sweep, key=[1 << ABORTED, both, 1 << OK].index)
+
+
+def test_zero_status_reads_every_record_of_the_list():
+    case = gen_cases.case_zero_status()
+    reads = [int(line, 16) for line in case.lines if int(line, 16) >> 248 == gen_cases.OP_CSR_READ]
+    expect = [(word >> 136 & 0xFFFF, word >> 72 & 0xFFFF) for word in reads]
+    assert expect == [(0, 0xFFFF), (0x300, 0xFFFF), (0, 0xFFFF)]
+
+
 def test_same_queue_pair_overwrites_and_racy_frames_add_candidates():
     state = state_with_region()
     reference = Reference()
diff --git a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -1006,7 +1006,7 @@
 
 
     register_read(32'h000, value);
-    if (value != 32'h52504501) begin
+    if (value != 32'h52504502) begin
       fail($sformatf("ID reads %h", value));
     end
     register_read(32'h004, value);
diff --git a/tb/rpe_tb_pkg.sv b/tb/rpe_tb_pkg.sv
--- a/tb/rpe_tb_pkg.sv
+++ b/tb/rpe_tb_pkg.sv
@@ -74,6 +74,8 @@
   localparam int FLAG_SHARED = 2;
   localparam int FLAG_OPTIONAL = 4;
   localparam int FLAG_CUT = 8;
+  // the case gives the frame's statuses at a host reset from the reset's timing
+  localparam int FLAG_TIMED = 16;
 
   localparam logic [3:0] ST_OK = 4'd0;
   localparam logic [3:0] ST_KEY_MISS = 4'd1;
@@ -303,8 +305,12 @@
     end
   endfunction
 
-  // a frame whose every byte was answered well before a host reset has no data left to abort
+  // a frame whose every byte was answered well before a host reset has no data left to abort, and a
+  // timed frame ends as the case gives
   function automatic bit acknowledged_before(int fid, realtime limit);
+    if ((expect_flags[fid] & FLAG_TIMED) != 0) begin
+      return 1;
+    end
     if (expect_mask[fid] != 8'h01 || (expect_flags[fid] & (FLAG_SHARED | FLAG_OPTIONAL)) != 0
         || frame_segment_count[fid] == 0 || acknowledged_time[fid] == 0 || acknowledged_time[fid] > limit) begin
       return 0;
