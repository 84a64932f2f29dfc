Rhyolite-RPE verification
=========================

The top-level testbench ``rpe_tb`` drives every port of ``rpe`` in ``func``
mode (``test_mode``, ``test_se``, ``test_si`` and both triggers low), apart
from one capture and one shift in the ``reset_min`` run, and checks what
leaves it against an untimed reference model. It was written from the
specification and the interface document alone and never looks inside the
design. Clocks run at their specified periods: ``rx_clk`` at the value of
``+period_ns`` (678 ps), ``host_clk`` at 833 ps, ``reg_clk`` and ``scan_clk``
at 10 ns. All resets are active low and start asserted.

Structure
---------

Each run reads a program and its expected results from ``tests/cases/``. The
program is a list of operations (frames, key and invalidation commands, pages
of the translation agent, knobs for back-pressure, resets, waits and figures)
that the top interprets in order. Frames are queued to the stream driver and
leave as fast as the block takes them, so a command can meet frames in flight.

=================== ===========================================================
module              role
=================== ===========================================================
``rpe_tb``          clocks, resets, program interpreter, final image check,
                    figures, watchdog, scan capture check
``rpe_tb_pkg``      shared tables: frames, expected completions and memory,
                    host memory, revoked ranges, payload function
``rpe_tb_stream``   ingress driver: header and payload beats, ``tvalid`` gaps,
                    pauses inside a frame, idle cycles before a header,
                    lookup slots seen between frames
``rpe_tb_host``     AXI4 slave with host memory: ready patterns, response
                    delays and order, error pages, AXI rules
``rpe_tb_agent``    translation agent: page table per protection domain,
                    latency per page, answers in any order, stray answers,
                    and optionally a reset with ``rx_rst_n`` and
                    ``reg_rst_n`` together
``rpe_tb_cpl``      completion sink and checker, ``cpl_ready`` patterns
``rpe_tb_csr``      register driver (four-phase), key and invalidation
                    commands with the drain rule check
``rpe_tb_rules``    reset behaviour of every port, held handshakes, no unknown
                    control output after reset
``rpe_tb_meet``     no ingress beat after an ``rx_clk`` reset while bursts from
                    before it are open, bound into ``rpe_tb``
=================== ===========================================================

Payload bytes are a fixed function of the frame number and the byte offset, the
same in the testbench and in the model, so the case files hold no data. The
opcode of each frame is the low byte of its frame number, which lets a
completion be matched to its frame.

Every input that a valid signal qualifies carries random data while its valid
is low: the stream's data, keep, last and user fields, the agent's response
and the slave's ``bid`` and ``bresp``. The register driver also puts random
values on ``csr_we``, ``csr_addr`` and ``csr_wdata`` between accesses and on
``csr_wdata`` in reads, and drops ``csr_req`` zero to two ``reg_clk`` cycles
after ``csr_ack`` rises. The slave, the agent
and the completion sink hold their ready signals low until the power-on reset
has acted, so that a random start state of the design is never taken as a
transfer. For the same reason the agent and the completion sink hold them low
in scan modes and from a shift until the reset after it has ended, and the
agent gives no response then.

Reference model and cases
~~~~~~~~~~~~~~~~~~~~~~~~~

``model/rpe_ref.py`` holds the key cache, the host page table and the host
image. For a frame it gives the completion status and the physical bytes it
writes, and it keeps for every host byte the frames that may have written it
last. A frame that can meet a key or page change is evaluated under every state
it may see, so its status may be one of several and its bytes may or may not
land. ``model/gen_cases.py`` builds the programs of the twenty-two runs with
the model and writes
three files for each run, all readable by ``$readmemh``:

============== ================================================================
file           contents
============== ================================================================
``NAME_prog``  the program, one 256-bit operation a line
``NAME_cpl``   per frame: queue pair, length, allowed statuses, flags
``NAME_mem``   per frame its physical segments, and the candidate runs of the
               final image with a flag for bytes that must be written
============== ================================================================

The files are rebuilt with ``python3 model/gen_cases.py``, and the model's
own tests run with ``python3 -m pytest model/test_rpe_ref.py``.

Checks
------

Every run makes these checks. A failed check prints a line starting with
``BENCH FAIL``, and the run ends with ``BENCH PASS`` only if none failed.

* Completions: each one is the oldest open frame of its queue pair, with the
  frame's length and one of its allowed statuses, and reserved bits zero.
  Every frame gets exactly one completion. An ``OK`` completion leaves only after
  all bytes of the frame have been written and answered by the slave.
* Host memory: at the end every written byte holds the data of a frame that may
  write it there, and every byte that must be written is present.
* AXI: ``awsize``, ``awburst``, ``awcache`` and ``awprot`` constants, at most 16
  beats, no 4 KB crossing, aligned ``awaddr``, ``awid`` equal to the hash of
  the queue pair that owns the address, beat count equal to ``awlen``, address
  and data held until accepted, ``wvalid`` never low inside a burst, AW at most
  one burst ahead of the data, ``bready`` high outside reset.
* Commands: when a key or invalidation command is acknowledged, every burst
  accepted before its request must have had its response and every translation
  request open before it must have been answered. After the acknowledgement no
  write may land in the physical ranges that the command revoked.
* Lookup slot: while the slot hold is set, the frame whose header came last
  before the first lookup slot between two frames (the next header waits
  exactly two cycles after a last beat) has its write responses held. The
  ``csr`` run sets it across a key removal and checks that this frame ended
  ``OK`` and the next one ``KEY_MISS``, which shows that the slot was the
  command's.
* Translation requests: reserved bits zero, tags below eight and never reused
  while open, no second request for a page that an open request asks for, and
  in the miss run none from a queue pair whose pages hit.
* Resets: from the eighth clock edge after a reset pin falls, ``s_axis_tready``,
  ``xlt_rsp_ready`` and ``cpl_valid`` are low in ``rx_clk`` reset, the AXI
  outputs are low in ``host_clk`` reset and ``csr_ack`` is low in ``reg_clk``
  reset. No header is accepted while ``host_rst_n`` is low, and a register
  request raised during an ``rx_clk`` reset is not acknowledged before it ends.
  After an ``rx_clk`` reset no beat is taken while a burst issued before it has
  no response.
* Meetings: the runs of section *Meeting requests* below check that the
  meeting they arrange took place. A kept answer must have been taken before
  the command was requested and its page asked for again after it. Every
  translation tag must be open at a reset of ``rx_rst_n`` and ``reg_rst_n``
  together, and the new requests must take the forgotten tags. A command must
  be acknowledged only after every frame accepted before its request has
  completed, and in some steps while ``host_rst_n`` is still low. A request
  that a step needs held at the request port must be offered there.
* Capture: with ``test_mode`` high and no shift before it, the write channel
  does not move before the first trigger, and each rise of ``test_trig_host``
  moves it exactly twice, with write data waiting and ``wready`` high.
* Shift: in a shift of ten ``scan_clk`` edges the host outputs change only at
  rising edges of ``scan_clk``. A ``test_trig_host`` rise in the shift starts
  no pulse, so the host outputs do not change from the fall of ``test_se``
  until ``test_mode`` falls. A reset of every domain must follow the shift.
* No control output is unknown once the power-on reset has acted (four-state
  simulators only), except from a shift until the reset after it has ended.

