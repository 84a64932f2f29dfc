r16 and r17: release 1.4, the register-command and reset faults mended and the block laid out again
===================================================================================================

Runs r16 and r17 lay out release 1.4 from its RTL with the flow of release
1.2 (run r13). The RTL is release 1.2's with release 1.3's zero-length change
taken into the tree, the mends below, and ID revision ``0x03``. The pins are
read from the frozen pin file of release 1.1, as in r13. r16 synthesized at
the default effort and missed the starting utilization; r17 synthesized at
high effort and is release 1.4's layout.

Faults and mends
----------------

Simulations of release 1.3's RTL against the interface found seven faults
and a synchronizer that drives nothing. Each now has a directed run that
failed on release 1.3's RTL (commit ``901969c``) and passes on release 1.4's,
and a twin on a copy with the mend undone, which must fail (*Rhyolite-RPE
verification*, section *Register commands, resets and request slots*).

* Drain snapshot. At the mark of a command the drain mask was loaded with
  the outstanding tags, and the clear of an answer taken in that cycle was
  lost, so the command was never acknowledged. The snapshot now leaves out
  an answered tag and takes a request handshaken in that cycle.
* Write flush. After an ``rx_rst_n`` the host side finished the open burst
  with strobes low only while the reset lasted and its skid was empty. With
  ``wready`` low through the reset the burst never ended. A flag set by the
  reset now holds the flush until the burst's last beat.
* Replay under a host reset. A remainder waiting at its replay offer waited
  for a grant that the host reset withholds, so its frame and every key
  command waited for the reset to end. The offer is now withdrawn while the
  host side is in reset, and the marked remainder is dropped.
* Drain against the completion port. A context left the drain only when it
  was freed, which waits for room in the completion queue. A context now
  leaves it when it is done.
* Slot freed while its request loads. An invalidation could turn an answered
  slot back to asked while its only waiter was leaving, and the request went
  out from a free slot, so its answer counted as stray. The request finder
  now skips such a slot.
* Request beside a fresh one. After a stale answer the slot asked again
  while a fresh request for the page was open. Slots of the same page and
  domain are now recorded as twins, the finder waits for an open twin, and a
  fresh answer is copied into the twin.
* Register port under two resets. The ``rx_clk`` side took the command's
  fields at every idle edge that saw the request, in reset too, while a reg
  reset cleared them. It now takes them once and keeps them until the
  request falls, and takes the command from that copy one edge later.
* The register domain's synchronizer of the ``rx_clk`` reset drove nothing
  and is removed, and the crossing list names the path that exists. The
  check of unread registers also found the placement's line keep port and
  two bits of the unused credit count, which are removed.

.. list-table::
   :header-rows: 1
   :widths: 20 60 10

   * - run
     - failure on release 1.3's RTL (``901969c``)
     - 1.4
   * - ``drain-ack-idle``
     - ``KEY_CMD`` not acknowledged within 2,000 cycles (1 of 89 points)
     - pass
   * - ``drain-ack-rx``
     - ``INV_CMD`` not acknowledged (25 of 61 points)
     - pass
   * - ``drain-ack-reg``
     - ``KEY_CMD`` held through ``reg_rst_n`` not acknowledged (1 of 121 points)
     - pass
   * - ``drain-stray``
     - ``STATUS.stray_rsp`` reads 1, expected 0 (2 of 61 points)
     - pass
   * - ``drain-fresh``
     - second request for the page while a fresh one is open (31 of 31 points)
     - pass
   * - ``drain-cpl``
     - ``KEY_CMD`` not acknowledged within 300 cycles with ``cpl_ready`` low
       (8 and 15 frames, and every ``INV_CMD`` kind)
     - pass
   * - ``csr-reset``
     - a command with every field zero, and an ``INV_CMD`` run as a key
       command (13 points of each kind)
     - pass
   * - ``flush-burst``
     - ``wvalid`` fell inside the burst (8 of 10 cases, 16 beats among them)
     - pass
   * - ``abort-remainder``
     - ``KEY_CMD`` not acknowledged while ``host_rst_n`` is low (30 of 76
       points)
     - pass
   * - ``unread-registers``
     - ``u_rx_rst_reg_sync``, ``u_place.line_out_keep`` and
       ``u_ingress.unused_seen[7:6]`` drive nothing
     - pass

Each damaged twin, a copy of the mended RTL with one line put back, fails
its run again. The sweep of ``drain-ack-idle`` first passed on such a copy,
because the command's edge of effect moves by a cycle with the phase of
``reg_clk`` and a sweep in ``rx_clk`` cycles stepped over it. It and
``drain-stray`` now run each step at three ``reg_clk`` phases.

Layout at the default effort (r16)
----------------------------------

