Rhyolite-RPE specification
===========================

Rhyolite-RPE is the receive key-check and placement engine of one port of a
dual-port 200 Gb/s RDMA NIC. It takes RDMA write frames that the transport
block has already matched to a queue pair, checks each frame's remote key,
bounds, rights and protection domain, translates its virtual address, and
writes its payload to host memory through an AXI4 write master. It reports
every frame on a completion port. Ports, field layouts and registers are in
the *Rhyolite-RPE interface* document.

The block is one flat level, ``rpe``, in ASAP7, with 38 SRAM macros. It closes
at 1.475 GHz on ``rx_clk`` with at-speed scan capture.

Function
--------

A frame is a header beat followed by up to 128 payload beats of 32 bytes. The
header gives the virtual address ``va``, the remote key ``rkey`` and the
payload ``length``. ``tuser`` gives the queue pair ``qp``, its protection
domain ``pd`` and the opcode.

Each frame of nonzero length passes four checks against the key cache entry
of its ``rkey``, in this order: the entry is present and valid, its protection domain equals the
frame's, it grants remote write, and the frame lies inside the region:
``base <= va`` and ``va + length <= base + region_length``, computed without
overflow as ``va - base <= region_length - length`` with neither subtraction
borrowing. A frame that fails a check writes nothing and completes with the
status of the first failed check.

A frame of length zero is neither checked against the key cache nor
translated (from release 1.3). The InfiniBand Architecture Specification,
Volume 1, compliance statement C9-88, does not require a zero-length RDMA
WRITE to carry a valid R_Key or virtual address, so a responder that checks
them would refuse a legal request. Such a frame completes ``OK``, writes
nothing, sends no translation request and never parks for its own page. It
keeps queue-pair order like any frame: it parks behind a parked record of its
parking list, or when no context is free, and when it replays it is again
neither checked nor translated, so a key command or an invalidation between
its arrival and its replay does not change its outcome. A ``host_clk`` reset
meets it as any frame (case M19). Its key cache and translation lookups still
run in the pipeline, and their results are not used.

A frame of nonzero length that passes is translated page by page. Its first
page is the page holding ``va``. If the frame runs past the end of that page, its next page is
translated in the same lookup. A page is translated by a 4 KB entry if one
hits, else by a 2 MB entry. Both page sizes can be mixed: a frame may start in
a 4 KB page and continue in a 2 MB page.

A frame whose pages all hit is placed. Its payload is shifted to the host
address, cut into bursts and written through the crossing FIFO and the AXI
master. When every write response has returned, the frame completes.

A frame of nonzero length whose first page misses parks whole. A frame whose first page hits and
whose next page misses places its first part and parks the remainder. Parked
data waits in the parking buffer, and the block asks the translation agent for
the missing page. When the agent answers, the parked data is replayed and
placed, or, if the agent reports a failure, the frame completes as
``XLT_FAIL``.

No payload byte enters the crossing FIFO before its frame's key and bounds
check have passed.

Pipeline and latency
--------------------

A frame enters at one beat per cycle. Stages are counted in ``rx_clk`` edges
from the capture of the header at the input register.

====== ===== ==================================================================
edge   stage work
====== ===== ==================================================================
1      I0    header registered at the port
2      I1    decode; key cache and 4 KB translation addresses registered into
             the macros
3      R1    key ways and 4 KB translation ways registered next to the macros;
             2 MB addresses registered
4      R2    4-way key tag compare, 4 KB tag compare; 2 MB ways registered
5      D1    way select, 2 MB tag compare, ``va - base``,
             ``region_length - length``, ``length`` compared with zero; a
             valid frame of length zero sets the key check's status to ``OK``
             and the first page's hit as they are registered
6      D2    bounds compare, rights and domain, page crossing, parked-queue-pair
             filter read, kept translation selected for a replay
7      D3    decision registered, context written, filter updated
8      A1    physical address composed, aligner shift selected
9      A2    first payload beat aligned and merged
10     F0    crossing FIFO entry registered
11           crossing FIFO write edge
====== ===== ==================================================================

The first payload beat enters one cycle after the header and moves down a
delay line of fixed length beside the decision. The first host write enters
the crossing FIFO at edge 11, one cycle inside the 12-cycle limit. No stage
holds more than one SRAM access or one 64-bit add or compare beside its
selects. The delay line never stalls. Admission controls ``s_axis_tready``
beat by beat, and an empty cycle passes down the line as a bubble.

