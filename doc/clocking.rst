Clocking and resets
===================

The block has four clocks, each on its own port: ``rx_clk`` and ``host_clk``
from the PLLs, ``reg_clk`` and ``scan_clk``. No clock is generated inside the
block. Each fast clock reaches its flops through a clock controller
(``u_occ_rx``, ``u_occ_host``), and ``reg_clk`` through a glitch-free mux
(``u_reg_mux``) that selects ``scan_clk`` whenever ``test_mode`` is high. The
constraints hold each of these in its mode by case analysis on inner pins
listed below, so every mode is timed with the four port clocks alone.

Clock controllers
-----------------

A controller (``rpe_occ``) has two legs. The PLL leg is an integrated clock
gate on ``pll_clk`` (``u_pll_gate``) and the scan leg an integrated clock gate
on ``scan_clk`` (``u_scan_gate``). An OR cell (``u_leg_or``) merges them into
``clk_out``. Each gate latches its enable while its own clock is low, so a leg
starts and stops only with whole pulses of its clock.

=========== ============= =========== ============================================
mode        ``test_mode`` ``test_se`` ``clk_out``
=========== ============= =========== ============================================
``func``    0             0           ``pll_clk``
``shift``   1             1           ``scan_clk``
``capture`` 1             0           two ``pll_clk`` pulses for each rising edge
                                      of ``trig``
=========== ============= =========== ============================================

The PLL leg is enabled by ``~test_mode | pulses[0]``. The scan leg is enabled
by ``test_mode & test_se``. In capture the trigger passes a two-stage
synchronizer (``u_trig_sync``) into the ``pll_clk`` domain, where a rising edge
loads the two-bit shift register ``pulses`` with ``11``. The register shifts
out one bit per cycle, so the PLL leg passes exactly two back-to-back pulses,
the first about four ``pll_clk`` cycles after the trigger. ``test_se`` is
synchronized in the same way (``u_shift_sync``). While it is high, ``pulses``
is held at zero and the edge detector ``trig_seen`` follows the synchronized
trigger, so a trigger that rose at least two ``scan_clk`` periods before
``test_se`` falls starts nothing.

The controller's own flops (``u_shift_sync``, ``u_trig_sync``, ``trig_seen``
and ``pulses``) are clocked through a small glitch-free mux (``u_flop_mux``)
that selects ``scan_clk`` while the scan leg is enabled and ``pll_clk``
otherwise, so in shift they run on ``scan_clk`` like every other flop. They are
left off the scan chains and need no reset, because ``pulses`` empties itself
within two cycles and is reloaded only by a trigger edge seen while
``test_se`` is low.

The tester must keep these rules:

* ``test_se`` falls at least 10 ns before the next trigger rises, and rises
  only after the second capture pulse.
* ``trig`` stays high, and then low, for at least three ``pll_clk`` periods
  (2.1 ns on ``rx_clk``, 2.5 ns on ``host_clk``).
* ``test_mode`` changes only while the clocks are low or stopped, as for
  ``u_reg_mux`` below.

Outside a change of ``test_mode`` the two enables are never high together,
so neither a switch between shift and capture nor a capture pulse makes a
runt pulse. The testbench in
``tests/occ`` checks exactly this. It measures every high and low time of
``clk_out`` and requires two full ``pll_clk`` pulses for each trigger, none
during shift and no pulse from ``scan_clk`` in capture.

Register clock mux
------------------

``rpe_clock_mux`` is built in the same way: an integrated clock gate on each
input (``u_gate0`` enabled by ``~sel``, ``u_gate1`` by ``sel``) and an OR cell
(``u_or``). Its select must change only while both clocks are low or stopped.
A change while one clock is high is delayed by that leg's gate until the clock
falls, but the two legs can then overlap for up to one high phase. In the top,
``sel`` is ``test_mode``, ``clk0`` is ``reg_clk`` and ``clk1`` is
``scan_clk``.

Case analysis
-------------