Where the outcome depends on timing the checks are rules. A frame still open
when ``rx_rst_n`` falls may complete or vanish, and its bytes may or may not
land. A frame still open when ``host_rst_n`` falls may end ``OK`` or
``ABORTED``, and the bytes it writes must be its own, unless every one of its
bytes was written and answered at least 30 ns before the pin fell. Such a
frame has no data left to abort and must end ``OK``. A frame of nonzero length
alone in an idle block when ``host_rst_n`` falls has a free context and no
parked record ahead of it, so it cannot park whole and must end ``ABORTED``. The slave drops bursts
without a response at a host reset, and lets data land only when it gives the
response, so a write that reaches memory has always been answered.

Release 1.2 checks and translates a frame of length zero, so its cases keep
such frames under valid keys and in mapped pages. From release 1.3 a frame of
length zero ends ``OK`` whatever its key and page, and the ``zero_length`` run
checks that.

Runs
----

The runs are listed in ``tb/runs.txt`` and are named after their plusargs, all
but ``reset_request``, the five ``meet_`` runs, the three zero-length runs
(``zero_length``, ``zero_reset`` and ``zero_status``) and ``kept_size``, which
``make unit`` runs (section *Meeting requests*), since the sign-off takes
twelve runs at most. ``zero_length`` also runs on the synthesized and final netlists (``make
zero-length-synth`` and ``make zero-length-final``), and must fail on a copy
of the RTL with the zero detect tied low (``make zero-length-fails``) with a
zero-length frame that completes with the status of a check or a
translation.
Findings R1 to R16 and S1 to S6 are those of the *Design review* document.

================== ====================================================== ========== ======
run                what it covers                                         R          S
================== ====================================================== ========== ======
``workload``       aligned 4 KB frames on four queue pairs after a warm   R1, R14
                   pass, slave always ready, payload rate over the
                   steady window
``framerate``      2,400 aligned 32-byte frames in one 2 MB page, each    R2, R3
                   response returned 2 × ``CONTEXTS`` cycles after its
                   header
``shapes``         lengths 0 to 4,096 at every offset, crossings from     R1, R3,
                   4 KB into 2 MB pages and back, zero-length frames      R12
                   between frames of one queue pair, back-to-back
                   misaligned 4 KB frames, small misaligned frames,
                   next pages in the even bank of 2 MB pages after a
                   4 KB and after a 2 MB page
``errors``         missing, removed and mismatched keys, domain, rights   R12
                   and bounds errors at the region edges and at the top
                   of the address space, duplicate tags in one set,
                   zero-length frames under failing keys (``OK`` from
                   release 1.3), failed first and next
                   pages, host error responses, errors behind a parked
                   queue pair, then 288 frames of every outcome on 16
                   queue pairs with responses 300 to 700 cycles late,
                   so that every context is taken and frames park for
                   want of one
``miss``           misses, split frames and failed pages with a slow,     R6, R10,   S2, S5
                   reordering agent that holds ``xlt_req_ready`` low,     R11
                   five queue pairs on one translation set, a full
                   parking buffer with a 4 KB frame of a parked queue
                   pair waiting (``STATUS`` shows nine records), a slow
                   queue pair and a colliding one whose pages hit (no
                   request allowed from it), a busy queue pair after one
                   miss that must drain its records while its traffic
                   goes on, then one queue pair on each of the 64
                   parking lists with a warm frame parked behind a cold
                   one, requests held at the port, eight requests open
                   across a key command, pages moved under an
                   invalidation by domain, and eight requests of two
                   domains in alternate slots, with each domain
                   invalidated in turn while its pages move and its old
                   answers are still to come, then a failed answer kept
                   in slot 0 while slot 1 is answered behind a paused
                   frame, and a cold 4 KB frame on list 23 that takes
                   over the fault queue record of a queue pair whose
                   page hits
``order``          a response freeing a context in each cycle around the  R13
                   next frame's decision, eight interleaved queue pairs
                   with one waiting for the agent and ``cpl_ready``
                   mostly low
``backpressure``   ``tvalid`` gaps, random ``awready`` and ``wready``,    R1, R7,
                   responses delayed and reordered across IDs, two        R8
                   same-address frames of one queue pair, ``wready`` low
                   for 200 cycles inside a burst, ingress pauses of 500
                   cycles inside frames, ``cpl_ready`` low for 300
                   cycles, ``xlt_req_ready`` low, ``awready`` high in
                   one cycle of ten while write data flows
``csr``            register reads, aliases and unmapped addresses, two    R9, R10    S1, S4
                   domains on one address, key removals swept across
                   frames in flight with slow responses, a key moving
                   its region, a parked frame whose key is removed, a
                   translation in flight invalidated while its page
                   moves, a 2 MB page moved, invalidation by domain and
                   of everything with traffic, pages of three domains
                   moved under an invalidation of everything, key
                   registers written without ``KEY_CMD`` and passed over
                   by a status read, then 400 frames of 32 bytes
                   streaming across a key removal, with the responses of
                   the last frame before its lookup slot held
``reset_rx``       ``rx_rst_n`` in mid-traffic with responses slower      R4         S3
                   than the reset and the key rewrite, translation
                   requests open across the reset and answered only
                   after new requests are open (``stray_rsp``), a
                   frame and a register read offered in the first cycle
                   after it, new frames of the same queue pairs, then
                   requests open across a second reset and new
                   requests that must not take their tags before the
                   stray answers
``reset_host``     ``host_rst_n`` in mid-traffic, split frames on two     R4         S6
                   parking lists whose remainders are parked when their
                   first writes are cut,
                   48 new frames taking the freed contexts before the
                   remainder's translation returns, 40 frames whose
                   writes are all answered while their completions are
                   held back across a host reset, every context taken
                   by frames with writes open at a host reset while list
                   39 is idle since its remainder was dropped, with
                   completions held back for 2,000 cycles, and a lone
                   frame of list 20 at a host reset in an idle block
``reset_sweep``    minimum-length ``rx_rst_n`` and ``host_rst_n`` at 48   R4         S3, S6
                   phases 0.73 ns apart after a header, then
                   ``rx_rst_n`` at eight phases against a register read
``reset_request``  ``rx_rst_n`` at 64 phases 170 ps apart across a        R4         S3
                   translation request for a cold page, with the agent
                   ready in every cycle and stray answers 4,000 cycles
                   after the reset, then a key rewrite and a frame that
                   misses again
``reset_min``      from a random start state: all resets together at      R4
                   their minimum lengths at power-on, then each alone,
                   ``rx`` with ``host``, and all three, in mid-traffic,
                   with the register port used in the first cycle after
                   ``reg_rst_n``, then three host capture triggers with
                   write data waiting, a shift with a trigger in it, and
                   all resets
``meet_remainder`` a key removal against two split frames whose           R9
                   remainders wait for slow pages (case M3)
``meet_kept``      invalidations against answers kept for a replay or     R9         S4
                   waiting for their fill (case M8)
``meet_overlap``   frames of two queue pairs writing the same bytes
                   (case M12)
``meet_power``     ``rx_rst_n`` with ``reg_rst_n`` while every tag is     R4
                   open (case M18)
``meet_host``      key and invalidation commands against ``host_rst_n``   R4, R9     S6
                   (case M24)
``zero_length``    release 1.3: zero-length frames with no key, another
                   domain, no remote write, ``va`` outside the region,
                   and pages that miss, one the agent fails and one it
                   does not map, with requests held at the port and
                   none allowed from their queue pair (``STATUS`` must
                   show no parked record); zero-length frames parked
                   behind a slow page of their queue pair, one replayed
                   after a key command that removes its entry and one
                   after an invalidation of its page, which the agent
                   then fails; then 1,200 frames at one every two
                   cycles, every other one zero-length and of each kind