Lookup slot
~~~~~~~~~~~

The translation banks are read twice for each frame: at the 4 KB sets in the
header's cycle and at the 2 MB sets in the next cycle. A frame therefore owns a
two-cycle lookup slot, which its first payload beat shares. A header-only frame
is followed by one idle cycle. A translation fill, a replayed record and each
step of an invalidation walk also take one slot, and admission then holds
``s_axis_tready`` low for two cycles at a frame boundary.

Translation cache
~~~~~~~~~~~~~~~~~

The cache holds 2,048 entries in two banks of four ways, each way one
``fakeram_256x128`` of 256 sets. A 4 KB page ``va`` lives in bank ``va[12]`` at
set ``va[20:13]`` with tag ``va[63:21]``. A 2 MB page lives in bank ``va[21]``
at set ``va[29:22]`` with tag ``va[63:30]``. Consecutive pages of either size
are in different banks, so the first and the next page are read together.

========= ========== ==========================================================
bits      field      meaning
========= ========== ==========================================================
0         valid
1         size       0 for 4 KB, 1 for 2 MB
25:2      pd         protection domain
68:26     vtag       ``va[63:21]`` for 4 KB, ``va[63:30]`` (zero-extended) for
                     2 MB
120:69    ppn        physical address bits 63:12
127:121   reserved   zero
========= ========== ==========================================================

A fill writes one way of one bank: the first invalid way of the set, else the
way named by that bank's two-bit round-robin counter, which then advances.

Key cache
~~~~~~~~~

The key cache has 128 sets of four ways. Set ``rkey[6:0]`` holds the entry,
and the tag is ``rkey[31:7]``. Each way is three ``fakeram7_128x64`` macros:
base, region length, and a tag word.

========= ========== ==========================================================
bits      field      meaning
========= ========== ==========================================================
24:0      tag        ``rkey[31:7]``
48:25     pd         protection domain
52:49     rights     bit 49 grants remote write
62:53     reserved   zero
63        valid
========= ========== ==========================================================

The key cache is written only from the register port, and a write takes one
lookup slot, so a lookup sees an entry either before or after the write,
whole. Two valid ways of one set with the same tag are a software error; the
lowest way then wins.

Admission and credits
---------------------

Admission works per beat. Every accepted beat, the header included, takes one
crossing FIFO credit, and each header takes one more for a page-crossing split.
The header's own credit covers the aligner's extra beat of a misaligned frame.
Credits return as the host side reads the FIFO, through the write side's
synchronized read pointer. The loop is about 14 ``rx_clk`` and 3 ``host_clk``
cycles, which is about 15 entries at the host's rate, so 32 entries keep the
host bus busy.

A header that arrives when its frame may not fit the parking buffer is taken
into a holding register and sized there, and its payload waits at the port
until the frame's blocks are free. Replays go ahead of it, so no replay waits
for a frame that waits for space. The reservation is
returned at D3 when the frame is placed or ends in error, and kept when it
parks. A frame of ``b`` payload beats reserves ``ceil((b + 1) / 16)`` blocks of
16 beats (the header is stored with a parked frame). Each header also reserves
one fault queue record.

Contexts
--------

The context file holds ``CONTEXTS`` frame contexts in flops. A context is taken
at D3 by every frame that is decided there: placed frames, split frames, and
frames that end in error, so that every completion is ordered by its context.
A frame that finds no free context at D3 parks whole and replays when one is
free. A frame that parks whole takes no context until it replays. A frame that
parks for want of a context asks for a missing page when it replays.

A context holds the queue pair, opcode, length, status, both page translations,
the number of bursts written and not yet answered, whether all of its beats
have been placed, and a link to the context of the same queue pair that was
taken just before it (its predecessor), with a valid bit. A context is done
when all its beats are placed or dropped and every burst is answered. A done
context whose predecessor link is clear writes its completion into the
completion queue, is freed in the same cycle, and clears the predecessor link
of its successor.

A context freed in the cycle in which a younger frame of its queue pair reads
the link table at D2 or writes it at D3 is handled by a bypass: the freed
context's index is compared with the link being written, and the link is
written clear when they match. The decision pipeline model covers a free in
every cycle around D2 and D3.

