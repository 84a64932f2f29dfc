Rhyolite-RPE interface
======================

The block has one level, ``rpe``, with the ports below. Every port is named
from the edge it leaves, and every signal is active high unless its name ends
in ``_n``. Times are in ``rx_clk`` cycles unless stated.

Parameters
----------

================ ======= ========================================================
name             value   meaning
================ ======= ========================================================
``CONTEXTS``     16      frame contexts in flight, set from trial synthesis
                         (accepted range 8 to 40)
``SCAN_CHAINS``  90      scan chains in all domains, the width of ``test_si``
                         and ``test_so``. The chains of each domain are
                         counted from its synthesized flops at 300 flops a
                         chain, and the spare ports shorten the longest chains.
================ ======= ========================================================

Clocks and resets
-----------------

============== ===== ============================================================
port           dir   description
============== ===== ============================================================
``rx_clk``     in    ingress, key check, translation, decision, contexts,
                     miss handling, placement and completions, 1.475 GHz
``host_clk``   in    AXI4 write master, 1.2 GHz, asynchronous to ``rx_clk``
``reg_clk``    in    register port, 100 MHz, asynchronous
``scan_clk``   in    every flop in shift, the ``reg_clk`` domain in capture
``rx_rst_n``   in    reset of the ``rx_clk`` domain, asynchronous at the pin
``host_rst_n`` in    reset of the ``host_clk`` domain, asynchronous at the pin
``reg_rst_n``  in    reset of the ``reg_clk`` domain, asynchronous at the pin
============== ===== ============================================================

Reset behaviour and minimum lengths are given in the specification under
*Resets*.

These documents hold at the rated frequencies, at which the testbench and the
sign-off run. With slower clocks three derived figures change: each minimum
reset length is four periods of the slowest clock that samples the reset, the
response FIFO cannot fill while ``rx_clk`` runs at least 0.8 times as fast
as ``host_clk``, and the payload rate of 256 bits per ``host_clk`` cycle
needs ``rx_clk`` at least 129/128 times as fast as ``host_clk`` for aligned
4 KB frames.

Ingress stream (west, ``rx_clk``)
---------------------------------

AXI4-Stream from the transport block, already matched to a queue pair.

=================== ===== =====================================================
port                dir   description
=================== ===== =====================================================
``s_axis_tdata``    in    256 bits, header or payload
``s_axis_tkeep``    in    32 bits, byte valid, contiguous from byte 0
``s_axis_tlast``    in    last beat of the frame
``s_axis_tuser``    in    64 bits, frame attributes, valid on every beat of a
                          frame and equal on all of them
``s_axis_tvalid``   in    beat valid
``s_axis_tready``   out   beat accepted when high with ``s_axis_tvalid``
=================== ===== =====================================================

``s_axis_tuser`` fields:

======== =========== ===========================================================
bits     field       meaning
======== =========== ===========================================================
23:0     ``qp``      queue pair number
47:24    ``pd``      protection domain of the queue pair
55:48    ``opcode``  transport opcode, returned in the completion, not interpreted
63:56    reserved    zero
======== =========== ===========================================================

The first beat of every frame is its header, which carries no payload:

========== =========== =========================================================
bits       field       meaning
========== =========== =========================================================
63:0       ``va``      virtual address of the first payload byte
95:64      ``rkey``    remote key; bits 6:0 select the key cache set
108:96     ``length``  payload length in bytes, 0 to 4,096
255:109    reserved    zero
========== =========== =========================================================

Payload beats follow, 32 bytes each, byte 0 in bits 7:0. Every payload beat
but the last has all 32 ``tkeep`` bits set, and the last has the low
``length - 32 * (beats - 1)`` bits set. The header beat's ``tkeep`` is
ignored. A frame of length zero is the header beat alone, with ``tlast`` on
it. The transport block guarantees that the
number of payload beats and ``tkeep`` agree with ``length``, that ``length``
does not exceed 4,096 and that reserved fields are zero. Other frames are
outside this specification.

