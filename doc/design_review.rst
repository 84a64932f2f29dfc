Design review
=============

The plan was reviewed before design work by engineers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and shown to fail. Findings R1 to R16 come from the first
round. S1 to S6 come from a second reading of the plan and were taken into the
specification with the fixes given here. T1 to T4 come from a reading of the
changed plan after release 1.1, when the write responses gained a port
register for setup margin. Z1 to Z7 come from a reading of the requirements
and the changed specification of release 1.3, in which a zero-length frame
is neither checked nor translated, against the meeting cases, the drain rule
and queue-pair order. Each row names the test or run that
covers it. A run named ``test=NAME`` is a run of the top-level testbench, as
listed in the *Rhyolite-RPE verification* document.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Admission by whole frames into the 32-entry crossing FIFO. A
       misaligned 4 KB frame makes 129 entries at one a cycle while the host
       drains 0.81 a cycle, so a second frame overflows about 70 beats in.
       With ``wready`` low for 30 cycles the first frame overflows at beat 33.
     - serious
     - A credit for every accepted beat; ``s_axis_tready`` falls inside a
       frame and bubbles pass down the delay line. The header's credit covers
       the aligner's extra beat.
     - ``test=workload``, ``test=backpressure`` (``wready`` low for 200
       cycles mid-burst, assertion that no write meets a full FIFO)
   * - R2
     - Contexts freed only after the response FIFO and synchronizer give one
       frame every 2.25 cycles at any context count.
     - serious
     - A context is taken at D3 and freed as its last response leaves the
       response FIFO on the ``rx_clk`` side. A frame with no free context
       parks whole.
     - ``test=framerate`` (``rx_cycles_per_frame``)
   * - R3
     - 32-byte frames at host offset 16 need two write beats, which the host
       bus cannot carry at one frame every two cycles.
     - minor
     - The frame rate is stated for frames of one host beat, and the host bus
       bound otherwise.
     - ``test=framerate``
   * - R4
     - A reset of one domain alone leaves the other side reading stale FIFO
       entries or waiting forever for responses.
     - serious
     - Resets are synchronized into the other domain, both FIFO sides clear
       until both are out, open bursts close with strobes low, and contexts
       with writes outstanding end ``ABORTED``.
     - ``test=reset_rx``, ``test=reset_host``, ``test=reset_min``
   * - R5
     - ``test_se`` held by case analysis in every mode leaves its fall before
       the first capture pulse untimed.
     - serious
     - ``test_se`` is free in capture, the controller selects are held on
       inner pins, and its paths to scan enables and clock-gate test pins are
       bounded by 10 ns.
     - capture-mode timing, controller simulation
   * - R6
     - Five queue pairs whose pages share one 4-way set miss together, and
       their fills evict each other before the replays, without bound.
     - serious
     - The agent's response is kept with the head record, which replays from
       it without a second lookup.
     - protocol model, ``test=miss``
   * - R7
     - ``awid`` as the context index lets AXI reorder two same-address frames
       of one queue pair.
     - serious
     - ``awid`` is the queue-pair hash, and a response frees the oldest open
       burst of its ID.
     - ``test=backpressure`` (slave reorders across IDs, final memory
       checked)
   * - R8
     - AW issued with a burst's first beat stalls the write channel mid-burst
       when ingress pauses.
     - serious
     - AW is issued once the burst's last beat is in the FIFO, at most one
       burst ahead of write data.
     - ``test=backpressure`` (500-cycle ingress pause, assertion that
       ``wvalid`` never falls inside a burst)
   * - R9
     - A key invalidation is acknowledged while checked writes still sit in
       the delay line and FIFO, and translations cannot be invalidated.
     - serious
     - Invalidation by key, page, protection domain or all, acknowledged by
       the drain rule.
     - ``test=csr``
   * - R10
     - A translation tag without the protection domain lets two domains share
       a translation.
     - serious
     - The tag and the request hold the protection domain.
     - ``test=miss``
   * - R11
     - A filter collision or an order-only park sends a needless request.
     - minor
     - A record whose own pages hit sends no request.
     - ``test=miss`` (slow agent, assertion that the colliding queue pair
       sends no request)
   * - R12
     - A zero-length write has no write and no response, so its context
       never frees, and a one-beat frame breaks the lookup slot.
     - minor
     - A header-only frame completes without writes and is followed by one
       idle cycle.
     - ``test=shapes``, ``test=errors``
   * - R13
     - A context freed in the cycle in which a younger frame of its queue
       pair links to it can deadlock that queue pair's completions.
     - serious
     - Bypass of a free at D2 and D3 into the link being written. The
       pipeline model showed that both compares are needed.
     - pipeline model, ``test=order``
   * - R14
     - The payload rate is met only by aligned frames of at least 160 bytes
       in a steady window.
     - minor
     - The measuring workload is fixed in the specification.
     - ``test=workload`` (``host_payload_bits_per_cycle``)
   * - R15
     - The outline arithmetic of the plan gives 61.3%, and Liberty macro
       areas are 849 um2 below the LEF's.
     - minor
     - The outline is sized from the database's macro area and the
       synthesized cells.
     - floorplan check in CI
   * - R16
     - ``rx_clk`` insertion delay estimated at 360 to 400 ps against 380 ps.
     - open risk
     - Controller at the domain's centroid, clock wires on M5 and above.
     - first clock tree and the insertion-delay script, neither built yet

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A frame parked whole, or a header that read the key cache just before
       a removal and takes its context after it, writes after the removal
       was acknowledged.
     - serious
     - A replay repeats the key check. The drain rule also waits for
       contexts taken by headers whose lookup began before the command.
     - protocol model, ``test=csr``
   * - S2
     - With parking space reserved per beat, a live frame waits mid-frame
       for space that only a replay can free, and the replay waits for that
       frame to end.
     - serious
     - Parking space is reserved for the whole frame. A header that may not
       fit waits in a holding register with its payload held at the port,
       and replays go ahead of it.
     - protocol model, ``test=miss``
   * - S3
     - After a short ``rx_rst_n`` pulse, a response to a burst from before
       the reset frees a new burst of the same ID.
     - serious
     - The host side keeps its open-burst table through an ``rx_clk`` reset
       and drops each response of a burst issued before it.
     - ``test=reset_rx`` (slow responses across the reset),
       ``test=reset_sweep``
   * - S4
     - An agent response in flight restores a translation whose
       invalidation was already acknowledged.
     - serious
     - An invalidation marks matching request slots stale. A stale response
       fills nothing and the record asks again.
     - protocol model, ``test=csr``
   * - S5
     - After one miss, a busy queue pair alternates replayed and live frames
       and stays near 60% of the payload rate.
     - serious
     - Replays go ahead of live headers at every frame boundary while a head
       record is ready, so the queue pair drains.
     - ``test=miss`` (rate after the agent answers)
   * - S6
     - After a ``host_rst_n`` pulse, a parked remainder replays into a context
       that was freed and given to another frame.
     - serious
     - A host reset marks frames with data not yet acknowledged as aborted.
       Their later beats and parked remainders are dropped, and the context
       frees only when both are gone.
     - protocol model, ``test=reset_host``, ``test=reset_sweep``

