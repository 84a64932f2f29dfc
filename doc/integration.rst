Rhyolite-RPE integration notes
==============================

Rhyolite-RPE is delivered as one hard block, ``rpe``, of 371.52 x 185.76 um in
ASAP7 with its 38 SRAM macros inside. The ingress stream enters on the west
edge. The translation agent and the completions are on the north edge and the
AXI4 write master on the east edge. The register port, the test controls, the
scan chains, the clocks and the resets are on the south edge. Signals are
routed on M2 to M7, and the block's supply pins are its M9 straps.

The layout figures in this document come from run r12 (commit ``4eea0a9``),
the layout of release 1.1, unless a figure names another run. Releases 1.2
(run r13) and 1.4 (run r17) keep release 1.1's abstract, and their own
figures are in the README and the run records of r13 and of r16 and r17
(section *Release 1.4*). Run r12 is the
flow from synthesis to GDS and the hand-off views on the RTL that mends
interface case M16, with the outline, macro walls and port bands of release
1.0 (run r09, commit ``4e8bb69``). Release 1.0 keeps the M16 miss (section
*Open items*).

The pins are frozen from release 1.1 on. Every signal pin keeps the shape,
layer and place that it has in release 1.1, and the floorplan reads them from
the frozen pin file of the repository, so a top integrated with release 1.1
takes later releases without moving a wire at the boundary. A change to any pin
is a change of the abstract and is named in the *Rhyolite-RPE release notes*.
Release 1.0 placed 1,009 of its 1,364 signal pins elsewhere, by up to 32 um
along their bands, so a top built on release 1.0 takes the pin order
(``rpe_pins.csv``) of release 1.1 once.

.. image:: layout_floorplan.png
   :width: 600
   :alt: floorplan of run r12, macros by unit, port bands and guides

The floorplan picture is drawn by ``make picture`` from the final DEF of run
r12, whose floorplan is that of r09. The translation cache and the fault queue stand on the north wall, and
the key cache and the parking buffer on the south wall. The crossing FIFO
column stands near the east edge. The hatched boxes are the port bands along
the edges, the six guides of the payload delay line with the replay guide
between the walls, and the small regions of the three clock controllers.

.. image:: layout_routed.png
   :width: 600
   :alt: routed block of run r12, signal wires on M2 to M7 over the macro walls

The second picture shows the routed block of run r12, with the signal wires
on M2 to M7.

Views
-----

``make views`` builds the hand-off views from the final database into
``build/flow/views``, each in a session of its own, and ``make final`` builds
them as well. ``make views-check`` reads each view back against the final
netlist.

=============================== ===============================================
file                            contents
=============================== ===============================================
``rpe.odb``, ``rpe.def``        the routed database and its DEF, as the final
                                stage left them, fillers and decaps included
``rpe.gds``                     the layout, streamed from the DEF with the
                                cells' layouts. The kit has no layout for the
                                four memory masters, so they stand in the
                                stream as empty cells of their names, and
                                their layouts must be merged at the top.
``rpe.v``                       the final netlist with the scan chains, port
                                buffers, clock trees and repair cells, without
                                taps, fillers and decaps
``rpe.lef``                     the abstract: outline, 1,364 signal pins, the
                                supply pins and an obstruction over the whole
                                outline on M1 to M9, apart from the M7 tracks
                                kept for the top
``rpe_SS.lib``, ``rpe_TT.lib``, timing models of the block, each written with
``rpe_FF.lib``                  one corner loaded, in ``func`` on extracted
                                wires (below)
``rpe_rc0.spef``                parasitics, one file for each model of the
                                kit's extraction rules. The ASAP7 rules hold
                                one model, so one file serves all corners.
``rpe_func.sdc``,               the constraints of each mode as the flow times
``rpe_shift.sdc``,              them, written out stand-alone
``rpe_capture.sdc``
``rpe_pins.csv``                the signal pins in order, clockwise from the
                                south-west corner, with its direction, edge,
                                layer, centre and interface
``rpe_pins.rst``                the pins summed up by interface (section
                                *Pins*)