``s_axis_tready`` may fall on any beat, the header included, when crossing
FIFO credit runs out, when parking space for the frame cannot be reserved,
after a header-only frame (one idle cycle), while a replay, a translation fill,
a key write or an invalidation step holds the lookup slot, and while
``rx_clk`` logic is in reset. It also stays low at frame boundaries after an
``rx_clk`` reset (case M15 under *Meeting requests*) and around a ``host_clk``
reset (case M19).

Translation agent (north, ``rx_clk``)
-------------------------------------

=================== ===== =====================================================
port                dir   description
=================== ===== =====================================================
``xlt_req_data``    out   128 bits, translation request
``xlt_req_valid``   out   request valid; held with the data until ready
``xlt_req_ready``   in    request accepted
``xlt_rsp_data``    in    128 bits, fill or failure
``xlt_rsp_valid``   in    response valid
``xlt_rsp_ready``   out   response accepted
=================== ===== =====================================================

Request fields:

========= ========= ===========================================================
bits      field     meaning
========= ========= ===========================================================
11:0      reserved  zero
63:12     ``vpn``   virtual address bits 63:12 of the missing 4 KB page
87:64     ``pd``    protection domain
111:88    ``qp``    queue pair of the record that took the request; records
                    of other queue pairs can wait for the same answer
119:112   ``tag``   request tag, returned in the response
127:120   reserved  zero
========= ========= ===========================================================

Response fields:

========= ========= ===========================================================
bits      field     meaning
========= ========= ===========================================================
51:0      ``ppn``   physical address bits 63:12; for a 2 MB page bits 8:0 are
                    zero
52        ``size``  0 for a 4 KB page, 1 for a 2 MB page
53        ``fail``  the page has no translation; ``ppn`` and ``size`` are
                    ignored
61:54     ``tag``   the tag of the request answered
127:62    reserved  zero
========= ========= ===========================================================

At most eight requests are outstanding, each with its own tag. The agent may
answer them in any order, and must answer each exactly once. A response whose
tag has no outstanding request (for example one that was asked for before an
``rx_clk`` reset) is accepted and dropped, and counts in ``STATUS.stray_rsp``.
The count holds the stray responses accepted since the ``rx_clk`` logic last
left reset and saturates at 255. ``rx_rst_n`` clears it, while ``host_rst_n``
and ``reg_rst_n`` leave it. A tag outstanding at an ``rx_clk`` reset stays
outstanding to the agent (except in case M18 under *Meeting requests*), so its
response counts after the reset in which it arrives. A response accepted in the
synchronizer cycles after ``rx_rst_n`` falls, before the ``rx_clk`` logic
enters reset, is cleared with the count. No response is accepted while the
``rx_clk`` logic is in reset, and a response held at the port through the
release counts once it is accepted. ``xlt_rsp_ready`` is low while ``rx_clk``
logic is in reset, while a fill waits for its lookup slot, and for one cycle
after each accepted response that is not a failure.

Completions (north, ``rx_clk``)
-------------------------------

=============== ===== ==========================================================
port            dir   description
=============== ===== ==========================================================
``cpl_data``    out   64 bits, completion record
``cpl_valid``   out   record valid; held with the data until ready
``cpl_ready``   in    record accepted
=============== ===== ==========================================================

========= ========== ==========================================================
bits      field      meaning
========= ========== ==========================================================
23:0      ``qp``     queue pair of the frame
31:24     ``opcode`` opcode from the frame's ``tuser``
35:32     ``status`` outcome, below
48:36     ``length`` the frame's ``length`` field
63:49     reserved   zero
========= ========== ==========================================================