``zero_reset``     release 1.3: minimum-length ``host_rst_n`` at 36
                   phases 250 ps apart after the header of a
                   zero-length frame, four zero-length frames placed
                   behind a frame of their queue pair whose writes are
                   open at the reset, and zero-length frames of two
                   queue pairs of one parking list parked behind a slow
                   page at the reset (case M19)
``zero_status``    release 1.3: ``STATUS`` read while two zero-length
                   frames of other queue pairs wait behind the parked
                   record of their parking list, with requests held at
                   the port, and a zero-length frame of another list
                   beside them (design review Z4)
``kept_size``      replays that miss the translation cache while every
                   context waits for late write responses, after four
                   4 KB answers of the same cache set have replaced the
                   answer they wait for: the kept copy of a 2 MB answer,
                   for a frame on 4 KB page 5 of its region that crosses
                   into page 6, and of a 4 KB answer whose address has
                   bit 63 set
================== ====================================================== ========== ======

Findings R5, R15 and R16 concern capture-mode timing, the outline and the clock
tree, and are covered by the flow's own checks. The capture part of
``reset_min`` checks the pulse count of the host controller, not this timing. The crossing FIFO of R1 cannot
be seen at the ports, so an overflow shows only as lost or wrong bytes in the
host image.

Meeting requests
----------------

Each case of the interface document's table (section *Meeting requests*) is
judged by the runs below, or is not checked for the reason given. Where the
interface allows two outcomes, the checks accept either and judge what must
hold in both: the revoked ranges, the drain rule and the final host image.