``rpe_endpoints.txt``,          the endpoint report by mode
``rpe_endpoints.tsv``
``rpe_controllers.txt``         the simulation of both clock controllers in the
                                final netlist with the layout's SDF delays at
                                SS and FF, written by ``make occ-sdf`` when
                                both corners pass
=============================== ===============================================

Each timing model gives the nominal conditions of its corner's cell libraries
(SS 0.63 V and 100 C, TT 0.7 V and 25 C, FF 0.77 V and 0 C) and clock-tree-path
arcs for ``rx_clk``, ``host_clk`` and ``reg_clk``. The models sweep the input
slew themselves, so the driving cell that the constraints assume does not
enter them: a model written at FF from run r09's database with the
constraints' driving cell and one written without it differ only in their
library name. The SDC files refer the port delays to the clock pin of an
inner register (``-reference_pin``, see *Port budgets*), chosen on the
extracted wires, so they are read with the netlist and its SPEF rather than
with a timing model. Their driving cells
are named without a library, so that they load beside the libraries of any
corner. The timing models cover ``func`` alone, and ``shift`` and ``capture``
are timed with the netlist, the SPEF and the mode's SDC.

The endpoint report of run r12 passes, with the same counts as on run r09. It counts 43,630 ``rx_clk`` and 6,994
``host_clk`` setup endpoints, and the paths timed in ``func`` are timed alike
in ``capture``. Of these, 43,539 and 6,962 are timed at full rate in
``capture`` and 91 and 32 are reached only by paths bounded with
``set_max_delay`` (crossings, resets and test inputs).

``make views-check`` on the release build reads all 16 views of run r12 back
against the 1,364 ports of the netlist and passes. A damaged copy of the views
fails it with 11 failures.

Clocks
------

=============== ========== =========== ================ ================ ======================
port            period     frequency   setup            hold             reaches
                                       uncertainty      uncertainty
=============== ========== =========== ================ ================ ======================
``rx_clk``      678 ps     1.475 GHz   20 ps            8 ps             the ``rx_clk`` domain
                                                                         through ``u_occ_rx``
``host_clk``    833 ps     1.2 GHz     25 ps            8 ps             the ``host_clk``
                                                                         domain through
                                                                         ``u_occ_host``
``reg_clk``     10 ns      100 MHz     200 ps           8 ps             the register domain
                                                                         through ``u_reg_mux``
``scan_clk``    10 ns      100 MHz     200 ps           8 ps             all flops in
                                                                         ``shift``, the
                                                                         register domain in
                                                                         ``capture``
=============== ========== =========== ================ ================ ======================

The constraints limit the slew on the clock network to 60 ps in all modes and
at all corners. The two PLL clocks are asynchronous to each
other and to ``reg_clk``.

Insertion delay is the clock latency from the block's clock pin to the clock
pin of each flop, through the clock controller or the register clock mux, with
the constraints' 5% late derate. Skew is the larger of the spreads of the late
and of the early latencies over all flops of a domain, whether or not a path
joins them. The memories' clock pins are left out of the skew. The figures
below are those of ``make check-clocks`` on the final database of run r12, in
ps. ``rx_clk`` and
``host_clk`` give the same figures in ``func`` and ``capture``, and the
register domain runs on ``scan_clk`` in ``shift`` and ``capture``.

======== ======================== ============ ====== ======= ======= ======= =======
domain   modes                    clock pin    corner min     mean    max     skew
======== ======================== ============ ====== ======= ======= ======= =======
rx       ``func``, ``capture``    ``rx_clk``   SS     319.3   332.0   358.3   39.0
\                                              TT     241.5   252.6   272.8   31.2
\                                              FF     197.2   210.6   230.6   33.4
rx       ``shift``                ``scan_clk`` SS     316.8   329.5   355.9   39.1
\                                              TT     240.7   251.8   271.9   31.2
\                                              FF     197.4   210.8   230.8   33.4
host     ``func``, ``capture``    ``host_clk`` SS     202.7   207.7   213.7   11.1
\                                              TT     149.6   154.5   160.7   11.1
\                                              FF     121.2   126.4   132.9   11.7
host     ``shift``                ``scan_clk`` SS     318.1   323.2   329.2   11.1
\                                              TT     244.5   249.5   255.6   11.1
\                                              FF     205.4   210.5   217.1   11.7
register ``func``                 ``reg_clk``  SS     152.3   156.5   159.7   7.3
\                                              TT     113.7   117.5   120.3   6.6
\                                              FF     93.0    96.5    99.2    6.2
register ``shift``, ``capture``   ``scan_clk`` SS     315.9   320.1   323.3   7.3
\                                              TT     242.1   245.8   248.7   6.7
\                                              FF     202.7   206.3   208.9   6.2
======== ======================== ============ ====== ======= ======= ======= =======