The B channel's inputs are registered at the port, because they arrive 450 ps
into the 833 ps period and the match decodes the ID against 64 open bursts. A
response is matched to its open burst one ``host_clk`` cycle after its
handshake and written into the response FIFO at that edge. The ``rx_clk`` side
samples the write at its next edge and frees the context three edges later, at
most 833 + 4 x 678 = 3,545 ps after the handshake. Counted from the edge that
accepts the header (edge 1), a last response that returns within
``2 * CONTEXTS`` cycles is handshaken by edge 33, its context is free at edge
38, and the frame 16 places later takes it at D3 on edge 39. One frame every
two cycles is therefore sustained with no cycle to spare, so any further stage
between the B channel and the context file breaks the stated rate.

Frame rate and payload rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block accepts one frame every two ``rx_clk`` cycles for aligned frames of
one host beat whose last write response returns within ``2 * CONTEXTS``
cycles of the header. Frames that need more host beats are bound by the host
bus: at 1.2 G beats/s against 1.475 G frames/s / 2, a stream of small
misaligned frames (two host beats each) runs at the host bus's rate.

The block sustains 256 payload bits per ``host_clk`` cycle on the measuring
workload: aligned 4 KB frames, a slave that is always ready, and a steady
window of at least 2,000 ``host_clk`` cycles. The ingress carries 256 bits per
``rx_clk`` cycle, 1.23 times the host rate, so header beats and lookup slots
fit in the difference.

Miss handling and order
-----------------------

Parking buffer
~~~~~~~~~~~~~~

The parking buffer holds 1,024 beats of 256 bits in 64 blocks of 16 beats.
Blocks are taken from a free list and chained per record. It is built from
four banks of two ``fakeram_256x128`` macros. A parked beat is written as it
leaves the delay line, and a write always wins a bank against a replay read,
which then waits a cycle.

Fault queue and filter
~~~~~~~~~~~~~~~~~~~~~~

The fault queue holds 256 records of 128 bits in two ``fakeram_256x64``
macros. A record names its queue pair, its parking blocks, its beat count, the
page that it waits for, and either its header (whole frame) or its context and
the byte offset where the remainder starts (split frame).

Records are kept in 64 lists, one for each value of the queue-pair hash
``qp[5:0] ^ qp[11:6] ^ qp[17:12] ^ qp[23:18]``, in the order in which they
parked. The parked-queue-pair filter is the count of records in each list. A
frame whose list is not empty at D2 parks, whatever its lookup gave, including
a frame that failed its key check, which parks with its payload and is
checked again when it replays, so that its error completion stays in order. A
zero-length frame parks there too, and ends ``OK`` when it replays. A
collision between two queue pairs only parks a frame that could have been
placed.

Requests and kept copies
~~~~~~~~~~~~~~~~~~~~~~~~

A request table of eight slots tracks the agent. A slot is taken when a list's
head record needs a page that no open slot asks for, and holds the page, the
protection domain and the queue pair until the head record has replayed. The
slot number is the request tag. A tag that is outstanding at an ``rx_rst_n`` stays taken until
its response has arrived and been dropped. Tags are released without a
response only when ``rx_rst_n`` and ``reg_rst_n`` are low at the same time,
for any length of overlap, which is taken as power-up. When the response arrives it fills the
translation cache and is kept in the slot, and the head record replays from
that copy without a second lookup. Each round trip therefore retires at least
one record even if later fills evict the entry. A record that parked only for
order or a filter collision sends no request if its own pages hit when it
becomes the head and replays, and a zero-length record never sends one.

An invalidation marks every slot whose page or protection domain it matches as
stale. A stale response fills nothing and is not used: the head record asks
again when it next comes up.

Replay
~~~~~~

A list's head record is ready when its slot holds a fresh response, or when it
parked only for order. Ready records replay through the ingress: the record's
header (or, for a remainder, its context) enters I0 in place of a port header,
and its beats follow from the parking buffer. A replay goes through the key
check and the translation lookup again, with the kept copy in place of the
missing page. It then places, ends in error, or stays parked at the head of
its list if a page still misses, in which case its beats stay in the buffer.
A zero-length record uses neither result and ends ``OK``. A
remainder does not repeat the key check, since its context holds back every
key command until it ends.