====== ================ =========================================================
status name             meaning
====== ================ =========================================================
0      ``OK``           every payload byte was written and acknowledged OKAY
1      ``KEY_MISS``     no valid key cache entry holds the frame's ``rkey``
2      ``PD_ERR``       the entry's protection domain differs from the frame's
3      ``RIGHTS_ERR``   the entry does not grant remote write
4      ``BOUNDS_ERR``   ``va`` to ``va + length`` is not inside the region
5      ``XLT_FAIL``     the agent answered a page of the frame with ``fail``
6      ``HOST_ERR``     a write response of the frame was not OKAY
7      ``ABORTED``      the frame was cut by a ``host_clk`` reset
====== ================ =========================================================

Checks are made in the order of the table, and the first that fails gives the
status, except that a frame cut by a ``host_clk`` reset ends ``ABORTED``
whatever it has met before (case M19 under *Meeting requests*). A frame of
length zero is neither checked against the key cache nor translated
(release 1.3). It writes nothing, sends no translation request and never
parks for its own page, only behind a parked record of its parking list (its
own queue pair, or another of the same ``awid`` hash) or when no context is
free. It ends ``OK`` whatever its ``rkey``, protection domain, rights, ``va``
and page give, and whatever key command or invalidation meets it, unless a
``host_clk`` reset ends it ``ABORTED`` (M19). A frame that
ends as ``KEY_MISS`` to ``BOUNDS_ERR`` writes nothing. A frame that ends as
``XLT_FAIL`` writes nothing past the first page that failed. Every accepted
frame gets exactly one completion. Completions of one queue pair leave in the
order in which their headers were accepted. Between queue pairs the order is
free. An ``OK`` completion leaves only after every write response of the frame
has been received.

AXI4 write master (east, ``host_clk``)
--------------------------------------

================== ===== ========================================================
port               dir   description
================== ===== ========================================================
``m_axi_awid``     out   6 bits, hash of the queue pair number (below)
``m_axi_awaddr``   out   64 bits, physical byte address, 32-byte aligned
``m_axi_awlen``    out   8 bits, beats minus one, at most 15
``m_axi_awsize``   out   3 bits, always 5 (32 bytes)
``m_axi_awburst``  out   2 bits, always 1 (INCR)
``m_axi_awcache``  out   4 bits, always 4'b0011 (normal, bufferable)
``m_axi_awprot``   out   3 bits, always 3'b010 (unprivileged, non-secure, data)
``m_axi_awvalid``  out   address valid
``m_axi_awready``  in    address accepted
``m_axi_wdata``    out   256 bits
``m_axi_wstrb``    out   32 bits, byte strobes
``m_axi_wlast``    out   last beat of a burst
``m_axi_wvalid``   out   data valid
``m_axi_wready``   in    data accepted
``m_axi_bid``      in    6 bits
``m_axi_bresp``    in    2 bits; OKAY (0) counts as success, anything else as
                         ``HOST_ERR``
``m_axi_bvalid``   in    response valid
``m_axi_bready``   out   response accepted
================== ===== ========================================================

``awid`` is ``qp[5:0] ^ qp[11:6] ^ qp[17:12] ^ qp[23:18]``. Bursts never cross
a 4 KB boundary and hold at most 16 beats. The payload of a frame is cut into
bursts at every 4 KB boundary of the physical address and then every 16 beats,
counted from the first beat of each piece.
``awaddr`` is the 32-byte aligned address of the burst's first beat, and the
strobes select the frame's bytes. The AW of a burst is issued only once all of
its beats are in the crossing FIFO, so ``wvalid`` never falls inside a burst.
AW handshakes lead the ended write bursts by at most two, and a burst's write
data may end before its AW. A write response is matched to
the oldest open burst of its ID. The master keeps at most 64 bursts open and
holds AW while 64 are open. ``bready`` is high except while ``host_clk`` logic
is in reset.