The limits are 380 ps of insertion and 60 ps of skew, and all rows meet them.
In ``shift``, ``scan_clk`` reaches the flops of all three domains between
315.9 and 355.9 ps at SS. The timing models give the insertion of each clock
pin as clock-tree-path arcs.

The slew is read at every clock pin (25,530 in ``func``, 25,534 in ``shift``
and 25,538 in ``capture``), and none is over the 60 ps limit. In every mode
the worst pin at SS is the input of an rx leaf buffer,
``clkbuf_leaf_287__026839_`` (``BUFx8_ASAP7_75t_SL``), and at TT and FF the
input of an rx trunk buffer, ``clkbuf_3_0__f__026839_``
(``BUFx12f_ASAP7_75t_SL``):

====== ========== ============
corner worst slew pins over
                  60 ps
====== ========== ============
SS     56.6 ps    0
TT     49.7 ps    0
FF     48.6 ps    0
====== ========== ============

The sign-off of release 1.1 holds the registers on port paths within 19.2 ps
(``rx_clk``), 5.5 ps (``host_clk``) and 3.5 ps (``reg_clk``) of their
domain's mean arrival at SS, against 5% of the period (33.9 ps and 41.7 ps
for the PLL clocks).

Port budgets
------------

Each interface's ports get an outside delay on the clock of their domain, the
maximum below and 0 as the minimum, for inputs and outputs alike. The
delays count from the clock at the register whose latency is nearest the mean
latency of the domain, so the budgets hold when the top clocks the neighbouring
registers at the block's mean insertion delay of the mode and corner (table
above). The block's share is what the outside delay and the setup uncertainty
leave of the period.

================================= ============== ============== ======= ===========
ports                             modes          clock          outside block's
                                                                (share) share
================================= ============== ============== ======= ===========
``s_axis_*``                      ``func``,      ``rx_clk``     270 ps  388 ps
                                  ``capture``                   (39.8%)
``xlt_*``, ``cpl_*``              ``func``,      ``rx_clk``     340 ps  318 ps
                                  ``capture``                   (50.1%)
``m_axi_*``                       ``func``,      ``host_clk``   450 ps  358 ps
                                  ``capture``                   (54.0%)
``csr_*``                         ``func``       ``reg_clk``    4.0 ns  5.8 ns
                                                                (40%)
``csr_*``                         ``capture``    ``scan_clk``   4.0 ns  5.8 ns
                                                                (40%)
``test_mode``, ``test_se``,       all modes      ``scan_clk``   5.0 ns  4.8 ns
``test_trig_*``, ``test_si*``,                                  (50%)
``test_so*``
all ports                         ``shift``      ``scan_clk``   5.0 ns  4.8 ns
                                                                (50%)
================================= ============== ============== ======= ===========

The constraints drive each input with a ``BUFx4_ASAP7_75t_R`` and load each
output with 5 fF. Inside the block each switching port meets one
``BUFx4f_ASAP7_75t_SL`` at its pin, and the registers that a port reaches through at most three gates
stand in a band of 24 um along the port's edge (the *Rhyolite-RPE floorplan
and clocking* document, section *Pins*). The timing models give each pin's
capacitance, wire to its buffer included.

A few ports are timed by bounds rather than budgets:

* The resets are asynchronous at the pins. Each reaches only the first stage
  of a reset synchronizer, and that path is bounded to 678 ps with no hold
  check.
