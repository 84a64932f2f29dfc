diff --git a/model/gen_cases.py b/model/gen_cases.py
index ac7cf56..3ac1294 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -932,9 +932,9 @@ def case_backpressure():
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
@@ -1748,13 +1748,125 @@ def case_meet_host():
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
 STEPS_HOST = 40
 
 
 CASES = [case_workload, case_framerate, case_shapes, case_errors, case_miss, case_order,
          case_backpressure, case_csr, case_reset_rx, case_reset_host, case_reset_sweep,
          case_reset_min, case_reset_request, case_meet_remainder, case_meet_kept, case_meet_overlap,
-         case_meet_power, case_meet_host]
+         case_meet_power, case_meet_host, case_zero_length]
 
 
 def main_into(folder):
diff --git a/model/rpe_ref.py b/model/rpe_ref.py
index fc018a6..8c44537 100644
--- a/model/rpe_ref.py
+++ b/model/rpe_ref.py
@@ -142,11 +142,12 @@ def key_status(state, frame):
 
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
diff --git a/model/test_rpe_ref.py b/model/test_rpe_ref.py
index c72c05e..49b25cc 100644
--- a/model/test_rpe_ref.py
+++ b/model/test_rpe_ref.py
@@ -105,6 +105,21 @@ def test_zero_length_writes_nothing():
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
 def test_same_queue_pair_overwrites_and_racy_frames_add_candidates():
     state = state_with_region()
     reference = Reference()
diff --git a/tb/rpe_tb.sv b/tb/rpe_tb.sv
index 4b4d9c4..0da3eb2 100644
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -1003,7 +1003,7 @@ module rpe_tb;
 
 
     register_read(32'h000, value);
-    if (value != 32'h52504501) begin
+    if (value != 32'h52504502) begin
       fail($sformatf("ID reads %h", value));
     end
     register_read(32'h004, value);