Holding ``test_mode`` at the port removes an unused leg only where its gate
enable becomes a constant. In a controller the PLL leg's enable comes from
``pulses`` in shift, and the scan leg's from the free ``test_se`` in capture,
so the constraints set the unused leg's OR input to 0 in each mode. The same
is done for ``u_reg_mux``, so that the modes read alike and do not rest on how
a timer treats the gate's latch. The names are hierarchical instance pins of
kit cells instantiated in the RTL, which synthesis keeps.

=========== ================================= ===================================
mode        ``set_case_analysis 0``           clock left at the output
=========== ================================= ===================================
``func``    ``u_occ_rx/u_leg_or/B``           ``rx_clk``
            ``u_occ_host/u_leg_or/B``         ``host_clk``
            ``u_occ_*/u_flop_mux/u_or/B``     ``rx_clk``, ``host_clk``
            ``u_reg_mux/u_or/B``              ``reg_clk``
``shift``   ``u_occ_rx/u_leg_or/A``           ``scan_clk``
            ``u_occ_host/u_leg_or/A``         ``scan_clk``
            ``u_occ_*/u_flop_mux/u_or/A``     ``scan_clk``
            ``u_reg_mux/u_or/A``              ``scan_clk``
``capture`` ``u_occ_rx/u_leg_or/B``           ``rx_clk``
            ``u_occ_host/u_leg_or/B``         ``host_clk``
            ``u_occ_*/u_flop_mux/u_or/B``     ``rx_clk``, ``host_clk``
            ``u_reg_mux/u_or/A``              ``scan_clk``
=========== ================================= ===================================

``test_mode`` is held at the port in every mode (0 in ``func``, 1 otherwise).
``test_se`` is held at 0 in ``func`` and at 1 in ``shift``, and is free in
``capture``. The enable path of ``u_pll_gate`` (from ``pulses[0]``) is then
timed as a clock-gating check on the PLL clock in capture.

In ``shift`` the pulse counters run on ``scan_clk`` and hold both PLL gates
closed, so the enable of each ``u_pll_gate`` crosses from ``scan_clk`` into
its PLL clock. That path is bounded to one tester period (10 ns) with
``set_max_delay`` and has no hold check, like the other test inputs.

Clock trees
-----------

Each domain's tree starts below its controller (``u_occ_rx``,
``u_occ_host``) or below the register clock mux, and the controller stands
at the centroid of its domain's flops with its clock pin on the south edge
below it. The trees are built from SLVT buffers (``BUFx16f`` at the root,
``BUFx12f``, ``BUFx8``, ``BUFx6f`` and ``BUFx4f`` below), with clock wires
priced on M5 and routed on M5 to M7. The builder aims at 40 ps of skew, which
leaves 20 ps of the 60 ps target to routing. ``scan_clk`` enters beside
``rx_clk`` and reaches the register mux and the host controller from there,
so in ``shift`` every domain's insertion delay includes that way. The constraints limit the slew
at every pin of the clock network to 60 ps in every mode and at every corner
(``set_max_transition -clock_path``), and the tree is built to meet it at the
slow corner.

The tree's budget follows from the two clock limits of the requirements, at
most 60 ps of skew in each domain and mode and at most 380 ps of insertion
delay from the clock pin to the flops, controller included. The skew is split
between the builder and routing as above. Most of the insertion is the way
that all flops of a domain share, from the clock pin on the south edge
through the controller to the last buffer level. In run r08 at SS the
earliest ``rx_clk`` flop is reached after 325.2 ps and the latest after
362.7 ps, so 37.5 ps of the insertion is skew. Both figures are largest at
SS. For the host and register domains ``shift`` decides, because
``scan_clk`` crosses the block from its pin beside ``rx_clk`` to the host
controller and the register clock mux, which adds 151.7 ps and 180.0 ps at SS
to the insertion that their own clocks see. ``make check-clocks`` on run
r08:

======== ====================== ========= ============ ======= ===========
domain   deciding modes         insertion under 380 ps skew    under 60 ps
======== ====================== ========= ============ ======= ===========
rx       ``func``, ``capture``  362.7 ps  17.3 ps      37.5 ps 22.5 ps
host     ``shift``              361.5 ps  18.5 ps      10.4 ps 49.6 ps
register ``shift``, ``capture`` 346.6 ps  33.4 ps      4.3 ps  55.7 ps
======== ====================== ========= ============ ======= ===========

The memories' clock pins are taken off the clock nets while the trees are
built, since the builder would otherwise give them a macro tree of their own
that reaches them long before or after the flops. Each memory clock pin then
gets a ``BUFx12f`` of its own, fed from the input of the nearest leaf buffer
and placed halfway between that net's driver and the memory, so the memory is
clocked at the same depth of the tree as its neighbouring flops. A first tree that hung the pins directly
on the nearest leaf nets put up to eight memory clock pins on one leaf buffer,
with 480 ps of slew and 640 ps of latency at the translation cache.

The tree step sizes its drivers for the slew limit on the placement estimate
of the wires, which read trunk pins up to 20 ps under their routed slew. The
fill stage therefore reads every clock pin on the extracted wires before the
last repair. Where several loads of one tree buffer read over 60 ps, they get
a clone of that buffer, fed from its input net and placed half way to them,
so that they keep their depth in the tree and their insertion delay; where
one load reads over, it gets a ``BUFx12f`` repeater half way along its wire,
which adds about 13 ps to its insertion. Repeaters on six rx leaves took the
rx registers on port paths past the port skew that the budgets allow (run
r11), which is why several loads get a clone.

Duty cycle
~~~~~~~~~~