* ``test_trig_rx`` and ``test_trig_host`` enter their controllers through a
  synchronizer on the PLL clock, and their paths are bounded to 10 ns with no
  hold check.
* In ``capture``, ``test_se`` is bounded to 10 ns to the scan enables and
  clock-gate test pins, with no hold check against the PLL clocks.
* In ``func`` and ``capture`` the scan inputs and outputs are bounded to
  10 ns against the functional clocks of the chains, with no hold check,
  since the chains shift on ``scan_clk`` alone.

Pins
----

Pins on the west and east edges are on M4 and pins on the north and south
edges on M5. Each pin is a shape of 0.024 x 0.084 um at the die edge. Pins
stand at least two tracks (0.096 um) apart, but for a few fixed pins on the
south edge that stand one track (0.048 um) from a neighbour. ``rpe_pins.csv``
in the views gives each pin with its place. The summary of run r12 by
interface:

================= ===== ====== ======= ===== ===== ================
interface         pins  inputs outputs edge  layer range (um)
================= ===== ====== ======= ===== ===== ================
``s_axis_*``      355   354    1       west  M4    y 47.4 to 99.7
``xlt_*``,        326   131    195     north M5    x 161.3 to 222.3
``cpl_*``
``m_axi_*``       393   11     382     east  M4    y 26.7 to 144.1
``csr_*``         99    66     33      south M5    x 121.4 to 157.7
``test_*``        184   94     90      south M5    x 4.0 to 368.7
clocks and resets 7     7      0       south M5    x 109.3 to 357.1
================= ===== ====== ======= ===== ===== ================

``test_mode``, ``test_se`` and both triggers stand with the register port in
the gap of the south wall. The pins of each pair ``test_si[k]`` and
``test_so[k]`` stand within 2 um of each other, and the pairs are spread along
the rest of the south edge. Each clock pin stands below its controller, and
the reset pins stand in the gap or beside ``host_clk``:

============== ========= ======== ========
pin            direction x (um)   edge
============== ========= ======== ========
``reg_clk``    input     109.260  south
``rx_rst_n``   input     138.300  south
``reg_rst_n``  input     146.316  south
``rx_clk``     input     201.036  south
``scan_clk``   input     203.100  south
``host_clk``   input     352.188  south
``host_rst_n`` input     357.084  south
============== ========= ======== ========

The columns of ``rpe_pins.csv`` are ``order``, ``pin``, ``direction``,
``edge``, ``layer``, ``x_um``, ``y_um`` and ``interface``, with the centre of
each pin's shape in um.

M7 tracks for the top
---------------------

M7 runs north to south with tracks every 0.064 um, in three patterns of
period 0.192 um. The block uses two of them, at x = 0.016 + 0.192k and
x = 0.080 + 0.192k, for its signals, its clock wires and the short M7 landings
of its supply stacks. The third pattern, x = 0.144 + 0.192k, holds nothing of
the block and is kept for the top: 1,935 tracks across the width of the block.

A bus that crosses the block must run north to south on M7, on that third
pattern alone. No other layer is kept for the top over the block, so no bus
can cross it east to west. The floorplan check holds the placed layout to two
M7 track patterns and no supply shape on the third (the *Rhyolite-RPE
floorplan and clocking* document, section *Checks*), and the block's routes
use only the tracks of those two patterns.

The abstract covers M7 with strips that leave each kept track open, with
0.048 um on either side of its centre, which is where the block's wires on
the neighbouring tracks begin. ``make views-check`` fails an abstract that
covers a kept track or leaves one of the block's tracks open, and it passes on
the abstracts of runs r09 and r12. The GDS of run r08 was read for M7 shapes
inside those open strips, and none was found among its 94,734 M7 shapes. The
GDS of runs r09 and r12 has not been read for them.

Supply pins
-----------

The supply pins are the vertical M9 straps, each 1.6 um wide and running over
the whole height of the block. They stand in pairs of pitch 5.4 um, with
1.1 um between a ground strap and the next power strap.

