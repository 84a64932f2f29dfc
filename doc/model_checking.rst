Model checking
==============

The fault, park and replay protocol and the decision pipeline are checked
with two Murphi models before their RTL is written. Both are explicit-state
models run by Rumur at the smallest size at which requests collide. The
protocol model holds the messages between the decision, the fault queue, the
request table, the translation agent, the context file, the AXI master and the
register port, each as one atomic step. The pipeline model holds the decision
pipeline from I1 to D3 cycle by cycle, with the parked-queue-pair filter, the
link table and the context file. A message that a state does not expect is an
error in both.

``make model`` builds and runs both models outside CI. It writes the C
verifiers, binaries and logs to ``build/model/`` and fails on any error,
counterexample or property that does not hold.

Protocol model
--------------

The model holds three queue pairs. Queue pairs 0 and 1 share fault queue list
0 and queue pair 2 has list 1, so two list heads compete for the agent. Both
pages of the model map to one translation set of one way, so the two list
heads evict each other, which is the livelock case of five queue pairs on one
four-way set (ways plus one) at model size. A frame starts in the page
numbered like its list and may cross into the other page.

======================== ========= ============================================
item                     size      in the RTL
======================== ========= ============================================
queue pairs              3         any
fault queue lists        2         64
pages, translation ways  2, 1      2,048 entries, 4 ways a set
request table slots      2         8
contexts                 2         ``CONTEXTS``
frames in a run          3         unbounded
parking reservations     2 frames  1,024 beats
open bursts per ID       4         64 in all
======================== ========= ============================================

A live header reads the key and the translation cache in one step and is
decided at D3 in a later step, so that key commands, invalidations, fills and
resets fall between the lookup and the decision. Admission needs a parking
reservation and is held while any replay is ready. The agent answers requests
in any order and may answer with ``fail``. A write response pops the oldest
open burst of its ID, which is the queue-pair hash. Each run starts in one of
six scenarios: no fault, one key removal, one page invalidation, one ``fail``
answer, one ``rx_rst_n`` (with a key removal), or one ``host_rst_n``. Faults
are kept in their own scenario so that the progress check of a run cannot
escape a livelock through a reset or an error completion.

The model checks ownership, data, order and progress. A context is taken
only when it is free, a frame is held by exactly one of the pipeline, a
fault record and a context, a remainder record always owns its context, and
every parking reservation is accounted for. No placement is decided and no
write lands after a key removal was acknowledged, or through a translation
whose invalidation was acknowledged, and an ``OK`` completion leaves only
after the frame's writes have landed. Completions of each queue pair leave in
header order, and contexts of a queue pair are taken in that order. From every
reachable state all frames can still complete, which also rules out
deadlock, and a replay from a kept copy never misses the page that it was
answered for. A response to a tag with no request, a request on a tag that
the agent still holds and a write response for an idle context are errors.

Pipeline model
--------------

The model holds two queue pairs that hash to the same filter entry and fault
queue list, so one pair of queue pairs covers both the predecessor links and a
filter collision. It has two contexts and four frames in a run. Each rule
firing is one ``rx_clk`` cycle. Every read in a cycle sees the state before the
edge and every write takes effect at the edge.

The header registers I1, R1, R2, D1 and the D2 to D3 register are modelled.
D2 reads the filter and the link table (the youngest context of the header's
queue pair). At the D3 edge the header takes the lowest free context,
writes the link, updates the link table, and parks whole if the filter was
non-zero at D2, if its lookup missed, or if no context was free before the
edge. A header enters I1 at most every second cycle, which is the lookup
slot, and a ready replay takes the slot ahead of a live header. In every cycle
one done context with a clear link may complete and be freed, one context may
get its last write response, and the agent may answer the head record. These
choices are free, so every cycle around D2 and D3 sees a free. The model
states no stall or bypass beyond the lookup slot and the link bypass.

It checks that completions of each queue pair leave in header order, that a
link always names an older busy context of the same queue pair and never its
own context, that the link table names the youngest context, and that from
every reachable state all frames can complete.

Results
-------

The figures below were made by ``make model`` on the project's machine, with
two verifier threads for each model. The time is the verifier's own, without
generating and compiling its C. It varies by about a third from run to run.

Each model also names the cases that its properties depend on in cover
statements, and a cover that no state reaches fails the run. In the runs above
every cover was reached, among them a replay from a kept copy after its fill
was evicted, a split at replay, a stale answer and an answer from before an
``rx_rst_n`` dropped, an aborted remainder dropped, a park for want of a
context, a filter collision, and the link bypass at D2 and at D3.

========== ========== ============ ======== ========
model      states     rules fired  time     result
========== ========== ============ ======== ========
protocol   1,115,607  3,436,669    36 s     no error
pipeline   70,035     252,313      12 s     no error
========== ========== ============ ======== ========

Rules decided by the models
---------------------------