The controllers and trees pass the PLL clocks with a high phase slightly
longer than the low one, because the rise and fall delays of their cells
differ. The trees hold no inverting stage (buffers, clock gates and the OR
gate of the controller's leg merge only), so the differences of the edges add
up along the way and are not cancelled. ``make occ-sdf`` on run r13 (final
netlist with the sign-off extraction's delays) gives the steady phases:

====== ========== ====================== ====================== =========
corner domain     controller output      leaf register          half period
====== ========== ====================== ====================== =========
SS     rx         348.7 / 329.3 ps       354.9 / 323.1 ps       339.0 ps
SS     host       422.0 / 411.0 ps       423.8 / 409.2 ps       416.5 ps
FF     rx         343.8 / 334.2 ps       347.9 / 330.1 ps       339.0 ps
FF     host       418.6 / 414.4 ps       420.5 / 412.5 ps       416.5 ps
====== ========== ====================== ====================== =========

(high / low phase). At SS the rx low phase loses 9.7 ps in the controller,
whose clock gate and leg merge delay the rising edge less than the falling
one, and 6.2 ps more in the tree's buffers, 15.9 ps in all. Neither the
specification nor the requirements set a bar on the duty cycle: they ask for
full-period pulses, with no runt, which the same run shows. The only bar is
the flops' minimum pulse width in the library, at SS about 40 ps high and
38 ps low for the scan flops at the tree's slews, which the leaf phases exceed
by more than 280 ps. The timer's minimum-pulse-width reports of the release
run of release 1.2, in every mode at every corner, hold no line.

From the tree on, every stage times the three modes at the slow (SS) and the
fast (FF) corner in one session, six scenes in all, and repairs setup at the
slow corner and hold at the fast one with 5 ps of margin. The kit's hold
delay cells (``HB1xp67`` to ``HB4xp67``), barred before the tree with every
other cell below unit drive, are freed from then on, since one of them replaces
two or three buffers on a short path.

Cells and models
----------------

The gates are ``ICGx2_ASAP7_75t_R`` (pins ``CLK``, ``ENA``, ``SE``, ``GCLK``).
``rpe_clock_gate`` brings ``SE`` out as ``test_en``, and the controllers and
the mux tie it low. The merge cells are
``OR2x6_ASAP7_75t_R`` in the controllers and ``OR2x2_ASAP7_75t_R`` in the mux.
Simulation of the RTL needs the PDK's behavioural models of these cells, the
``SEQ`` and ``SIMPLE`` files in the ASAP7 platform's ``verilog/stdcell``
folder (``asap7sc7p5t_SEQ_RVT_TT_220101.v`` and
``asap7sc7p5t_SIMPLE_RVT_TT_201020.v``). Both compile in Verilator 5.046 with
``--timing``, with warnings on their specify blocks only.

Synchronizers
-------------

``rpe_sync`` is a chain of ``STAGES`` flops for each bit (two by default), with
no reset and no logic between the stages. It is used only for single bits and
Gray codes. Its registers are ``stage[0]`` to ``stage[STAGES-1]``.

``rpe_reset_sync`` samples a raw reset pin with a chain of ``STAGES`` flops
(three by default) and gives an active-high reset, synchronous to its clock.
The raw reset enters only the first stage, so both assertion and release take
``STAGES`` edges, and the clock must run for the reset to act. This matches the
reset scheme of the crossing check, in which the raw reset reaches nothing but
the chain.

Register port crossing
----------------------

``rpe_csr`` passes a command from ``reg_clk`` to ``rx_clk`` with a four-phase
handshake. The reg side raises ``xfer_req`` with the register values and the
command kind (``xfer_kind``) held. The rx side sees the request through
``u_req_sync`` and captures the values and the kind into its own registers at
the first edge that shows it. It takes the command at the next edge, pulses
``cmd_valid`` and waits for ``cmd_done``. It then raises ``xfer_ack`` and
drops it when the request has fallen. ``xfer_busy`` is high from the take
until the acknowledge falls. A status read uses the same handshake, with the
``stat_*`` inputs captured into ``status_hold`` on the rx side before
``xfer_ack`` rises.

=================== ========= ============= ================== ====================
signal              from      to            synchronizer       scheme
=================== ========= ============= ================== ====================
``xfer_req``        reg       rx            ``u_req_sync``     synchroniser
``xfer_ack``        rx        reg           ``u_ack_sync``     synchroniser
``xfer_busy``       rx        reg           ``u_busy_sync``    synchroniser
``rx_rst``          rx        reg           ``u_rx_rst_sync``  synchroniser
``key_*_reg``,      reg       rx            ``u_req_sync``     qualified
``inv_*_reg``,
``xfer_kind``
``status_hold``     rx        reg           ``u_ack_sync``     qualified
``test_se``         pin       PLL domains   ``u_shift_sync``   synchroniser
``test_trig_*``     pin       PLL domains   ``u_trig_sync``    synchroniser
=================== ========= ============= ================== ====================

The held values reach the rx capture registers two ``rx_clk`` edges after the
request, so their paths are bounded by one ``rx_clk`` period (678 ps) with
``set_max_delay``. ``status_hold`` is bounded by one ``reg_clk`` period.

A reg reset drops the reg side of a handshake at once, but a command that the
rx side has taken runs to its end. The reg side starts a new handshake only
when ``xfer_ack`` and ``xfer_busy`` are both seen low, so a late acknowledge
of the dropped command is never taken for the next one.

The rx copy is captured once and kept until the rx side sees the request low
(``fields_held``). The flag has no rx reset, because an rx reset holds the rx
side idle while ``req_sync`` is high, and the reg side can be reset during that
time. A reg reset clears the reg registers and ``xfer_kind`` one ``reg_clk``
period after the request rises at the earliest, long after the capture, and
``req_sync`` shows the request for two more ``rx_clk`` edges. An rx side that
leaves reset in those edges takes the command with its own values. Otherwise
it sees the request low and takes nothing.

An rx reset clears the rx side, while the reg side keeps its request high. The
command is then taken again from the kept copy when the rx side leaves reset,
which repeats a key write or an invalidation without harm. The reg side gives
no acknowledge while it sees the rx reset, which reaches it two ``reg_clk``
edges after ``rx_rst`` rises, and it looks once more after the acknowledge
falls, since an rx reset also drops ``xfer_ack``.