At each frame boundary a ready replay goes ahead of the next live header.
Ready lists are served lowest number first, and so are lists waiting for a
request slot.
Replays of one list run back to back while their heads are ready, so a queue
pair that starts to replay drains its records before live frames are admitted
again, or until its next record must wait for the agent. A failed translation
completes the head record as ``XLT_FAIL``, and the next record of the list
replays on its own.

A frame that parks whole takes a context when it replays. A split frame keeps
its context, and its remainder replays into it. Since every frame of a queue
pair either takes its context at D3 in arrival order or parks behind the
queue pair's earlier records, contexts of one queue pair are taken in header
order and completions leave in that order.

Write ordering
~~~~~~~~~~~~~~

Bursts are at most 16 beats and never cross 4 KB. The AXI master issues a
burst's AW only when the burst's last beat is in the crossing FIFO. AW
handshakes lead the ended write bursts by at most two, and a burst's write
data may end before its AW. ``awid`` is the queue-pair hash, so
AXI keeps one queue pair's writes to the same address in order. The master
keeps a table of open bursts in ``host_clk`` flops, ordered per ID, and a
write response, registered at the port, frees the oldest open burst of its ID
in the next cycle.


Rules settled by model checking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault and replay protocol and the decision pipeline were checked with two
small models before their RTL was written, as the *Model checking* document
describes. The models forced or settled these rules, which the RTL follows.

1. A replayed whole frame whose first page is found and whose next page
   misses is split as a live frame would be. It takes a context, places its
   first page and stays at the head of its list as a remainder record that
   waits for the next page. Without a free context it stays whole and keeps
   its kept copy.
2. A kept copy is held while some list head waits for its page, and serves
   every head that waits for that page. It is released once no head waits for
   it. A request is made only when no slot that is not stale asks for the
   page.
3. An ``rx_rst_n`` does not clear the outstanding bit of a request slot. A
   tag that was outstanding at the reset is not used again until its response
   has arrived and been dropped as stray.
4. After an ``rx_rst_n``, ``s_axis_tready`` stays low and no register command
   is acknowledged until every burst issued before the reset has its
   response.
5. On a ``host_rst_n`` every remainder record of a frame that the reset ends
   is marked. A marked record sends no request and is dropped without writes
   when it reaches the head of its list, and its context is freed only after
   that. A slot whose request is outstanding stays taken until its response
   arrives. Frames parked whole are kept and replay after the reset. A live
   frame decided at D3 while the reset is seen ends ``ABORTED`` without
   writes, unless it parks behind its queue pair's records or for want of a
   context.
6. A header that is between its lookup and D3 when a key command or an
   invalidation takes effect is counted by the drain rule, and so is the
   context that it takes.
7. The link read at D2 is cleared when it names the context freed at the
   edge that registers it, and the link written at D3 is cleared when it
   names the context freed at the D3 edge. Both compares are needed.
8. A context freed at an edge can be taken from the next edge on, and at most
   one context is freed in a cycle.
9. The filter needs no bypass, because the next header reads it at D2 at
   least one edge after the D3 write of the one before. Every replay, fill and
   invalidation step must therefore keep the two-cycle lookup slot.


Memories
--------

============================ ===================== ===== =======================
function                     macro                 count organization
============================ ===================== ===== =======================
key cache                    ``fakeram7_128x64``   12    128 sets, 4 ways, 3
                                                         macros a way
translation cache            ``fakeram_256x128``   8     2 banks, 4 ways, 256
                                                         sets
parking buffer               ``fakeram_256x128``   8     4 banks, 2 macros wide
fault queue                  ``fakeram_256x64``    2     256 records, 2 macros
                                                         wide
crossing FIFO                ``fakeregfile_32x46`` 8     32 entries of 368 bits
============================ ===================== ===== =======================

A crossing FIFO entry holds one 256-bit host beat and its 32 strobes. The first
beat of each burst also carries the physical address, the burst length and
the context index in the spare bits of later words. All macros have
typical-only views and the project's own behavioural models. Figures that rest
on them are estimates.

Resets
------