A frame of one host beat that waits on nothing (no miss, no parked record of
its list, no back-pressure, and no burst ahead of it on the host side) raises
``awvalid`` of its burst at most 12 ``rx_clk`` cycles plus 4 ``host_clk``
cycles after its header's handshake, 11.47 ns at the rated clocks. The
crossing FIFO write comes at ``rx_clk`` edge 11 and the count of closed bursts
leaves the ``rx_clk`` side at edge 13. The host side's two-stage synchronizer
takes it at the next two ``host_clk`` edges, the burst is released at the
third and ``awvalid`` rises at the fourth.

Register port (south, ``reg_clk``)
----------------------------------

=============== ===== ==========================================================
port            dir   description
=============== ===== ==========================================================
``csr_req``     in    request
``csr_we``      in    write when high, read when low
``csr_addr``    in    32-bit byte address
``csr_wdata``   in    32-bit write data
``csr_ack``     out   acknowledge
``csr_rdata``   out   32-bit read data, valid while ``csr_ack`` is high
=============== ===== ==========================================================

The port uses a four-phase handshake. The requester raises ``csr_req`` with
``csr_we``, ``csr_addr`` and ``csr_wdata`` stable, and holds them until
``csr_ack`` rises. It then drops ``csr_req``, and the block drops ``csr_ack``.
A new request starts only after ``csr_ack`` has fallen. Bits 1:0 of the address
are ignored, as are bits 31:12. An address that names no register reads zero,
and a write to it is acknowledged and has no effect. A request is not
acknowledged while ``reg_clk`` or ``rx_clk`` logic is in reset. A request that
is high while ``reg_clk`` logic is in reset, including the three cycles of its
synchronizer after ``reg_rst_n`` rises, is served once the reset ends, with the
registers at their reset values. A command that had already passed to the
``rx_clk`` side completes there.

Register map
~~~~~~~~~~~~

========= ================= ==== ===============================================
address   register          type fields
========= ================= ==== ===============================================
0x000     ``ID``            RO   ``0x52504503``: 31:8 design ``0x525045``,
                                 7:0 metal revision (``0x03``)
0x004     ``CONFIG``        RO   7:0 ``CONTEXTS``, 15:8 ``SCAN_CHAINS``
0x008     ``STATUS``        RO   7:0 contexts busy, 15:8 parked records (255 at
                                 most), 23:16 ``stray_rsp`` count since the
                                 last ``rx_clk`` reset (saturating),
                                 24 invalidation in progress
0x010     ``KEY_RKEY``      RW   31:0 remote key of the entry
0x014     ``KEY_BASE_LO``   RW   31:0 region base, bits 31:0
0x018     ``KEY_BASE_HI``   RW   31:0 region base, bits 63:32
0x01C     ``KEY_LEN_LO``    RW   31:0 region length in bytes, bits 31:0
0x020     ``KEY_LEN_HI``    RW   31:0 region length in bytes, bits 63:32
0x024     ``KEY_ATTR``      RW   23:0 protection domain, 27:24 rights (bit 24
                                 remote write), 29:28 way, 31 valid
0x028     ``KEY_CMD``       WO   writing any value writes the entry
0x030     ``INV_VA_LO``     RW   31:12 virtual address bits 31:12
0x034     ``INV_VA_HI``     RW   31:0 virtual address bits 63:32
0x038     ``INV_PD``        RW   23:0 protection domain
0x03C     ``INV_CMD``       WO   1:0 kind: 1 by page, 2 by protection domain,
                                 3 all; 0 has no effect
========= ================= ==== ===============================================

Bits without a field, ``KEY_CMD`` and ``INV_CMD`` read zero. The parked
records of ``STATUS`` include the remainder of a frame that has ended, until
it leaves its list, which can follow the completion.

The metal revision is driven by tie cells, so a release that changes only
metal can give itself a new value there. It reads ``0x01`` in releases 1.0 to
1.2, ``0x02`` in release 1.3 and ``0x03`` from release 1.4.