====== ======= ================================== =============
net    straps  left edge (um)                     width (um)
====== ======= ================================== =============
VSS    69      0.2 + 5.4k, k = 0 to 68            1.6
VDD    68      2.9 + 5.4k, k = 0 to 67            1.6
====== ======= ================================== =============

The abstract and the DEF also mark as pins the ends of the M1, M2, M5, M6 and
M8 supply wires at the die edge. The drop figures below assume a feed on M9
alone.

The grid below M9 is described in the *Rhyolite-RPE floorplan and clocking*
document, section *Power grid*. It was sized for the workload's 350 mW at the
typical corner (sign-off power of run r06), 182 mW of it inside the memories,
so each net carries about 0.5 A. The limit is a static drop of 2% of 0.7 V
(14 mV) on each net.

Both the project's estimate and the sign-off's static drop check feed each net
along its M9 straps over their whole length. The sign-off configuration names
no feed points, so the check holds the supply ideal over the block's M9 pin
shapes (68 on VDD, 69 on VSS). The estimate holds all points of the M9 straps
at the supply voltage, and no current flows along M9 in it. The figures
therefore hold only if the top joins each M9 strap of both nets to its grid
along the strap's length.

Runs r09 and r12 have the grid of run r08, so the figures below are those of
r08. The release run on r09 reads 10.2 mV (1.46%) on VDD and 9.75 mV (1.39%)
on VSS, and the release run on r12 (release 1.1) 8.39 mV (1.20%) and 8.34 mV
(1.19%), with the same feed.

============================================= ============ ============
figure                                        VDD          VSS
============================================= ============ ============
sign-off, run r08                             10.2 mV      9.7 mV
                                              (1.45%)      (1.39%)
left of the 14 mV limit                       3.8 mV       4.3 mV
estimate, run r08 (``make ir-estimate``)      10.8 mV      10.7 mV
                                              (1.54%)      (1.53%)
============================================= ============ ============

The estimate uses the instance powers of run r06's sign-off run, which match
339.5 of the 350 mW, and its worst point is a memory clock buffer in a pin
channel of the fault queue.

Resets
------

``rx_rst_n``, ``host_rst_n`` and ``reg_rst_n`` are active low and asynchronous
at the pins. Each is sampled by a three-stage synchronizer in its own domain
and in each other domain that it resets, and the clocks must run while a reset
is low, since the synchronizers act only on clock edges. The register port
takes the ``rx_clk`` reset from the ``rx_clk`` domain's synchronizer, through
two more ``reg_clk`` stages. The minimum length covers three edges of the
slowest clock that samples the reset and one more for the asynchronous edge
(the *Rhyolite-RPE specification*, section *Resets*).

============== ============================= =================
reset          slowest clock that samples it minimum low time
============== ============================= =================
``rx_rst_n``   ``reg_clk``                   40 ns
``reg_rst_n``  ``reg_clk``                   40 ns
``host_rst_n`` ``host_clk``                  4 ns
============== ============================= =================

No order is needed between the three resets. They can be asserted and released
alone or together. Each side of a crossing FIFO leaves reset on its own
synchronizers, with no handshake between the sides, and the cache walk and the
host-side hold keep the early side from writing. At power-on all three should be asserted
together. ``rx_rst_n`` and ``reg_rst_n`` low at the same time, for any length
of overlap, are taken as power-up and release the translation agent's request
tags without waiting for their responses, so where the two come from
different controllers the agent must be reset whenever they overlap. The testbench's ``reset_min`` run covers all three resets together
at their minimum lengths at power-on, then each alone, ``rx_rst_n`` with
``host_rst_n`` and all three in mid-traffic (the *Rhyolite-RPE verification*
document, section *Runs*). The sign-off gate-level run passes it with the
other runs, 24 of 24 on the synthesized and final netlists of run r08
(section *Gate-level runs* of the same document).

After ``rx_rst_n`` the caches are emptied by a walk of 256 ``rx_clk`` cycles,
during which ``s_axis_tready`` stays low. ``s_axis_tready`` also stays low, and
no register command is acknowledged, until all bursts issued before the reset
have their write responses, so the block resumes only once the AXI slave has
answered those bursts.