``rx_rst_n``, ``host_rst_n`` and ``reg_rst_n`` are asynchronous at the pins.
Each is sampled by a three-stage synchronizer in its own domain and in every
other domain that it resets, and is used synchronously, since no ASAP7 scan
flop has an asynchronous reset. The register port sees the ``rx_clk`` reset as
a level, the output of the ``rx_clk`` domain's synchronizer through a
two-stage synchronizer on ``reg_clk``.

================ ================================================================
reset            effect of this reset alone
================ ================================================================
``rx_rst_n``     Every frame in the ingress, the pipeline, the parking buffer and
                 the fault queue is dropped without completion. Contexts, the
                 filter and the request table are cleared, and the caches keep
                 their contents but are marked empty (valid bits cleared by a
                 walk after reset, during which ``s_axis_tready`` stays low).
                 The host side finishes every open burst with strobes low,
                 empties the crossing FIFO, keeps its open-burst table and
                 drops each response of a burst issued before the reset.
                 ``s_axis_tready``, ``xlt_rsp_ready`` and ``cpl_valid`` are low,
                 and register requests wait.
``host_rst_n``   The crossing FIFO and the response FIFO are cleared and the
                 open-burst table is lost. The rx side ends every frame with
                 data not yet acknowledged as ``ABORTED``: its later beats and
                 its parked remainder are dropped, and its context is freed
                 only when both are gone. Admission stops until the host side
                 is out of reset. AXI outputs are low.
``reg_rst_n``    The register port's registers return to zero. A request
                 that is high during the reset is served after it. A command
                 already passed to the ``rx_clk`` side completes there.
================ ================================================================

Each side of a crossing FIFO leaves reset on its own synchronizers of the two
resets, with no handshake between the sides, so one side can leave reset
before the other. The cache walk and the host-side hold keep the early side
from writing. The key cache and translation cache walks after an ``rx_rst_n``
take 256 cycles.

The minimum assertion length of each reset covers its synchronizers in every
domain that samples it: three edges of the slowest such clock plus one for
the asynchronous edge. ``rx_rst_n`` and ``reg_rst_n`` are sampled by
``reg_clk``, so each must be held low for at least 40 ns. ``host_rst_n`` is
sampled by ``host_clk`` and ``rx_clk`` and must be held low for at least 4 ns
(four ``host_clk`` periods). The pipelines need no extra time, because every
control flop is cleared on the first synchronized edge.

Modes and clock controllers
---------------------------

============ ============= =========== ===========================================
mode         ``test_mode`` ``test_se`` clocks
============ ============= =========== ===========================================
``func``     0             0           ``rx_clk``, ``host_clk``, ``reg_clk``
``shift``    1             1           ``scan_clk`` at every flop
``capture``  1             free        ``rx_clk`` and ``host_clk`` through their
                                       controllers, ``scan_clk`` for the
                                       ``reg_clk`` domain
============ ============= =========== ===========================================

Each fast domain has a clock controller (``rpe_occ``) at the root of its tree.
In ``func`` it passes the PLL clock. In ``shift`` it selects ``scan_clk``. In
``capture`` it passes exactly two PLL pulses for each rising edge of its
trigger (``test_trig_rx``, ``test_trig_host``) that follows the fall of
``test_se``. The trigger synchronizer and pulse counter are held idle while
``test_se`` is high, so no pulse starts during shift, and the select changes
only while both clock legs are low, so no runt pulse is made. The ``reg_clk``
domain uses a glitch-free mux on ``test_mode``. ``test_se`` must fall at least
one ``scan_clk`` period (10 ns) before a trigger.

Scan flops replace plain flops after the floorplan, and chains are stitched by
location after the first global placement, each within one domain and at most
300 flops long. The controllers' own flops stay off the chains.

Sizes and margins
-----------------

``CONTEXTS`` is 16. Synthesis of the full RTL at the slow corner gives these
cell counts, about 400 cells for each context:

========== ========= ===================================================
contexts   cells     testbench rates (rx cycles per frame)
========== ========= ===================================================
8          98,352    3.17 for aligned one-beat frames; fails
12         100,063   2.00 aligned, 3.73 for small misaligned frames
16         101,418   2.00 aligned, 2.46 for small misaligned frames
24         105,424   2.00 aligned, 2.46 for small misaligned frames
32         110,955   2.00 aligned, 2.46 for small misaligned frames
========== ========= ===================================================