r16 ran the flow of r13 unchanged on the new RTL. Synthesis gave 102,015
cells (r13: 101,035) and 23,626 registers (23,534), 107 um2 more cell area.
The 92 new registers (the drain's ``finished`` bits, the slot twins, the
register port's held kind and the write flush flag) account for 27 um2, and
the rest is the cells that synthesis draws anew after any change of text.
The layout met timing with more margin than r13 and routed clean, but
``make check-layout-figures`` failed:

.. code-block:: text

   starting utilization 63.25%, target 63% within 0.15 points (half a width step of 1.728 um)
   starting utilization 63.25% is not 63% within 0.15 points

The outline is frozen at release 1.1's 371.52 x 185.76 um, so the floorplan
can no longer take the width that brings a larger netlist back to 63%. The
cell area has to shrink by 68 um2 instead. Every other project check passed
on r16, and its sign-off run was stopped after 20 checks had passed, among
them ``slack``, ``gatesim``, ``equiv``, ``rtl``, ``crossings`` and ``lvs``,
once r17 was chosen.

High effort (r17)
-----------------

Synthesis at high effort builds the netlist also at the default effort and
keeps the better by its estimate of period times area. On this RTL it gave
99,471 cells and 183 um2 less area, a starting utilization of 62.98%. Its
estimate of the worst path before any repair is worse (-222.7 ps against
-140.6 ps), but the layout repairs it: r17 is 8.1 ps short at global
routing, where r13 was 20.2 ps short, and meets the setup aim after fill.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - r13 (release 1.2)
     - r16
     - r17 (release 1.4)
   * - synthesis: cells, registers
     - 101,035, 23,534
     - 102,015, 23,626
     - 99,471, 23,626
   * - utilization at the floorplan
     - 63.09%
     - 63.25% (fails)
     - 62.98%
   * - setup at global routing (flow timer)
     - -20.2 ps
     - +23.2 ps
     - -8.1 ps
   * - global-routing overflow
     - 43
     - 143
     - 115
   * - setup and hold after fill (flow timer, six scenes)
     - +14.2 ps, +5.5 ps
     - +19.2 ps, +7.3 ps
     - +14.9 ps, +8.5 ps
   * - router markers
     - 0
     - 0
     - 0
   * - utilization after routing
     - 68.65%
     - 69.03%
     - 68.51%
   * - SLVT share
     - 10.5%
     - 11.9%
     - 10.1%
   * - skew rx, host, reg (worst corner)
     - 47.6, 14.2, 4.6 ps
     - 31.5, 24.2, 5.9 ps
     - 34.0, 11.1, 7.2 ps
   * - insertion delay, worst (SS)
     - 359.9 ps
     - 354.2 ps
     - 351.6 ps
   * - clock-pin slew, worst
     - 57.2 ps
     - 52.2 ps
     - 54.4 ps
   * - scan chains
     - 90, 23,520 flops, longest 266
     - 90, 23,612 flops, longest 267
     - 90, 23,612 flops, longest 267

The global-routing overflow is higher than r13's, and the detailed router
cleared it in both runs with no marker. The tightest gcells lie at the south
edge near x = 186 um in r16 and r17 (123% of what detailed routing can fill)
and about 20 um above that point in r13 (121%). The congestion map itself was
not drawn. On r17 every
project check passes: the route check in six scenes, the frozen pins and
bands, the clock trees, the layout figures, the scan shift of all 90 chains,
reset X, both clock controllers on the final netlist, the endpoint report
(43,812 ``rx_clk`` and 7,014 ``host_clk`` endpoints), the equivalence of the
final netlist with the RTL (EQUIVALENT), ``zero_length`` on both netlists at
2.000 cycles per frame and the latency check (11 cycles to the crossing FIFO,
11.469 ns to ``awvalid`` at the ports), each beside its failing twin. The
final DEF of r17 has SHA-256
``b2b38d4ebb9ca56828deb488c51e4aca92551dbf117c9e97c3c1e50527f54477``.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at ``bbb6ffc`` on the
r17 build (release 1.1's layout built again by ``make frozen-start`` for the
``frozen`` start) wrote the 17 figures of ``rpe`` into ``runs/signoff.csv``.
The sign-off command took 1 h 36 min, beside a CI run for its first 33 min:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 559 s
   PASS  lvs          7 of 7 items passed, 939 s
   PASS  slack        54 of 54 items passed, 1260 s
   PASS  gatesim      24 of 24 items passed, 2230 s
   PASS  ir           2 of 2 items passed, 2254 s
   PASS  drc          3 of 3 items passed, 3403 s
   PASS  mutants      2 of 2 items passed, 3545 s
   PASS  clocks       27 of 27 items passed, 5719 s
   PASS  sdc          32 of 32 items passed, 5746 s
   SIGNOFF PASS rpe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ================================== ==================================
figure                          release 1.2 (r13, release run)     release 1.4 (r17, record run)
=============================== ================================== ==================================
setup slack                     +13.5 ps                           +19.3 ps
worst setup path                ``s_axis_tdata[98]`` to            ``s_axis_tdata[104]`` to
                                ``u_ingress.held_blocks[3]``       ``u_ingress.held_blocks[1]``
hold slack                      +7.6 ps                            +6.2 ps
port skew at SS, rx / host      13.1 / 4.3 ps                      17.8 / 5.8 ps
static drop, VDD / VSS          1.37% / 1.09%                      1.45% / 1.01%
power                           352.0 mW                           352.4 mW
wire length                     1.527 m                            1.495 m
mutants, all / control          28 of 30 / 18 of 20                28 of 30 / 19 of 20
=============================== ================================== ==================================

The release run of release 1.4, ``make signoff SIGNOFF_JOBS=10
SIGNOFF_FLAGS=--release`` from a clean checkout of ``0d4c4cb`` on the r17
build, rebuilt no stage, gave the same figures, passed ``record`` 19 of 19
and ended in SIGNOFF PASS (30 passed) after 1 h 37 min.

The worst hold path runs from ``u_place.line_out_data[97]`` into the write
data of a parking-buffer memory at FF. The rx port skew rose with the new
tree and stays under its 33.9 ps bar.