Test
----

================ ============= ============= ====================================
mode             ``test_mode`` ``test_se``   clocks
================ ============= ============= ====================================
``func``         0             0             ``rx_clk``, ``host_clk``,
                                             ``reg_clk``
``shift``        1             1             ``scan_clk`` at all flops
``capture``      1             0             ``rx_clk`` and ``host_clk`` through
                                             their controllers, ``scan_clk`` for
                                             the register domain
================ ============= ============= ====================================

The block has 90 scan chains, chain k running from ``test_si[k]`` to
``test_so[k]``, each within one clock domain and at most 300 flops long. The
controllers' 14 flops are left off the chains. The chains of run r12:

========== ======= ======= ============= =========================================
domain     flops   chains  flops a chain scan ports k
========== ======= ======= ============= =========================================
rx         19,913  75      265 or 266    0 to 13, 15 to 19, 21 to 67, 69 to 72,
                                         75, 77, 80, 82, 85
host       3,282   13      252 or 253    68, 73, 74, 76, 78, 79, 81, 83, 84,
                                         86 to 89
register   316     2       158           14, 20
========== ======= ======= ============= =========================================

The flow writes each chain's domain, length and first and last flop to
``chains.tsv`` in ``build/flow``. The scan flop passes its complement, so data
inverts at each flop of a chain, and a chain of odd length (43 of the 90 in
run r12) returns the complement of what entered it. A full load takes 266
``scan_clk`` cycles. ``make scan-shift`` shifts all 90 chains of the final
netlist of run r12 (23,511 flops) without delays.

Each fast domain's controller gives two back-to-back PLL pulses for
each rising edge of its trigger that follows the fall of ``test_se``. The
first pulse comes about four PLL cycles after the trigger. A capture runs as
follows (the *Clocking and resets* document, section *Clock controllers*):

1. Hold ``test_mode`` high and ``test_se`` high, and shift the chains on
   ``scan_clk``.
2. Drop ``test_se`` at least 10 ns (one ``scan_clk`` period) before the
   trigger rises. The triggers are low when ``test_se`` falls.
3. Raise ``test_trig_rx`` or ``test_trig_host``, or both. Each trigger stays
   high, and then low, for at least three PLL periods (2.1 ns on ``rx_clk``,
   2.5 ns on ``host_clk``). The register domain captures on a ``scan_clk``
   pulse.
4. Raise ``test_se`` only after the second capture pulse, and shift out.

``test_mode`` changes only while the clocks are low or stopped. While
``test_se`` is high the controllers pass no PLL pulse, and a trigger that rose
at least two ``scan_clk`` periods before ``test_se`` falls starts nothing. The capture constraints time ``test_se`` to the
scan enables within the 10 ns (section *Port budgets*).

Estimates from typical memory views
-----------------------------------

The memories have only typical views (0.7 V, 25 C), and the same view is
loaded at all corners. The sign-off configuration names a behavioural model
for each memory and no Liberty or layout of its own. These figures therefore
rest on typical memory views and are estimates:

* Setup and hold at the memory pins at SS and FF, and the paths through the
  memories. The constraints give the memories' cells twice the derate of the
  other cells (0.90 early and 1.10 late against 0.95 and 1.05) to cover this.
* The latency of each memory clock pin (at SS in run r12, 279.6 to 348.7 ps in
  the ``rx_clk`` domain and 166.8 to 204.8 ps in the ``host_clk`` domain, in
  ``func``).
* The block's timing models at SS and FF, written with the same memory views.
* The memories' power, the typical view's figure plus a fixed figure for each
  instance (4.0 mW for a ``fakeram_256x128``, 2.5 mW for a
  ``fakeram_256x64``, 1.5 mW for a ``fakeram7_128x64`` and 1.0 mW for a
  ``fakeregfile_32x46``), and with it the static drop.
* Gate-level simulation and the equivalence proof, which use the project's
  behavioural models of the memories.

The memories stand in the GDS as empty cells, so the block's DRC and LVS do
not cover their insides.

Metal-only changes
------------------

