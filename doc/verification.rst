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
                    pauses inside a frame, idle cycles before a header
``rpe_tb_host``     AXI4 slave with host memory: ready patterns, response
                    delays and order, error pages, AXI rules
``rpe_tb_agent``    translation agent: page table per protection domain,
                    latency per page, answers in any order, stray answers
``rpe_tb_cpl``      completion sink and checker, ``cpl_ready`` patterns
``rpe_tb_csr``      register driver (four-phase), key and invalidation
                    commands with the drain rule check
``rpe_tb_rules``    reset behaviour of every port, held handshakes, no unknown
                    control output after reset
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
land. ``model/gen_cases.py`` builds the twelve programs with the model and writes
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
* Translation requests: reserved bits zero, tags below eight and never reused
  while open, no second request for a page that an open request asks for, and
  in the miss run none from a queue pair whose pages hit.
* Resets: from the eighth clock edge after a reset pin falls, ``s_axis_tready``,
  ``xlt_rsp_ready`` and ``cpl_valid`` are low in ``rx_clk`` reset, the AXI
  outputs are low in ``host_clk`` reset and ``csr_ack`` is low in ``reg_clk``
  reset. No header is accepted while ``host_rst_n`` is low, and a register
  request raised during an ``rx_clk`` reset is not acknowledged before it ends.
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
frame has no data left to abort and must end ``OK``. The slave drops bursts
without a response at a host reset, and lets data land only when it gives the
response, so a write that reaches memory has always been answered.

A frame of length zero is expected to end ``OK`` whatever its page, but the
specification does not say whether such a frame is translated, and the design
translates it (a header-only frame in a page that the agent fails ends
``XLT_FAIL``). The cases keep zero-length frames in mapped pages.

Runs
----

The runs are listed in ``tb/runs.txt`` and are named after their plusargs.
Findings R1 to R16 and S1 to S6 are those of the *Design review* document.

================= ====================================================== ========== ======
run               what it covers                                         R          S
================= ====================================================== ========== ======
``workload``      aligned 4 KB frames on four queue pairs after a warm   R1, R14
                  pass, slave always ready, payload rate over the
                  steady window
``framerate``     2,400 aligned 32-byte frames in one 2 MB page, each    R2, R3
                  response returned 2 × ``CONTEXTS`` cycles after its
                  header
``shapes``        lengths 0 to 4,096 at every offset, crossings from     R1, R3,
                  4 KB into 2 MB pages and back, zero-length frames      R12
                  between frames of one queue pair, back-to-back
                  misaligned 4 KB frames, small misaligned frames,
                  next pages in the even bank of 2 MB pages after a
                  4 KB and after a 2 MB page
``errors``        missing, removed and mismatched keys, domain, rights   R12
                  and bounds errors at the region edges and at the top
                  of the address space, duplicate tags in one set,
                  zero-length error frames, failed first and next
                  pages, host error responses, errors behind a parked
                  queue pair, then 288 frames of every outcome on 16
                  queue pairs with responses 300 to 700 cycles late,
                  so that every context is taken and frames park for
                  want of one
``miss``          misses, split frames and failed pages with a slow,     R6, R10,   S2, S5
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
                  answers are still to come
``order``         a response freeing a context in each cycle around the  R13
                  next frame's decision, eight interleaved queue pairs
                  with one waiting for the agent and ``cpl_ready``
                  mostly low
``backpressure``  ``tvalid`` gaps, random ``awready`` and ``wready``,    R1, R7,
                  responses delayed and reordered across IDs, two        R8
                  same-address frames of one queue pair, ``wready`` low
                  for 200 cycles inside a burst, ingress pauses of 500
                  cycles inside frames, ``cpl_ready`` low for 300
                  cycles, ``xlt_req_ready`` low, ``awready`` high in
                  one cycle of ten while write data flows
``csr``           register reads, aliases and unmapped addresses, two    R9, R10    S1, S4
                  domains on one address, key removals swept across
                  frames in flight with slow responses, a key moving
                  its region, a parked frame whose key is removed, a
                  translation in flight invalidated while its page
                  moves, a 2 MB page moved, invalidation by domain and
                  of everything with traffic, pages of three domains
                  moved under an invalidation of everything, key
                  registers written without ``KEY_CMD`` and passed over
                  by a status read
``reset_rx``      ``rx_rst_n`` in mid-traffic with responses slower      R4         S3
                  than the reset and the key rewrite, translation
                  requests open across the reset and answered only
                  after new requests are open (``stray_rsp``), a
                  frame and a register read offered in the first cycle
                  after it, new frames of the same queue pairs, then
                  requests open across a second reset and new
                  requests that must not take their tags before the
                  stray answers
``reset_host``    ``host_rst_n`` in mid-traffic, split frames on two     R4         S6
                  parking lists whose remainders are parked when their
                  first writes are cut,
                  48 new frames taking the freed contexts before the
                  remainder's translation returns, 40 frames whose
                  writes are all answered while their completions are
                  held back across a host reset