.. list-table::
   :header-rows: 1
   :widths: 6 20 74

   * - case
     - runs
     - check
   * - M1
     - ``csr``
     - Key removals swept across frames in flight with slow responses, and a
       key that moves its region. A frame may end with the status of the old
       or the new entry, no write lands in the revoked pages after the
       acknowledgement, and the register driver's drain check holds.
   * - M2
     - ``csr``
     - A parked frame whose key is removed must end ``KEY_MISS`` and write
       nothing, since the model evaluates it only under the state after the
       removal.
   * - M3
     - ``meet_remainder``
     - Two split frames of two queue pairs have their first pages written and
       their remainders parked for pages that the agent answers 3,000 cycles
       after the request, one of them with a failure, and a frame of the
       first queue pair is parked whole behind its remainder. The key is
       removed while the remainders wait, and the slave answers every burst
       1,500 ``host_clk`` cycles late. The split frames are judged under the
       key at their headers alone and must end ``OK`` with every byte and
       ``XLT_FAIL`` with their first page, the frame parked whole must end
       ``KEY_MISS``, and no write may land in the key's pages after the
       acknowledgement. Data lands only at its response, so every byte of the
       remainders has then been written and answered before it.
   * - M4
     - ``errors``
     - Duplicate tags in one set. The frames end with the status of the lowest
       way's entry.
   * - M5
     - all runs with commands, ``miss``
     - The register driver's drain check at every key and invalidation
       command. In ``miss`` eight translation requests are open across a key
       command.
   * - M6
     - ``csr``, ``miss``
     - Invalidations by domain and of everything with traffic, a 2 MB page
       moved, and pages moved under an invalidation by domain, judged by the
       revoked ranges and the drain check.
   * - M7
     - ``csr``, ``miss``
     - A translation in flight is invalidated while its page moves, and its
       frame must write the new page (``csr``). Eight requests of two domains
       are open when each domain is invalidated in turn and its old answers
       come after the command (``miss``). The second requests for neighbouring
       pages are allowed but not required.
   * - M8
     - ``meet_kept``
     - A live frame of another queue pair pauses for 3,000 cycles after its
       second beat, so no frame boundary comes and answers wait. A good
       answer that waits for its fill and is kept for the replays of two
       queue pairs meets an invalidation by page, a failed answer kept for its
       replay meets an invalidation by domain, and an answer kept for a split
       frame's remainder meets an invalidation of everything, each after its
       page has moved. The page's first answer must have been taken before
       the command was requested and the page asked for again after it, and
       the frames must write only the new page, so the one whose page had
       failed must end ``OK``. Then 48 steps move the end of the pause by one
       cycle across an invalidation by page, so that the fill's lookup slot
       comes before or after the command takes effect. A frame after each
       command must write the new page, and no write may land in the old one
       after the acknowledgement. The ports do not show the order in each
       step (see below).
   * - M9
     - ``miss``
     - Five queue pairs whose pages share one translation set. Only the
       completions and the final image judge it, because the ports do not
       show when a fill is written. The wait of a fill during an invalidation
       walk is not checked.
   * - M10
     - all runs but ``csr``
     - The agent fails a second request for a page while an earlier one that
       it has not seen go stale is open. ``csr`` turns this check off, since
       the agent cannot tell a request that follows an invalidation from a
       second one.
   * - M11
     - ``backpressure``
     - Two same-address frames of one queue pair, with responses reordered
       across IDs. The final image must hold the later frame's bytes.
   * - M12
     - ``meet_overlap``
     - Six pairs of frames of two queue pairs with different ``awid`` write
       the same bytes: equal ranges, one range inside the other, partial
       overlaps at odd offsets, an overlap across a 4 KB boundary and one
       inside a 32-byte line. The slave answers one frame of each pair 2,000
       cycles after its header, the first in three pairs and the second in
       three, and data lands at its response, so both orders reach memory.
       The model keeps the last frame of each queue pair as a candidate for
       such a byte, so each byte must hold the data of one of the frames and
       every byte that both write must be written.
   * - M13
     - ``miss``, ``errors``, ``order``
     - Completions of each queue pair leave in header order while records are
       parked behind a cold frame, errors wait behind a parked queue pair and
       a busy queue pair drains its records.
   * - M14
     - ``reset_rx``, ``reset_sweep``, ``reset_min``
     - A frame open at the reset may complete or vanish and writes only its
       own bytes, and the other completions keep their order. The stream
       drops a cut frame and offers a new header at once, which the block
       must take as a header.
   * - M15
     - ``reset_rx``, ``reset_sweep``, ``reset_min``
     - The AXI rules hold through the reset, beats with low strobes write
       nothing, and an ``OK`` completion needs its own bytes answered, so an
       old response that freed a new burst would show. ``rpe_tb_meet`` fails
       a beat taken while a burst from before the reset is open, which only
       ``reset_rx`` arranges (responses 8,000 ``host_clk`` cycles late), and
       the drain check covers the key rewrite after it. The hold for the cache
       walk is not checked, because no run offers a beat inside the walk with
       no burst open.
   * - M16
     - ``reset_rx``, ``reset_request``
     - Requests open across two resets are answered only after new requests
       are out, and the agent fails a tag that is sent again while open.
       ``reset_request`` has the agent take a request at the first edge of
       the reset (described below the table). The withdrawal of a request
       offered at the reset is checked only where ``reg_rst_n`` falls with it
       (``meet_power``).
   * - M17
     - ``reset_rx``
     - ``STATUS`` is read after each of two resets and must count the stray
       answers since that reset. No run gives a stray answer before a
       ``host_rst_n`` or ``reg_rst_n`` and reads the count after it.
   * - M18
     - ``meet_power``
     - Eight queue pairs miss pages that the agent answers only after 60,000
       cycles, and all eight tags must be open when ``rx_rst_n`` and
       ``reg_rst_n`` fall together (40 ns each, then 40 and 200 ns). The
       agent is reset with them and forgets its requests, as the interface
       requires. Eight new misses after the reset must be sent on the
       forgotten tags and their frames must end ``OK``. A third reset meets a
       request held at the port, which the agent must never take. A late
       answer to a forgotten tag, which the interface leaves undefined, is not
       tried.
   * - M19
     - ``reset_host``, ``reset_sweep``, ``reset_min``, ``make contexts8``
     - A frame open at the reset may end ``OK`` or ``ABORTED`` and writes only
       its own bytes. One whose bytes were all answered 30 ns before the pin
       fell must end ``OK``, and one parked whole may replay and end ``OK``
       with every byte. The stream fails a header taken while ``host_rst_n``
       is low. ``ABORTED`` in place of an earlier error is accepted but not
       required, since the checker allows it for every frame open at the
       reset.
   * - M19, length zero
     - ``zero_reset`` (release 1.3)
     - The reference model gives each zero-length frame its statuses from
       the time of the reset, and the checker allows no other. The reset is
       taken to act from the third ``rx_clk`` edge after it falls, which is
       edge 4 to 6 after the header's capture for a reset within one cycle
       of it, one edge later for each further cycle (the testbench sees the
       header at its capture edge or the next, and an edge at the fall may
       miss it). A frame whose decision (edge 7) the reset reaches must end
       ``ABORTED``, one that it reaches only up to the crossing FIFO's write
       edge (edge 11) may end either way, and one that it reaches later, or
       finds parked whole, must end ``OK``. The sweep gives 6, 16 and 14
       steps to the three windows. The frames placed behind an open frame
       have nothing left to write and must end ``OK``.
   * - M20
     - ``reset_host``, ``reset_sweep``, ``reset_min``
     - The AXI outputs must be low in ``host_clk`` reset. The testbench slave
       is reset with the pin, so a late response is never tried.
   * - M21
     - ``reset_min``
     - ``rx_rst_n`` with ``host_rst_n``, and all three resets, in
       mid-traffic, judged as in M14.
   * - M22
     - ``reset_sweep``, ``reset_rx``
     - A status read meets ``rx_rst_n`` at eight phases (``reset_sweep``) and
       is raised just before a reset (``reset_rx``), and a request raised
       during an ``rx_clk`` reset must not be acknowledged before it ends. No key or
       invalidation command is cut by the reset, and the phase between an
       acknowledge and its release is not reached (coverage point under
       *Mutants and coverage*).
   * - M23
     - ``reset_min``
     - A status read is cut by ``reg_rst_n``, and the reads in the first
       cycle after it must find the registers at zero. No key or
       invalidation command is cut.
   * - M24
     - ``meet_host``
     - Frames with write responses held for 3,000 ``host_clk`` cycles are
       open while a command waits in its drain, when ``host_rst_n`` falls:
       3 µs long after a key removal, 20 ns after an invalidation by page and
       3 µs after an invalidation of everything. A key removal is also
       written during a 3 µs host reset, and two more key removals meet a
       20 ns host reset while a split frame's remainder waits 4,000 cycles
       for its page, and while a frame parked whole waits for its page, which
       must then end ``KEY_MISS``. Last, 40 steps move a 20 ns host reset by
       1.1 ns from the request of a key removal or an invalidation by page,
       so that it meets the command before it reaches the ``rx_clk`` side, in
       its lookup slot or walk, its settle cycles and its drain. Each command
       must be acknowledged only after every frame accepted before its request
       has completed (with ``cpl_ready`` always high, a completion leaves
       within a few cycles of its frame's end), the commands of the 3 µs
       resets while ``host_rst_n`` is still low, and no write may land in the
       revoked pages after the acknowledgement.

``rpe_tb_meet`` was seen to fail in ``reset_rx`` on a copy of the RTL whose
ingress ignores the bursts open from before the reset. It took the first
beat after the reset while 20 such bursts had no response.

A request that the agent takes at the first ``rx_clk`` edge at which the
logic is in reset must be recorded as outstanding (case M16). The run
``reset_request`` arranges this meeting. The request for a cold page is loaded
18 cycles after its header, and the run moves the fall of ``rx_rst_n`` across
it in 64 steps of 170 ps, with the agent ready in every cycle and the answers
to requests open at a reset given 4,000 cycles after it. The agent takes the
request at the first edge of the internal reset in steps 33 to 36. The RTL
of release 1.0 failed this run, because the line that sets an outstanding tag
excluded the reset cycle. The key rewrite after the reset was acknowledged
while the request was open, and the next request used its tag
(``translation request tag 0 reused while open``). The term is removed in
the RTL, and ``make reset-request-fails`` puts it back in a copy of the RTL
and expects that message. Sign-off takes at most twelve testbench runs, so
``reset_request`` is outside its list. ``make unit`` runs it on
the RTL (``make reset-request``) and on the damaged copy, and the sign-off's
netlist simulations and mutants leave it out.

The five ``meet_`` runs are outside the list too, in ``tests/meet.mk``.
``make meet`` runs each on the RTL and ``make meet-fails`` runs each on a
copy with one line damaged, in the RTL or in the expected image, and expects
the failure below. ``make unit`` runs both. Each run takes 1 to 5 s, and
both targets take about 20 s with ``-j4``.

========================================= ====================================================
damaged copy                              first failure
========================================= ====================================================
``rpe_ctx_file``, drain taken without     ``meet_remainder``: write to 0000001000001000
contexts whose remainder is parked        lands in memory revoked at 3136.300 ns
(``& ~rest``)
``rpe_miss``, invalidation leaves an      ``meet_kept``: burst at 0000001000001040 belongs
answered slot as it is                    to no frame (the old page), then the page check
                                          and ``XLT_FAIL`` for frame 6
expected image of ``meet_overlap``        host byte 00000010000043e8 holds b3, which no
without frame 13, which lies inside the   frame may write there
next frame and is answered late
``rpe_miss``, outstanding tags cleared    ``meet_power``: the key command after the first
only while they are unknown               combined reset is never acknowledged, and the
                                          watchdog stops the run at 60 µs
``rpe_miss``, request valid cleared by    ``meet_power``: queue pair 0014f0 asked for page
a reset only while it is unknown          0000001500028000 (the held request)
``rpe_ctx_file``, drain end also waits    ``meet_host``: command acknowledged at 5706.300 ns,
for ``host_hold`` to fall                 after host_rst_n rose
``rpe_ctx_file``, drain taken empty       ``meet_host``: command acknowledged while bursts
                                          issued before it wait, and before frame 33,
                                          accepted before its request, ended
========================================= ====================================================

In the sweep of ``meet_kept`` a probe of the RTL, used only while the run was
written, showed the fill's lookup slot 1 to 54 cycles before the invalidation
took effect in 21 of the 48 steps, so the fill was written and the walk
removed it. In the other 27 the held fill was dropped and the page asked for
again. The run itself cannot tell the two apart.

The runs ``zero_reset`` and ``zero_status`` (``make zero-reset`` and ``make
zero-status``, in ``tests/zero_length.mk``) check design review Z3 and Z4, and
``make zero-reset-fails`` and ``make zero-status-fails`` run each on a copy of
the RTL with one line damaged, and expect the failure below. Each
run takes 1 to 2 s. ``zero_reset`` depends on the exact statuses of the
reference model, because under the checker's general rule for frames open at a
host reset, which allows ``ABORTED``, its damaged copy passes.

========================================= ====================================================
damaged copy                              first failure
========================================= ====================================================
``rpe_ctx_file``, a host reset aborts     ``zero_reset``: frame 46 of queue pair 001700
every busy context with writes, also one  completed ABORTED, expected mask 00000001 (a
with nothing left to write                zero-length frame placed behind an open frame)
``rpe_decide``, a frame of length zero    ``zero_status``: register 00000008 reads 00000100,
passes the parking filter                 expected 00000300 under mask 0000ffff
========================================= ====================================================

The run ``kept_size`` (``make kept-size``, in ``tests/kept_size.mk``) judges
the page size of a kept answer. A fill takes the next free lookup slot ahead
of any replay, so a good answer is in the translation cache before its record
replays, the replay hits, and the kept size is never read. The run therefore
holds every context with sixteen frames on a hot page whose write responses
come 900 ``host_clk`` cycles late, so that the records parked for missing
pages can replay only then. Four 4 KB answers whose pages share the cache set
and bank of the answer under test fill after it, and the last one replaces it,
since the set starts empty and the bank's replacement pointer at way 0. The
replays then miss the cache and take the kept copy: that of a 2 MB answer, for
a frame on 4 KB page 5 of its region that crosses into page 6, and that of a
4 KB answer whose address has bit 63 set and whose bits 20:12 differ from the
page's. A probe of the RTL, used only while the run was written, showed both
replays missing the cache and taking the kept copy, the 2 MB one for the next
page as well. ``make kept-size-fails`` runs the case on a copy of the miss
handler that takes a fresh answer's page size from bit 51 of the response
instead of bit 52, and expects both failures below. The run takes about 1 s.

========================================= ====================================================
damaged copy                              first failures
========================================= ====================================================
``rpe_miss``, a fresh answer's page size  ``kept_size``: burst at 0000004000000e00 belongs
taken from bit 51 of the response         to no frame (page 0 of the 2 MB page instead of
                                          page 5), and burst at 8000005100035100 belongs to
                                          no frame (the page's bits 20:12 in place of the
                                          answer's)
========================================= ====================================================

The same change in the next copy of the size, which a fresh answer gives to the
unsent twins of its slot, is not caught. A copy of the RTL with it passed all
twenty-two case runs in the simulator of the project's make targets. No run
makes a twin's replay miss the cache, which the eviction of ``kept_size``
could be set up to do.

Register commands, resets and request slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Twelve directed runs drive the ports of ``rpe``, or of ``rpe_csr`` alone,
from testbenches of their own, with the agent, the slave, the stream and the
register port written as tasks, so that a ready signal, an answer or a reset
can be set in the cycle that a case needs. Each sweeps the event that meets
the command over a window of cycles, from a clean reset at every point, and
checks the outcome at the ports. ``make unit`` runs them, each beside a copy
of the RTL with one line damaged that must fail it with the message below.
Each run takes 1 to 17 s.

==================== ===================================================== =========================
run (make target)    stimulus and checks                                   rule
==================== ===================================================== =========================
``drain-ack-idle``   a ``KEY_CMD`` while one frame's answer is held, the   drain rule
                     answer taken 15 to 103 cycles after the request rises
                     at three ``reg_clk`` phases; acknowledged within
                     2,000 cycles of the last answer and response
``drain-ack-rx``     an ``INV_CMD`` by page waiting for two held answers,  drain rule, M22
                     an ``rx_rst_n`` of 40 ns, both answers offered from
                     20 cycles before to 40 after the release (strays when
                     taken after it); acknowledged, ``stray_rsp`` 2
``drain-ack-reg``    a ``KEY_CMD`` held through a ``reg_rst_n`` of 42 ns   drain rule, M23
                     17 ns after its request, a later answer swept over
                     120 cycles; acknowledged, then ``ID`` reads
``drain-stray``      an ``INV_CMD`` of the page that a held answer fills,  stray count
                     the answer taken 0 to 60 cycles after the request at
                     three phases; ``stray_rsp`` reads 0
``drain-fresh``      a stale request answered 0 to 30 cycles before a      M10
                     fresh one for the same page and domain; no second
                     request while the fresh one is open
``drain-shared``     eight lists waiting for one page whose answer is      slot sharing
                     held, then a ninth list's frame on another page; it
                     completes within 1,000 cycles while the answer is
                     still held
``drain-cpl``        4, 8 and 15 frames with ``cpl_ready`` low, then a     drain rule
                     ``KEY_CMD`` or an ``INV_CMD`` of each kind;
                     acknowledged within 300 cycles (900 with the cache
                     walk) while ``cpl_ready`` stays low
``csr-reset``        ``rpe_csr`` alone: a ``KEY_CMD`` or ``INV_CMD`` whose  M23
                     request passes while the ``rx_clk`` side is in
                     reset, with the reg reset at edge T and the
                     ``rx_clk`` side leaving reset from 3 ns before T to 3
                     ns after, in 100 ps steps; no command, or the command
                     with every field and its kind
``flush-burst``      an ``rx_rst_n`` of 40 ns while the slave holds        M15
                     ``wready`` (or ``awready`` and ``wready``) low over a
                     burst of 2, 3, 4, 5 or 16 beats, ``wready`` raised 50
                     cycles after the release; ``wlast`` within 64
                     ``host_clk`` cycles, ``wvalid`` steady in the burst,
                     the response taken, then a frame and a ``KEY_CMD``
``abort-remainder``  a split frame's remainder ready to replay behind a    M19, M24
                     slow 4 KB frame, a ``host_rst_n`` held low from 76
                     points that cover every step of the replay, a
                     ``KEY_CMD`` 300 cycles later; acknowledged within
                     3,000 cycles while ``host_rst_n`` is low
``unread-registers`` the RTL elaborated by Yosys: every flop whose output   no cell without a use
                     reaches no port, macro or live cell, less the list of
                     ``tests/unread/intended.tsv`` with its reasons
==================== ===================================================== =========================

The bounds are three to ten times what the block needs: an idle command is
acknowledged in about 150 ``rx_clk`` cycles, a walk of the translation cache
adds 512, and a flush of 16 beats takes 21 ``host_clk`` cycles.

============================================ ====================================================
damaged copy                                 first failure
============================================ ====================================================
``rpe_miss``, the drain snapshot keeps a tag ``drain-ack-idle``, ``-rx`` and ``-reg``: the
answered in the cycle of the mark             command is not acknowledged within 2,000 cycles
``rpe_miss``, a slot's request is loaded     ``drain-stray``: ``STATUS.stray_rsp`` reads 1,
while its only waiter leaves the replay      expected 0
``rpe_miss``, a slot asked again after a     ``drain-fresh``: second request for the page while
stale answer ignores its twin's request      the fresh one is open
``rpe_miss``, sign-off's mutant 23: the      ``drain-shared``: frame 8 not completed within
examiner matches a free or stale slot of     1,000 cycles while eight lists wait for the page
the page and never an open one
``rpe_ctx_file``, the drain bit clears only  ``drain-cpl``: ``KEY_CMD`` not acknowledged within
when the context is freed                    300 cycles with ``cpl_ready`` low
``rpe_csr``, the fields are taken at every   ``csr-reset``: a ``KEY_CMD`` with every field zero,
idle edge that sees the request              and an ``INV_CMD`` run as a key command
``rpe_axi_wr``, the flush ends with the      ``flush-burst``: ``wvalid`` fell inside the burst
``rx_clk`` reset                             after beat 2 of 3
``rpe_miss``, a replay offer waits for its   ``abort-remainder``: ``KEY_CMD`` not acknowledged
grant through a host reset                   within 3,000 cycles while ``host_rst_n`` is low
``rpe_ingress``, the copy of the unused      ``unread-registers``: ``u_ingress.unused_seen[6,7]``
credit count two bits wider than its sum     drive nothing
============================================ ====================================================

The command's edge of effect moves by one ``rx_clk`` cycle with the phase of
``reg_clk``, so ``drain-ack-idle`` and ``drain-stray`` raise the request at
three phases for each step, and reach the cycle of effect at three and four
points. The snapshot also takes a request handshaken in the cycle of the
mark, which the drain rule counts as outstanding at T. No run tells that term
apart, because such a frame is checked again when it replays or holds a
context that the drain counts. ``csr-reset`` runs without delays, so it
shows the order of the edges but not a clear that reaches the capture flops
late, and the command's hold is also kept by the register port's timing
constraints. Synthesis also removes 266 register bits as unused
(``registers.tsv`` of the synthesized netlist), which the elaboration in
``unread-registers`` keeps, among them the high bits of context indices sized
for 40 contexts (``list_ctx``, ``examine_ctx``), unused fields of memory words
read into registers (``r1_tag_word`` bits 62:50, ``replay_record``) and the
flags that only the RTL's assertions read. They cost no cell.

Figures
-------

================================================= ============== ===============
figure                                            run            target
================================================= ============== ===============
``host_payload_bits_per_cycle``                   ``workload``   at least 256
``rx_cycles_per_frame``                           ``framerate``  at most 2.0
``small_misaligned_rx_cycles_per_frame``          ``shapes``     recorded
``replay_host_payload_bits_per_cycle``            ``miss``       recorded
================================================= ============== ===============

``host_payload_bits_per_cycle`` counts the strobed bytes written from 256
``host_clk`` cycles after the first measured write to 256 cycles before the
last, a window of more than 2,000 cycles, and fails the run if the window is
shorter. ``rx_cycles_per_frame`` is the mean spacing of accepted headers over
the middle 80% of the measured frames. The figures are printed and not judged
by the testbench.

Mutants and coverage
--------------------

The sign-off command judges the testbench by its mutants and by the RTL's line
and branch coverage, from the project's root:

.. code-block:: sh

   signoff run signoff/rpe.toml --only bench,mutants --out build/signoff/verif-mutants -j 4
   signoff run signoff/rpe.toml --only coverage --out build/signoff/verif-coverage -j 3

The first column below is the testbench as it stood before the stimulus of this
section was added, with only its ready signals held low until the power-on
reset (without that, the Yosys view of the design started from all ones or at
random and gave a completion at 1 ns, so no mutant could run). The first two
columns were measured while the ``rx_clk`` units were still being edited, so
their draws of mutants differ. The third column comes from the same draw as
the second, after the directed scenarios for its survivors were added, and was
measured with ``--out build/verif2/mutants``. The fourth comes from the same
draw again, after the exact scenarios for four more survivors were added, and
was measured with:

.. code-block:: sh

   signoff run signoff/rpe.toml --only bench,mutants --out /var/cache/rpe-build/mutwork/mutants -j 4
   signoff run signoff/rpe.toml --only coverage --out /var/cache/rpe-build/mutwork/coverage -j 3

=============================== ============== ============== ============== ============== ==========
figure                          first          second         directed       exact          bar
=============================== ============== ============== ============== ============== ==========
mutants caught, all             14 of 30       24 of 30       28 of 30       29 of 30       26 of 30
mutants caught, control logic   10 of 20       15 of 20       15 of 20       18 of 20       14 of 20
lines covered                   99.16 % (2117  99.40 % (2170  not measured   99.41 % (2179  90 %
                                of 2135)       of 2183)                      of 2192)
branches covered                98.51 % (795   98.92 % (821   not measured   98.80 % (822   90 %
                                of 807)        of 830)                       of 832)
all runs, CPU time              7.4 s          9.4 s          11.2 s         10.2 s         40 s
=============================== ============== ============== ============== ============== ==========

Both bars are met in the last two runs. With the scan steps of ``reset_min``
reordered (section *Gate-level runs*) the directed run's draw gave the same
figures and survivors before the last scenarios were added, and its four
clock controller mutants still fail ``reset_min``. Each draw had one equivalent mutant
in all, and the control logic had two in the first draw and four in the
second.

Most survivors of the first draw sat in one copy of a per-context or per-slot
expression (contexts 19, 21, 25 and 30, request slots 4, 5 and 7, parking list
23), which the runs never reached because free contexts and slots are taken
lowest first. The stimulus added for them fills every context with slow
responses while frames of every outcome pass (``errors``), keeps eight
requests open on all 64 parking lists (``miss``), holds completions back
across a host reset (``reset_host``), and answers stray responses late
(``reset_rx``). The clock controller's survivors fell to the capture check in
``reset_min``.

Eight survivors of the second draw are now caught by scenarios that set up
their case exactly rather than by chance. Each was first run against its
mutant alone, the first four in the mutated netlist and the last four on a
copy of the RTL with the one change made by hand, in the simulator of the
project's own make targets. Each of the last four runs passed on the RTL and
failed on its mutant.

============================================ ============== ===================================
mutant                                       run            how it fails
============================================ ============== ===================================
slot state bit stuck in ``slot_stale`` for   ``miss``       Eight requests of two domains are
slot 4 (``rpe_miss``)                                       open in alternate slots when one
                                                            domain is invalidated and its
                                                            pages move. Slot 4 keeps its old
                                                            answer, and its frame writes the
                                                            revoked page after the
                                                            acknowledge.
``slot_pd`` read at the neighbouring slot in ``miss``       The same scenario, run once for
``inv_match`` (``rpe_miss``)                                each domain, so that the mutated
                                                            slot compares against the other
                                                            domain whichever slot it is.
``list_drop`` without its busy and seen      ``reset_host`` A split frame leaves stale state on
terms for list 50 (``rpe_miss``)                            list 50 at the host reset. The
                                                            mutant drops the list when it is
                                                            not busy or not yet examined, and
                                                            bursts appear that belong to no
                                                            frame.
reset of the ``reg_clk`` synchronizer into   ``reset_rx``   Requests are open at a second
``rx_clk`` stuck high (``rpe_reset_sync``)                  ``rx_rst_n`` with answers due
                                                            11 µs later. The mutant forgets
                                                            their tags, so the key commands
                                                            after the reset are acknowledged
                                                            while those requests are open.
``slot_fail`` of slot 0 written on every     ``miss``       Slot 0 is answered with a failure
fresh response (``rpe_miss``)                               and slot 1 with a good page while
                                                            a live frame is paused mid-stream,
                                                            so no record replays between the
                                                            two answers. The mutant takes the
                                                            fail bit of the second, and the
                                                            failed frame writes its page and
                                                            ends ``OK`` instead of
                                                            ``XLT_FAIL``.
``list_written[23]`` stuck high              ``miss``       A cold 4 KB frame on list 23
(``rpe_miss``)                                              takes over the fault queue record
                                                            that queue pair 0xA81 freed last.
                                                            The mutant examines the head
                                                            before the new record lands and
                                                            asks the agent for the old page
                                                            of 0xA81, whose requests are
                                                            forbidden once that page hits.
``settle[2]`` inverted (``rpe_ctx_file``)    ``csr``        Frames of 32 bytes stream across a
                                                            key removal, and the slave holds
                                                            the responses of the frame whose
                                                            header came last before the
                                                            command's lookup slot. The mutant
                                                            takes the drain snapshot four
                                                            cycles early, before that frame's
                                                            context is taken, and its writes
                                                            land in the revoked page after
                                                            the acknowledge.
``filter_park_list`` compare stuck high for  ``reset_host`` A lone frame of list 20 meets a
list 20 (``rpe_decide``)                                    host reset in an idle block after
                                                            a park on another list, and must
                                                            end ``ABORTED``. The mutant's
                                                            count of list 20 grows with every
                                                            park, so the frame parks whole,
                                                            replays after the reset and ends
                                                            ``OK``.
============================================ ============== ===================================

The slot hold of the ``csr`` run finds the command's slot at the port, so the
held frame does not depend on how long the register accesses take. The 400
frames start 150 ns after the command is queued and last about 540 ns, and the
slot fell at the 166th. The check that the held frame ends ``OK`` and the next
one ``KEY_MISS`` was seen to fail when the key was rewritten valid instead of
removed. The write responses of that scenario are given at once, because
slower ones leave frames without a free context, and the stalls that follow
merge with the command's slot.

``reset_rx`` reads the ``STATUS`` stray count after the second reset and
compares it with the stray responses that the agent gave since that reset,
as the interface document (section *Translation agent*) defines the count.
The agent had counted from power-on, which gave four against five whenever a
stray answer came before the last reset.

The survivors of the last run cannot be seen at the ports, for the reasons
below.

============================================ ==================================
mutant                                       why it survives
============================================ ==================================
``walk_busy`` of the key cache stuck low in  The key cache walk (128 sets) and
the ingress hold (``rpe.sv``)                the translation walk (256 sets)
                                             both start on the ``rx_clk``
                                             reset, from the same cycle, so
                                             the key walk is busy only while
                                             the translation walk is. The OR
                                             of the two equals the translation
                                             term in every cycle after the
                                             power-on reset has acted, and no
                                             output is judged before that.
``inv_kind_reg`` written outside a write     The rx side copies the register
(``rpe_csr``)                                when a command crosses and uses
                                             it only for an invalidation. That
                                             crossing starts at the
                                             ``reg_clk`` edge that writes
                                             ``INV_CMD``, where the RTL writes
                                             the register too, and the copy is
                                             taken two or three ``rx_clk``
                                             cycles later, before the next
                                             ``reg_clk`` edge. In an ``rx_clk``
                                             reset the copy is repeated until
                                             the reset ends, but the requester
                                             holds ``csr_addr`` and
                                             ``csr_wdata`` until ``csr_ack``,
                                             so the mutant writes the same
                                             kind again. Its other writes
                                             (idle junk, reads of 0x03C) are
                                             overwritten before any copy. Only
                                             a requester that breaks the
                                             four-phase handshake could see
                                             it, and the specification
                                             defines no outcome for that.
``inv_drain`` ignored in ``inv_busy``        ``inv_busy`` stays high for four
(``rpe_xlate``)                              cycles after the last clear of an
                                             invalidation walk, which holds
                                             back a waiting fill and the
                                             start of the drain settle window.
                                             Without it the fill may take the
                                             slot right after the walk, and
                                             the drain snapshot comes about
                                             six cycles earlier. The fill
                                             still reads and writes its set
                                             after the last clear, and no fill
                                             that the invalidation matches is
                                             left: a waiting one is dropped
                                             when the walk begins, or cleared
                                             by it if it took the slot in that
                                             cycle, and answers to matching
                                             requests are dropped as stale. Headers after the walk
                                             read the cache after the last
                                             clear, and every context that
                                             the drain must count is taken by
                                             the walk's last slot, since the
                                             walk holds every slot from its
                                             first step on. Only the time of
                                             the fill and of the acknowledge
                                             changes, and the specification
                                             bounds neither.
============================================ ==================================

The release run of release 1.2 left these three (numbers 21, 107 and 113 of
its draw) and mutant 25, ``list_drop`` without its busy and examined terms for
list 39 (``rpe_miss.sv``, line 570). An earlier sign-off run had caught 25 in
``reset_host``, whose split frame of list 39 parks its remainder. The
remainder is dropped at the first host reset, and the list keeps the
remainder flag and the context of its last head. With the mutant the idle list
is picked once more, but its context is freed a cycle after the drop, so the
stale remainder replays instead of being dropped, misses its page, waits again
and writes nothing. ``reset_host`` now ends with a host reset at which every
context holds a frame with writes open, and the completions are held back for
2,000 cycles, so that the context stays aborted while list 39 is idle. With the mutant the list's stale head replays again
and again, and the run fails with a completion that matches no open frame.
``make mutant-25`` runs ``reset_host`` on the RTL, and ``make
mutant-25-fails`` runs it on a copy with the mutant and must see that
failure.

On release 1.4's RTL the record run of the sign-off (``bbb6ffc``) drew 30
mutants in all and 20 in control logic, caught 28 and 19 (one and four others
proved equivalent), and covered 99.2% of lines (2,218 of 2,236) and 98.7% of
branches (833 of 844). Its survivors were 21 and 107, as before, and 23,
which makes the request examiner match a free or stale slot of the page and
never an open one. With the twin rule of release 1.4 the slot that such a
list takes in place of the open one does not ask, so the ports see no second
request. ``drain-shared`` catches it by filling the eight slots with lists
that wait for one page (section *Register commands, resets and request
slots*).

Mutant 107 stays a survivor. On a copy of the RTL with it, the ``csr`` run
acknowledges an invalidation one ``reg_clk`` cycle earlier than the RTL, and
the ports differ from there on, but every check passes. A run of 40
invalidations that end while a frame they must drain is still open gave the
same port trace, cycle for cycle, on the RTL and on the copy, because the
frame's end sets the acknowledgement in both.

Coverage is well above its bar, and the added runs closed the register
port's slow request release, a decision with no free context and the capture
trigger. These points are still not reached:

========================================== ===================================
point                                      reason
========================================== ===================================
``rpe_axi_wr``, no free entry found in     63 or more bursts open at once,
the open-burst table                       which no run holds
``rpe_csr``, ``PORT_FINISH`` waiting for   an ``rx_rst_n`` that falls between
the ``rx_clk`` reset                       a command's acknowledge and its
                                           release (``reset_sweep`` tries
                                           eight phases and misses it)
``rpe_ctx_file``, ``cpl_status`` made      an error response in the cycle in
``HOST_ERR`` at the push                   which its context completes
``rpe_miss``, a block given and taken,     a park and a release of the same
and a record given and appended, in one    list or block in one cycle
cycle, and an append to the list being
parked
``rpe_miss``, an asked slot freed with no  every waiter of an unsent request
waiters                                    leaving, which needs a drop or a
                                           reset while the port is held
``rpe_miss``, an invalidation matching an  reached only by ``meet_kept``, which
answered slot or a held fill               is not one of sign-off's runs
``rpe_miss``, ``STATUS`` parked count      more than 255 records, which the
saturated                                  64 blocks of the parking buffer
                                           never allow
========================================== ===================================

Gate-level runs
---------------

The sign-off command runs every run of the testbench on the synthesized and
on the final netlist, from three random starts and from all ones, with no
delays:

.. code-block:: sh

   signoff run signoff/rpe.toml -D build=BUILD --only gatesim --out OUT -j 4

The testbench does not know which design it drives, and the three differ only
in shift. The RTL and the synthesized netlist have no scan flops, so a shift
runs every flop's own logic on ``scan_clk`` and the functional state survives
it. In the final netlist every flop outside the clock controllers is a scan
flop, and a shift loads each from its chain predecessor. ``reset_min``
therefore takes its scan steps in an order in which every check holds on all
three:

=========== ================================================================
step        stimulus and checks
=========== ================================================================
capture     ``test_mode`` rises with write data waiting, ``wready`` goes
            high, and three ``test_trig_host`` pulses follow (40 ns high,
            20 ns low). No move of the write channel before the first
            trigger, exactly two for each trigger.
shift       ``test_se`` high for ten ``scan_clk`` edges, ``test_trig_host``
            rising after the third and falling 30 ns after ``test_se``. Host
            outputs change only at ``scan_clk`` rises in shift, and not at
            all from the fall of ``test_se`` until ``test_mode`` falls.
reset       ``test_mode`` falls, and all three resets follow at their
            minimum lengths.
=========== ================================================================

``test_mode`` changes only while ``scan_clk``, ``reg_clk`` and both PLL
clocks are low, as the *Clocking and resets* document (section *Clock
controllers*) requires. The ready signals of the agent, the completion sink
and the slave fall at least one cycle before ``test_mode`` rises, because the
design's fast domains stop then while the testbench's models run on. In scan
modes these three take no handshake, and the rules that a translation
request and a completion hold their data are off, as the slave's AXI rules
are. From the rise of ``test_se`` until the reset after the shift has ended,
the agent and the completion sink still take nothing and the unknown-output
rules are off too. On a stitched netlist the shift leaves ``cpl_valid`` and
``xlt_req_valid`` high at random, and they can stay high until the reset
synchronizer asserts, three ``rx_clk`` edges after ``rx_rst_n`` falls.

A stitched netlist cannot show at its ports whether the functional state
survives a shift, nor whether a captured pattern is right, since the
testbench has neither the chain order nor the expected capture response. The
chains are checked by ``make scan-shift`` (below) instead. On the RTL the
capture check is as strong as before, with exactly two pulses per trigger.
The shift adds a check that no PLL pulse comes while ``test_se`` is high.
The write channel moves on every ``scan_clk`` edge there, so a PLL pulse
shows as a move between those edges.

Each new check was seen to fail on a scratch copy of the testbench or of
``rpe_occ``, built with the bench's build command (``build.log.cmd`` beside
the bench log) pointed at the copy, and run with ``reset_min``'s plusargs:

============================================== ================================================
damaged copy                                   first failure
============================================== ================================================
capture check expecting 3 moves per trigger    capture trigger 0 moved the write channel 2
                                               times
``pulses`` loaded with ``01`` on a trigger     capture trigger 0 moved the write channel 1
                                               times, expected 2
``pulses`` not held while ``shift_sync`` is    the host outputs changed at 19530.306 ns in
high                                           shift, off the scan_clk edges
``trig_seen`` held while ``shift_sync`` is     the host outputs changed at 19574.508 ns after
high                                           the shift with no capture trigger
============================================== ================================================

On the layout of run r08 every run passes on both netlists from all four
starts (``gatesim``, 24 of 24 items). The run took 1,120 s with four jobs. A
copy of the testbench that printed its counts was run on the final netlist
from seed 1 and from all ones. Each trigger moved the write channel twice,
and the host outputs changed at all ten ``scan_clk`` rises of the shift.
Between the shift and the reset, ``cpl_valid`` was high at about 120
``rx_clk`` edges and ``xlt_req_valid`` at about 190, none of which the
testbench took. In the table, *before* is run r06 on its own netlists.

=========================== ================== ================== ================
design                      ``reset_min``,     ``reset_min``,     other runs
                            before             after
=========================== ================== ================== ================
RTL                         PASS               PASS               PASS
synthesized netlist         PASS               PASS               PASS
final netlist               FAIL               PASS               PASS
=========================== ================== ================== ================

Netlist and layout checks
-------------------------

These checks cover what the sign-off command does not measure as the
specification defines it. Each has a make target, and a second target that
runs it on a damaged copy of its input and passes only if the check fails.

======================== ============================================ ==============================
target                   what it checks                               damaged input
======================== ============================================ ==============================
``scan-shift``           every chain traced from ``test_si[k]`` to    one scan-in pin tied low, and
                         ``test_so[k]`` on the netlist, held to the   two scan-in pins swapped
                         chain table, and a random pattern shifted
                         through all chains at once on ``scan_clk``
                         with the PLL clocks running
``reset-x``              four-state netlist run from X: no valid,     a flop behind ``cpl_valid``
                         ready or acknowledge output is unknown at    cut from its reset
                         any edge of its clock for 4 us after the
                         shortest resets, and the RTL agrees
``occ-netlist``          both controllers on the netlist: two full    the rx PLL gate's enable tied
                         PLL pulses per trigger, none in shift, no    low
                         runt pulse at any switch
``latency``              first beat at the port to the frame's first  two more register stages on
                         crossing FIFO write, at most 12 ``rx_clk``   the way into the FIFO
                         cycles, for every frame of ``workload``,
                         ``framerate`` and ``shapes`` that waited on
                         nothing
``endpoints``            every ``rx_clk`` and ``host_clk`` setup      six ``u_cpl`` registers
                         endpoint timed in ``func`` is timed at full  relaxed in capture
                         period in ``capture``
``check-clocks``         skew at most 60 ps and insertion at most     heavy loads on leaf nets, and
                         380 ps per domain, and the slew at every     constraints without the slew
                         pin of the clock network within the          limit
                         constraints' limit, in every mode at the
                         slow, typical and fast corner
``check-layout-figures`` utilization at the floorplan (63% of the     half the LVT cells made SLVT,
                         core, cells and macros by their LEF size)    and the outline cut by a tenth
                         and SLVT at most 28% of the cells
``route-check``          router markers, negative slack in any of     one scene made to fail
                         the six scenes and untimed ends, against
                         the pending list
======================== ============================================ ==============================

Skew is taken as the spread of the late latencies at the flops of a domain
and, separately, of the early ones, over all flops of the domain rather than
over launch and capture pairs. Insertion is the latest late latency from the
block's clock pin, the controller included. Memory clock pins are reported
beside the flops but not counted in the skew.

The netlist runs have no delays, so they check connections and logic, not
timing, and the cell models are the kit's RVT ones renamed to the LVT and
SLVT cells. The reset run covers one case, idle inputs with all three resets
at their shortest together. The latency monitor follows the lookup and
decision strobes inside the design to leave out frames that waited. The
endpoint check compares the worst path to each endpoint from each launching
clock, so a false path on only some start points of an endpoint would not be
seen. The flat design needs no timing across a hierarchy.

Not tested
----------

* Scan shift at speed or with delays, and capture in the ``reg_clk`` domain.
  The chains are shifted on the netlist without delays (see above).
* The functional state after a shift, and the capture of a shifted-in
  pattern, on a stitched netlist. ``reset_min`` captures before its shift and
  resets every domain after it (see *Gate-level runs*).
* Any ``CONTEXTS`` other than the design's own and 8. ``make contexts8``
  runs ``reset_host`` with ``CONTEXTS`` = 8, where every context is busy when
  the split frames arrive, so they are parked whole and replay after the host
  reset; such a frame may end ``OK`` with every byte written, or ``ABORTED``.
* The exact cut of bursts and the AXI ID of a burst beyond its hash rule.
* The fault queue limit of 256 records, which the parking buffer's 64 blocks
  reach first.
* Exact ``STATUS`` counts outside the full parking buffer, the stray responses,
  the idle state and the parked records of ``zero_status``.
* The parts of meeting cases that the table under *Meeting requests* leaves
  unchecked.
* Which outcome a frame takes when it meets a key or page change. Either is
  accepted, and only the revoked ranges and the drain rule are judged, apart
  from the two frames around the key command's lookup slot in ``csr``.
* A ``reg_rst_n`` that cuts a key or invalidation command (only reads are cut).
* Translation cache replacement and fill order, which the ports do not show.