A write to ``KEY_CMD`` writes the key cache entry of set ``KEY_RKEY[6:0]`` and
way ``KEY_ATTR.way`` with the key, base, length, protection domain, rights and
valid bit of the registers. Writing valid low removes the entry. Its
acknowledgement is given once no write checked against the old entry can land
later (the drain rule below).

A write to ``INV_CMD`` removes translations: by page, every 4 KB entry of page
``INV_VA`` and protection domain ``INV_PD`` and every 2 MB entry of ``INV_PD``
that holds that page; by protection domain, every entry of ``INV_PD``; or all entries.
It is acknowledged after the drain rule below holds.

Drain rule. Let T be the cycle in which a key or invalidation command takes
effect in the caches. The acknowledgement is given only after every frame that
read the old state has ended its host writes: every context that was busy at T
or taken by a header whose lookup began before T has had all its write
responses, every translation request outstanding at T has been answered, and
no response or kept copy from before T will be used. A request is
outstanding from its handshake until its response is accepted. A frame parked whole
that replays after T is checked again against the key cache, unless its length
is zero. Parked
remainders and kept translations are covered by cases M3 and M8 below.

Meeting requests
----------------

Requests that meet on one key, page, address, tag or transfer have the
outcomes below. Where the table allows two outcomes, the exact timing of the
requests decides between them, and either is correct.