``reset_sweep``   minimum-length ``rx_rst_n`` and ``host_rst_n`` at 48   R4         S3, S6
                  phases 0.73 ns apart after a header, then
                  ``rx_rst_n`` at eight phases against a register read
``reset_min``     from a random start state: all resets together at      R4
                  their minimum lengths at power-on, then each alone,
                  ``rx`` with ``host``, and all three, in mid-traffic,
                  with the register port used in the first cycle after
                  ``reg_rst_n``, then three host capture triggers with
                  write data waiting, a shift with a trigger in it, and
                  all resets
================= ====================================================== ========== ======

Findings R5, R15 and R16 concern capture-mode timing, the outline and the clock
tree, and are covered by the flow's own checks. The capture part of
``reset_min`` checks the pulse count of the host controller, not this timing. The crossing FIFO of R1 cannot
be seen at the ports, so an overflow shows only as lost or wrong bytes in the
host image.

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
measured with:

.. code-block:: sh

   signoff run signoff/rpe.toml --only bench,mutants --out build/verif2/mutants -j 4

Coverage was not measured again for it.

=============================== ============== ============== ============== ==========
figure                          first          second         directed       bar
=============================== ============== ============== ============== ==========
mutants caught, all             14 of 30       24 of 30       28 of 30       26 of 30
mutants caught, control logic   10 of 20       15 of 20       15 of 20       14 of 20
lines covered                   99.16 % (2117  99.40 % (2170  not measured   90 %
                                of 2135)       of 2183)
branches covered                98.51 % (795   98.92 % (821   not measured   90 %
                                of 807)        of 830)
all runs, CPU time              7.4 s          9.4 s          11.2 s         40 s
=============================== ============== ============== ============== ==========

Both bars are met in the directed run. With the scan steps of ``reset_min``
reordered (section *Gate-level runs*) the same draw gives the same figures
and survivors, and its four clock controller mutants still fail
``reset_min``. Each draw had one equivalent mutant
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

Four survivors of the second draw are now caught by scenarios that set up
their case exactly rather than by chance. Each was first run against its
mutant alone in the mutated netlist.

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
============================================ ============== ===================================

``reset_rx`` reads the ``STATUS`` stray count after the second reset and
compares it with the stray responses that the agent gave since that reset,
as the interface document (section *Translation agent*) defines the count.
The agent had counted from power-on, which gave four against five whenever a
stray answer came before the last reset.

The survivors of the directed run are listed below with the reason that no run
catches them.

============================================ ==================================
mutant                                       why it survives
============================================ ==================================
``walk_busy`` of the key cache stuck low in  The key cache walk (128 sets) and
the ingress hold (``rpe.sv``)                the translation walk (256 sets)
                                             start on the same reset, so the
                                             key walk never holds
                                             ``s_axis_tready`` alone. It cannot
                                             be seen at the ports.
``filter_park_list`` compare stuck high for  The count of that list only grows,
one list (``rpe_decide``)                    so its frames always park. They
                                             replay in order without a request,
                                             which changes timing and nothing
                                             that the ports show.
``inv_kind_reg`` written outside a write     The register is read only when an
(``rpe_csr``)                                invalidation command is captured,
                                             and that write sets it again.
``settle[2]`` inverted (``rpe_ctx_file``)    The drain snapshot comes four
                                             cycles early. A header in those
                                             cycles must have writes that land
                                             after every counted context and
                                             the acknowledge crossing, which no
                                             run arranges.
``inv_drain`` ignored in ``inv_busy``        The settle window opens four cycles
(``rpe_xlate``)                              early after an invalidation walk.
                                             A lookup in those cycles would have
                                             to read an entry that the last
                                             walk step clears.
``list_written[23]`` stuck high              The head record of list 23 is then
(``rpe_miss``)                               examined before it lands, and the
                                             stale record at its index is read.
                                             Long cold frames paused inside,
                                             alone or ahead of a warm one on
                                             list 23, were tried in
                                             ``reset_host`` and ``miss`` and
                                             did not fail. What the stale
                                             record must hold to change an
                                             output was not found.
``slot_fail`` written for slot 0 on every    A failed response for another slot
response (``rpe_miss``)                      must arrive while slot 0 holds a
                                             kept copy that waits for its
                                             replay. Earlier draws caught it in
                                             ``miss`` and ``errors``, and the
                                             last two runs did not, so this
                                             catch rests on timing and should
                                             be made exact.
============================================ ==================================

Coverage is well above its bar, and the added runs closed the register
port's slow request release, a decision with no free context and the capture
trigger. These points are still not reached:

========================================== ===================================
point                                      reason
========================================== ===================================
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
``rpe_miss``, an invalidation matching an  an invalidation that meets a kept
answered slot or a held fill               copy or a fill waiting for its slot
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
* Exact ``STATUS`` counts outside the full parking buffer, the stray responses
  and the idle state.
* Which outcome a frame takes when it meets a key or page change. Either is
  accepted, and only the revoked ranges and the drain rule are judged.
* A ``reg_rst_n`` that cuts a key or invalidation command (only reads are cut).
* Translation cache replacement and fill order, which the ports do not show.