From release 1.2 on, a change after tape-out can be made in metal alone.
Groups of spare cells stand on a 16 um grid over the standard-cell area, clear
of the macros, the port bands and the controllers (*Rhyolite-RPE floorplan and
clocking*, section *Spare cells*). Their names start with ``spare_``, their
inputs are tied low and their outputs are open. The gates are fixed and kept
from repair, and the flops stay out of the clock trees and the scan chains.
A change that uses a spare flop adds it to a tree or a chain, and the chip
team's equivalence and scan checks must then include it.

Bits 7:0 of ``ID`` are the metal revision. Each bit is a tie cell of
``u_csr.u_revision`` with a spare tie of the other value beside it
(``spare_revision_<bit>``), so a metal change gives itself a new revision by
moving each changed bit's load to its neighbour.

The metal-only change starts from the routed database of the release that it
changes, and its RTL has moved on by then. ``make release-layout
RELEASE=<commit>`` builds that release's layout again from its commit in
``build/release/<commit>``, with the tools of the machine, and the final DEF
of a rebuild has so far been byte for byte that of its run (release 1.1,
SHA-256 ``16f1e779...``).

Release 1.3
-----------

Release 1.3 is a change in metal only on release 1.2 (run r15), which was
never signed off and which release 1.4 replaces. Its
abstract is release 1.2's: the outline, every pin with its shape, layer and
place, and the pin order are unchanged, as are the hand-off views' port
timing, since no net on a port path was touched. A top built on release 1.2
takes release 1.3 without a change at the boundary. Two behaviours change at
the ports:

* A frame of length zero completes ``OK`` whatever its ``rkey``, protection
  domain, rights, address and page, sends no translation request on the
  agent port and never parks for its own page (*Rhyolite-RPE interface*,
  section *Changes in release 1.3*). Release 1.2 could end it as
  ``KEY_MISS``, ``PD_ERR``, ``RIGHTS_ERR``, ``BOUNDS_ERR`` or ``XLT_FAIL``
  and ask the agent for its page.
* ``ID`` reads ``0x52504502``: metal revision ``0x02``.

The change uses 23 spare cells and no spare flop, so the clock trees and the
scan chains are release 1.2's: 90 chains, and the chip team's scan view and
chain order stay valid. The layout differs from release 1.2's only in the
wires of the 52 nets that the change cuts or joins and of four neighbours that
the router moved by a via or a short jog, on M1 to M4, one of them the clock
leaf ``clknet_leaf_189__026848_`` (run record r15). Skew, insertion delay,
slew and port skew differ from release 1.2's by 0.1 ps at most.

.. image:: layout_eco.png
   :width: 600
   :alt: floorplan of run r15 with the spare cells that release 1.3 uses marked in yellow

The picture (``make eco-picture`` at commit ``6e64e76``) marks the spare
cells in use in yellow:
the zero detect and its buffers between the translation cache and the
parking buffer, the gates at the key check's status and the first page's
hit, and the two revision ties beside the register port.

Release 1.4
-----------

Release 1.4 is laid out again from its RTL (run r17). Its outline, every
signal pin with its shape, layer and place, the pin order and the port bands
are those of releases 1.1 to 1.3, so a top built on them keeps its wiring to
the block. Everything inside is new: the cells, the clock trees, the scan
chains and the hand-off views. The chip team must take the new views, scan
view and chain order (``chains.tsv``) and run its own timing, equivalence
and scan checks of the top on them. The ports' timing moves with the new
trees and port buffers within the same budgets (section *Port budgets*).

The RTL holds release 1.3's zero-length change and mends seven faults at the
ports (*Rhyolite-RPE interface*, section *Changes in release 1.4*). With
releases 1.0 to 1.3 the top can avoid them as follows:

* Hold ``wready`` high from before an ``rx_rst_n`` until the open burst has
  ended, or follow every ``rx_rst_n`` with a ``host_rst_n``, because the
  write master can stop inside a burst for good.
* Do not hold ``cpl_ready`` low while software waits for a key or
  invalidation command.