Write-response port register
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the port register, a last response handshaken 2 x 16 cycles
       after the header frees its context at edge 38, and the frame 16
       places later takes it at edge 39. The rate holds with no cycle to
       spare, where the plan claimed one. Responses one cycle later give
       2.82 cycles a frame, against 2.00 before the change.
     - moderate
     - The plan states the response path in edges and the margin as zero.
       The design is unchanged, since the stated rate holds.
     - ``test=framerate``
   * - T2
     - The plan still gave two to three cycles from the handshake to the
       context file and six cycles to free a context.
     - minor
     - Both figures are stated once, as 3.2 to 4.2 cycles and five cycles.
     - plan, section *Sizes and margins*
   * - T3
     - The plan gave no depth for the response FIFO and no argument that it
       cannot fill while ``bready`` stays high.
     - minor
     - The plan states the depth of 8 and shows that at most 6 entries are
       counted with a response in every cycle.
     - assertion in the response FIFO (a write into a full FIFO)
   * - T4
     - ``bready`` and ``s_axis_tready`` come from registers that fall only
       at the second edge of a reset, so a transfer can be accepted in the
       first cycle in which the logic behind the port is in reset.
     - minor
     - Both are gated with the synchronized reset at the port.
     - no run checks the first cycle of a reset at these ports;
       ``test=reset_rx``, ``test=reset_host`` and ``test=reset_sweep`` pass
       with the change

Zero-length frames (release 1.3)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Z1
     - The first form of the layout change moved every load of the
       ``check_status`` and ``first_hit`` flops to the gated nets, the
       flops' own hold muxes among them. After a zero-length frame, in a
       cycle with no new header, the flops would load the forced value
       instead of holding, so the changed netlist would differ from the RTL
       register by register, though not at the ports.
     - moderate
     - The change forces the two registers at their D pins, behind their
       hold paths, and moves no load of their outputs. The script traces
       each D cone back to registers and ports and prints the load that
       holds each flop.
     - equivalence of the changed final netlist with the patched RTL, and
       its failure on a copy with ``first_hit``'s hold path moved, which
       run at commit ``6e64e76``; release 1.4 is laid out from its RTL
   * - Z2
     - The change was first made by editing the RTL in place, so a clean
       build would have synthesized and placed release 1.3 again, while the
       documents call it a change in metal only. The requirements keep the
       frozen design's RTL and scripts as they are for an ECO.
     - moderate
     - The RTL, testbench and reference model changes are a patch in
       ``eco/`` that make applies to a copy (``make eco-source``), and the
       layout change is a script on the frozen design's database (``make
       eco-layout``).
     - the frozen check of the change's sign-off at commit ``6e64e76``;
       release 1.4 takes the change into its RTL and is laid out again
   * - Z3
     - The text said that a host reset still ends a zero-length frame
       ``ABORTED``. By M19 and in the design, one decided before the reset
       is seen and placed after it ends ``OK``, and the testbench's rule that
       a frame alone in an idle block must end ``ABORTED`` fails for it.
     - minor
     - M19 gives the window of each outcome for a zero-length frame, and the
       testbench's rule for a lone frame is stated for frames of nonzero
       length.
     - ``zero_reset``, and its failure on a damaged copy (``make
       zero-reset-fails``)
   * - Z4
     - The text said a zero-length frame parks only behind its own queue
       pair, but a frame of another queue pair with the same hash parks it
       too, and ``STATUS`` counts it.
     - minor
     - The rule names the parking list, not the queue pair.
     - ``zero_status``, and its failure on a damaged copy (``make
       zero-status-fails``)
   * - Z5
     - The verification document still said that the design translates a
       zero-length frame, and the specification opened with four checks for
       every frame and parked every frame whose first page misses.
     - minor
     - Both documents name frames of nonzero length there.
     - documents
   * - Z6
     - The protocol model's property that no placement is decided after a
       key removal was acknowledged fails for a zero-length frame parked
       behind its queue pair, which the models do not hold.
     - minor
     - The model checking document states that zero-length frames are not
       modelled and narrows the property to frames with a payload.
     - documents
   * - Z7
     - The rule was stated in eight places, and the copies already differed
       (Z3, Z4).
     - minor
     - The specification gives the rule once under *Function*, the
       interface once beside the status table, and the other places refer to
       it.
     - documents