No count in the accepted range reaches the planned 85,000 cells, since the
rest of the block takes about 95,000. The count nearest to it that still
meets the frame rate is 12, but there the contexts, not the host bus, bound
a stream of small misaligned frames, which breaks the host bus bound stated
under *Frame rate and payload rate*. Below 16 contexts a write response also
cannot physically return within ``2 * CONTEXTS`` cycles of the header, since
the first host write leaves the crossing FIFO about 18 cycles after it. 16 is
therefore the smallest count at which every stated rate holds, and it keeps
the netlist under the 110,000 cells at which the plan asks for fewer
contexts.

A context must be free again within five ``rx_clk`` cycles of its last B
handshake (edge 33 to edge 38). The response path takes 3.2 to 4.2 cycles
from the handshake to the context file, and the context is freed in the cycle
the response arrives and can be taken at the next edge.

The response FIFO holds 8 entries, and ``bready`` never falls outside a host
reset, so it must never fill. An entry written at a ``host_clk`` edge is read
at the third ``rx_clk`` edge after it, at most 2,034 ps later, and the writer
sees it freed two ``host_clk`` edges after that, within 3,700 ps, or 5,211 ps
where both synchronizers resolve late. With one response in every
``host_clk`` cycle, at most 6 entries are therefore counted at once.

Scan chains are counted from the synthesized flops at 300 flops a chain for
each domain, and the spare scan ports shorten the ``rx_clk`` chains.

Units
-----

=================== ======== ===================================================
unit                domain   contents
=================== ======== ===================================================
``rpe_ingress``     rx       input register, header decode, admission and
                             credits, replay injection, head of the delay line
``rpe_key_check``   rx       key cache, 4-way tag compare, bounds, rights and
                             domain checks, key writes from the register port
``rpe_xlate``       rx       translation cache, 4 KB and 2 MB probes, two-page
                             translation, fills and invalidation walks
``rpe_decide``      rx       place, park or error decision, parked-queue-pair
                             filter, context allocation
``rpe_ctx_file``    rx       contexts, predecessor links, burst accounting,
                             drain snapshots for register commands
``rpe_miss``        rx       parking buffer, fault queue, request table, replay
                             scheduler
``rpe_cpl``         rx       completion queue and the completion port
``rpe_place``       rx       payload delay line, byte aligner, burst split,
                             crossing FIFO write, credit return
``rpe_cdc_fifo``    rx, host two-clock FIFO of 32 entries with Gray pointers
``rpe_axi_wr``      host     AW and W issue, open-burst table, B collection,
                             response FIFO to rx
``rpe_csr``         reg, rx  register port, register file, command crossing to
                             rx
``rpe_occ``         rx, host clock controller, one per fast domain
=================== ======== ===================================================

Memories, clock gates, clock muxes and synchronizers are used only through
the wrappers ``rpe_sram_128x64``, ``rpe_sram_256x128``, ``rpe_sram_256x64``,
``rpe_rf_32x46``, ``rpe_clock_gate``, ``rpe_clock_mux``, ``rpe_sync`` and
``rpe_reset_sync``.

Between the decision and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted beat, the header included, enters the delay line at I0 with its
data, strobes, last flag, a header flag and a replay flag. The decision of a
frame is passed from D3 with the action (place, park whole, park the
remainder, drop), the context, the physical address of the frame's first byte,
the physical page of its next page, the byte offset in the frame where the
next page starts, the number of leading bytes not to be written (a remainder
replay) and the AXI ID. The placement unit queues decisions and takes one as
each header leaves the delay line, which is long enough that the decision is
always there first. The parking writer takes the same decisions and the same
beats.

The placement unit reports to the context file each burst whose first beat it
writes into the crossing FIFO and each context whose last beat it has placed
or dropped. Write responses return through the response FIFO with their
context and error flag. Crossing FIFO credits return to admission as the host
side reads entries, and at each frame's end for credits that the frame
reserved and did not use.

Register commands
~~~~~~~~~~~~~~~~~

The register port passes key writes, invalidations and status reads to the
``rx_clk`` side as a command with a request and acknowledge pair through
synchronizers, with the register values held stable while the request is
high. The ``rx_clk`` side acknowledges a key write or an invalidation once the
drain rule of the interface holds, and a status read once the status is
captured.