.. list-table::
   :header-rows: 1
   :widths: 6 32 62

   * - case
     - requests that meet
     - outcome
   * - M1
     - ``KEY_CMD`` against a lookup of the same key, from the header at the
       port to its decision
     - The key write takes a lookup slot of its own and writes the whole entry
       in it, so a lookup sees either the old or the new entry and never a mix
       of their fields. Which of the two it sees is free. The acknowledgement
       waits for the frame under the drain rule.
   * - M2
     - ``KEY_CMD`` against a frame parked whole that carries the key
     - The frame is checked again when it replays and ends with the status
       that the new entry gives (``KEY_MISS`` after a removal). A frame of
       length zero is not checked again and ends ``OK``.
   * - M3
     - ``KEY_CMD`` against a split frame whose remainder is parked
     - The remainder is not checked again, because its frame passed the check
       at its header. The frame ends with the status of its pages, and the
       acknowledgement waits until the remainder has been written and
       answered.
   * - M4
     - two valid entries with the same key in one set
     - The lowest way is used.
   * - M5
     - ``KEY_CMD`` or ``INV_CMD`` against write bursts and translation
       requests in flight
     - The command is acknowledged only once the drain rule holds.
   * - M6
     - ``INV_CMD`` against a lookup in flight, or a lookup between the steps
       of the invalidation walk
     - The frame uses the translation that it found, old or new. The
       acknowledgement waits for its writes under the drain rule.
   * - M7
     - ``INV_CMD`` against a matching translation request that has been sent,
       whether it is still held at the request port or waits for its answer
     - The request is made stale. Its answer, a fill or a failure, is accepted,
       fills nothing and is not used, and the waiting record sends a new
       request. An invalidation by page matches every request of ``INV_PD``
       in the same 2 MB region as ``INV_VA``, because a 2 MB answer to any of
       them would hold the page, so neighbouring pages can be requested again
       too.
   * - M8
     - ``INV_CMD`` against a matching answer already taken, either kept for
       its record's replay or waiting for a lookup slot to fill the cache
     - The kept answer and the waiting fill are discarded, and the record
       sends a new request. A fill that was given its lookup slot before the
       command took effect is written, and the invalidation walk then removes
       the entry.
   * - M9
     - a fill against a lookup of the same set
     - The fill takes a lookup slot of its own, so a lookup sees the set whole,
       either before or after the fill. Fills wait while an invalidation walk
       runs.
   * - M10
     - two frames that miss one page of one protection domain
     - One request is sent, and every record that waits for the page replays
       from its answer. No second request for a page is sent while a request
       for it that is not stale is open.
   * - M11
     - two frames of one queue pair writing the same bytes
     - The later frame's data is in memory at the end, because both use one
       ``awid`` and AXI keeps their order.
   * - M12
     - frames of different queue pairs writing the same bytes
     - The order is free, and each byte holds the data of one of the frames.
   * - M13
     - replay against live traffic
     - Replayed and live frames of different queue pairs are ordered freely. A
       live frame of a queue pair with parked records parks behind them.
   * - M14
     - ``rx_rst_n`` against a frame in flight
     - The frame ends without a completion, and its bytes may or may not land.
       A completion offered at the port and not yet taken is withdrawn. A
       frame partly taken at the port is lost, and the first beat taken after
       the reset is read as a header, so the transport block must drop the
       rest of that frame.
   * - M15
     - ``rx_rst_n`` against write bursts
     - The host side finishes each open burst with its strobes low, keeps its
       table of open bursts and drops each response of a burst issued before
       the reset. ``s_axis_tready`` stays low, and no key or invalidation
       command is acknowledged, until every such burst has its response. The
       ingress also stays closed for the cache walk after the reset
       (specification, section *Resets*).
   * - M16
     - ``rx_rst_n`` against translation requests
     - A tag outstanding at the reset is not sent again until its answer has
       arrived and been dropped as stray. A request still offered at the
       request port when the ``rx_clk`` logic enters reset is withdrawn.
   * - M17
     - a stray response against a reset
     - The response is counted as the section *Translation agent* states, in
       the count since the last ``rx_clk`` reset.
   * - M18
     - ``rx_rst_n`` and ``reg_rst_n`` asserted together, against translation
       requests
     - ``rx_rst_n`` and ``reg_rst_n`` low at the same time, for any length of
       overlap, are taken as power-up. Every outstanding tag is forgotten and
       can be sent again at once. The agent must be reset with them or have
       answered every request, because a late answer to a forgotten tag would
       be taken for a new request on that tag.
   * - M19
     - ``host_rst_n`` against a frame in flight
     - Every frame with data not yet acknowledged completes ``ABORTED``. A
       write response taken less than two ``host_clk`` cycles before
       ``host_rst_n`` falls may be lost, and its frame then ends ``ABORTED``.
       Its remaining beats are taken at the port and dropped, and so is its parked
       remainder. A frame that reaches its decision while admission is held
       for the reset also ends ``ABORTED``, without writes, unless it parks.
       A frame with nothing left to write or acknowledge keeps its status,
       and a frame parked whole stays parked and replays after the reset. No header is taken while ``host_clk`` logic is in reset.
       A frame of length zero ends ``ABORTED`` if it reaches its decision
       while admission is held, ``OK`` or ``ABORTED`` if the reset is seen
       between its decision and the placement of its header, and ``OK``
       after that or when it is parked whole.
   * - M20
     - ``host_rst_n`` against write bursts
     - The AXI outputs fall at once, and the open bursts and their responses
       are forgotten. The slave must be reset with ``host_rst_n``, because a
       response to a burst from before the reset finds no open burst and is
       dropped.
   * - M21
     - ``rx_rst_n`` and ``host_rst_n`` against one frame
     - The frame ends as in M14. The host reset ends the wait of M15 for
       bursts issued before the ``rx_clk`` reset.
   * - M22
     - a register access against ``rx_rst_n``
     - The access is not acknowledged until the ``rx_clk`` logic has left
       reset, and a key or invalidation command also waits as in M15. A
       command that meets the reset is carried out again after the cache
       walk, and a status read returns the status from before or after the
       reset. A key command can also have taken effect just before the reset,
       which then clears its entry, so every key must be written again after
       an ``rx_rst_n``.
   * - M23
     - a register access against ``reg_rst_n``
     - A command that had already passed to the ``rx_clk`` side is carried out
       there with its own values, and its acknowledgement is lost. A request
       held through the reset is served after it with the registers at zero,
       so a held write to ``KEY_CMD`` removes way 0 of key set 0 and a held
       write to ``INV_CMD`` invalidates with ``INV_VA`` and ``INV_PD`` at
       zero. The requester should drop ``csr_req`` when ``reg_rst_n`` is
       asserted.
   * - M24
     - a key or invalidation command against ``host_rst_n``
     - The reset does not hold the command. It is acknowledged once the frames
       that the reset aborts have ended and the drain rule holds.