* Reset ``rx_rst_n`` and ``reg_rst_n`` together, and keep a ``host_rst_n``
  short, because a register command can wait for the end of a held host
  reset, or for ever where a translation answer is taken in the cycle in
  which the command takes effect. The last has no workaround at the ports:
  an ``rx_rst_n`` releases such a command.

``ID`` reads ``0x52504503``. The chains hold 23,612 flops in 90 chains (75
``rx_clk``, 13 ``host_clk`` and 2 register-domain chains, the longest 267
flops).

Sign-off
--------

Release 1.4 is commit ``0d4c4cb`` (run r17). Its release run (``make
signoff`` with the release bars, from a clean checkout) ended in SIGNOFF PASS
in every mode at both corners, with the record renewed on r17. It reads
+19.3 ps of setup slack (from ``s_axis_tdata[104]`` to
``u_ingress.held_blocks[1]``) and +6.2 ps of hold slack, and port skew at SS
of 17.8 ps on ``rx_clk`` and 5.8 ps on ``host_clk``.

Release 1.2 is commit ``be94692`` (run r13). Its release run (``make
signoff`` with the release bars, from a clean checkout) ended in SIGNOFF PASS
in every mode at both corners, with the record renewed on r13. It reads
+13.5 ps of setup slack (from ``s_axis_tdata[98]`` to
``u_ingress.held_blocks[3]``), +86.8 ps on ``host_clk`` and +7.6 ps of hold
slack. The write responses now have a port register, so the input budget of
``m_axi_bid`` is no longer the block's tightest.

Release 1.1 is commit ``4eea0a9`` (run r12). Its release run (``make signoff``
with the release bars, from a clean checkout) ended in SIGNOFF PASS in every
mode at both corners, with +3.7 ps of setup slack (from ``m_axi_bid[5]`` to
``u_axi_wr.u_rsp_fifo.slots``) and +6.2 ps of hold slack. The chip team
should take the input budget of ``m_axi_bid`` (450 ps) as fully used.

Release 1.0 is commit ``4e8bb69`` (run r09). Its second release run ended in
SIGNOFF PASS with +0.4 ps of setup slack (from ``xlt_rsp_valid`` to
``u_miss.response_data``) and +8.1 ps of hold slack; its first had failed on
the record check alone.

Open items
----------

* The setup margin at sign-off is +3.7 ps on release 1.1 and +0.4 ps on
  release 1.0 (section *Sign-off*). Release 1.2 has +13.5 ps.
* Duty cycle: the steady low phase at an ``rx_clk`` leaf register is 323.5 ps
  at SS, 15.5 ps under half the PLL period, and 330.8 ps at FF (run r12,
  ``make occ-sdf`` with the layout's delays; run r09 read 322.7 ps at SS). Both controllers pass there,
  with no phase at a leg switch shorter than the steady one, but the rise
  and fall delays of the tree are not balanced, and the top should allow for
  a low phase of 322.7 ps at the block's flops with release 1.0 and 323.5 ps
  with release 1.1.
* Memory timing rests on typical-only memory views and is an estimate
  (section *Estimates from typical memory views*).
* Release 1.0 does not record a translation request as outstanding when the agent
  takes it at the first ``rx_clk`` edge at which the ``rx_clk`` logic is in
  reset, so a key command after the reset can be acknowledged while that
  request is open, and its tag can be sent again before the agent has
  answered it. The directed run ``reset_request`` shows it on the RTL, and a
  copy of the RTL without the reset term of the line that sets an
  outstanding tag passes it (the *Rhyolite-RPE verification* document,
  section *Meeting requests*). With release 1.0 the agent must not take a
  request while ``rx_rst_n`` is asserted, or the top must hold the agent's
  request-ready low during an ``rx_clk`` reset. Release 1.1 records the tag,
  and ``reset_request`` passes on its RTL.
* Every meeting case of the *Rhyolite-RPE interface* document now has a
  run, and the five added for release 1.2 (M3, M8, M12, M18 and M24) pass
  (the *Rhyolite-RPE verification* document, section *Meeting requests*).
* The netlist simulations of reset and scan run without delays.
* Mutant survivors are listed in the *Rhyolite-RPE verification* document.