The RTL must follow these rules. Rules 1 and 3 to 7 were forced by the
counterexamples below. Rules 2, 8 and 9 settle choices that the plan left
open and that the models depend on.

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

Counterexamples and directed tests
----------------------------------

Each counterexample below was found by a run of the protocol or pipeline
model with the rule in question taken out of a copy, and the copies are not
part of ``make model``. The stimulus column also says what the model did then.
Each case is a directed test of the testbench.

================ ======================================== ========================================
case             stimulus                                 expected outcome
================ ======================================== ========================================
replay split     Frame F crosses from page P to page Q,   F places its first page at its first
                 both missing. The agent answers P at     replay and keeps its context, F
                 once and Q late, and four other queue    completes ``OK`` after the answer for
                 pairs fill the set of P in between.      Q, and P is requested only once.
                 The model looped for ever (rule 1,
                 progress).
kept copy R6     Five queue pairs on different lists      Every head record replays from its kept
                 miss on five pages of one four-way set,  copy and completes ``OK`` after one
                 and every response arrives before the    round trip.
                 first replay. Without the kept copy the
                 model's first replay missed again.
stray tag        A frame misses page P and its request    No request uses the old tag until its
                 (tag 0) is out. ``rx_rst_n`` is pulsed   response has arrived and been dropped,
                 for its minimum length, and a new frame  ``STATUS.stray_rsp`` counts it, and the
                 misses page Q. The model reissued tag 0  new frame is placed with Q's mapping.
                 while the agent held it (rule 3).
key replay       Frame F misses and parks whole.          The removal is acknowledged once F's
                 ``KEY_CMD`` removes its key, and the     request is answered (drain rule), F
                 agent then answers. Without the key      completes ``KEY_MISS`` and writes
                                                          nothing.
                 check at replay the model placed F after
                 the acknowledgement.
stale answer     Frame F misses page P and its request is The response fills nothing, P is
                 out. ``INV_CMD`` invalidates P, and the  requested again, and nothing is written
                 agent answers with the old mapping.      to the old physical page.
                 Without stale marking the model placed
                 through the old mapping after the
                 acknowledgement.
reset drain      Frame F has bursts open and the slave    ``s_axis_tready`` and ``csr_ack`` stay
                 holds B for 500 ns. ``rx_rst_n`` is      low until the host side has received
                 pulsed for its minimum length, and       and dropped every response of F.
                 ``KEY_CMD`` then removes F's key. The
                 model let a write land after the
                 acknowledgement (rule 4).
host reset split Frame F places its first page and parks  F completes ``ABORTED`` once, none of
                 its remainder. ``host_rst_n`` is pulsed  its remainder is written, and its
                 while F's first writes are open, and the context is taken by no other frame
                 agent then answers. The model let the    before the remainder is dropped.
                 remainder outlive its context (rule 5).
lookup drain     ``KEY_CMD`` removes the key in each      The acknowledgement waits for the write
                 cycle from edge 2 to edge 7 of a header  responses of H, or H completes
                 H with that key. The model placed H      ``KEY_MISS``.
                 after the acknowledgement (rule 6).
link at D2 R13   Frames A and B of one queue pair, two    B completes after A, and no completion
                 cycles apart, A ending ``KEY_MISS``.     waits for ever.
                 A's context is freed at edge 6 of B. The
                 model gave B its own freed context as
                 its predecessor (rule 7).
link at D3 R13   As above, with A's context freed at edge As above.
                 7 of B. The model linked B to a free
                 context (rule 7).
================ ======================================== ========================================

The free of A's context is placed with ``cpl_ready``, since a context is
freed as its completion enters the completion queue. The testbench sweeps it
over edges 4 to 9 of B.

What the models leave out
-------------------------

Beats, credits, the delay line, the aligner and burst splitting are not
modelled, and every frame has a payload, so frames of length zero, which from
release 1.3 are neither checked nor translated, are not modelled either. The
property that no placement is decided after a key removal was acknowledged
holds for frames with a payload; a zero-length frame parked behind its queue
pair can be placed later, and writes nothing. A frame is at most two parts (first page and remainder) with one
burst each, so parking space and the crossing FIFO appear only as frame
reservations. Key cache and translation cache lookups are single steps in the
protocol model and free choices in the pipeline model. Key writes other than
one removal, invalidations by protection domain or all, 2 MB pages and the
translation cache's round-robin way choice are not modelled, and the key is
taken to be rewritten after an ``rx_rst_n``. Writes cut by a ``host_rst_n``
are taken not to land. The agent reads its page table when it takes a
request, which is the worst case for a stale answer.
Status reads, ``reg_rst_n`` and the completion port's back-pressure are not
modelled beyond their effect on when a context is freed. Each run has at most
one fault, so two faults in one run are not checked.

Admission is held while any replay is ready, which is stricter than letting
a ready replay go ahead at the next frame boundary, so the models do not
check that live frames are never starved by replays. The pipeline model
changes the filter only at D3 and leaves out records that the miss unit drops
on its own after a ``host_rst_n``.