Scan and test (south)
---------------------

==================== ===== ======================================================
port                 dir   description
==================== ===== ======================================================
``test_mode``        in    0 functional, 1 scan shift or capture
``test_se``          in    scan enable: 1 shift, 0 capture
``test_si``          in    ``SCAN_CHAINS`` scan inputs, clocked by ``scan_clk``
``test_so``          out   ``SCAN_CHAINS`` scan outputs
``test_trig_rx``     in    capture trigger of the ``rx_clk`` controller
``test_trig_host``   in    capture trigger of the ``host_clk`` controller
==================== ===== ======================================================

The scan outputs are low until scan chains are stitched in the layout.

Changes in release 1.3
----------------------

Release 1.3 is a change in metal only on release 1.2. Its ports, pins,
timing budgets and abstract are those of release 1.2, and every behaviour not
listed here is unchanged.

* A frame of length zero is neither checked against the key cache nor
  translated. It completes ``OK`` where release 1.2 could end it as
  ``KEY_MISS``, ``PD_ERR``, ``RIGHTS_ERR``, ``BOUNDS_ERR`` or ``XLT_FAIL``;
  it sends no translation request on the agent port and never parks for its
  page. Behind a parked record of its parking list it waits and completes
  after it, ``OK``, and a key command or invalidation before its replay does
  not change that (M2 and the drain rule). A ``host_clk`` reset meets it as
  any frame (M19). The
  InfiniBand Architecture Specification, Volume 1, compliance statement
  C9-88, does not require a zero-length RDMA WRITE to carry a valid R_Key or
  virtual address.
* ``ID`` reads ``0x52504502``: metal revision ``0x02``.
* Latency, frame rate and payload rate are unchanged.

Changes in release 1.4
----------------------

Release 1.4 is laid out again from its RTL, which holds release 1.3's change.
Its outline, pins, pin order, port bands and timing budgets are those of
release 1.2. The changes below make the block behave as this document states
where release 1.3 did not. Every other behaviour is unchanged.

* A key or invalidation command is acknowledged when a translation answer is
  accepted in the cycle in which the command takes effect. Release 1.3 could
  hold it, and every later register access, until another answer on the same
  tag or an ``rx_clk`` reset (drain rule, M22, M23).
* A command's acknowledgement waits for the write responses of the contexts
  that it counts, not for their completions to leave, so it is given while
  ``cpl_ready`` is low.
* After an ``rx_clk`` reset the host side finishes an open burst with strobes
  low and ``wlast`` whatever ``wready`` did during the reset (M15).
* A parked remainder of a frame that a ``host_clk`` reset aborts is dropped
  at any step of its replay, so the frame ends ``ABORTED`` and a waiting
  command is acknowledged while ``host_rst_n`` is still low (M19, M24).
* An invalidation that meets an answer taken just before it sends no request
  for a page that no record waits for, so no stray response follows.
* After a stale answer the waiting record waits for a fresh request for the
  same page and domain that is open, and does not ask again (M10).
* A register command whose request meets an ``rx_clk`` reset and a ``reg_clk``
  reset ending together runs with its own values or not at all (M23). The
  ``rx_clk`` side takes a command one cycle later than before.
* ``ID`` reads ``0x52504503``: metal revision ``0x03``.
* Latency, frame rate and payload rate are unchanged.
