r10 and r11: a request taken at the reset's first edge
======================================================

Runs r10 and r11 are the flow from synthesis to GDS and the hand-off views
on the RTL with one changed line. r10 (flow inputs of ``429feb6``) added a
clock repeater stage and failed the sign-off's crossings check on two scan
chain ends. r11 (``92ff0e0``) mends the chain ends and is the layout of the
whole sign-off run below.

Cause
-----

The directed run ``reset_request`` moves the fall of ``rx_rst_n`` across a
translation request in 64 steps of 170 ps, with the agent ready in every
cycle. In steps 33 to 36 the agent takes the request at the first
``rx_clk`` edge at which the logic is in reset. The RTL of release 1.0 did
not record that tag as outstanding, because the line that sets an
outstanding tag excluded the reset cycle::

   if (!rst && xlt_req_valid && xlt_req_ready && xlt_req_data[114:112] == 3'(slot))

The run failed on the RTL of release 1.0, first on the drain rule and then on
the agent's tag check::

   BENCH FAIL at 38736.300 ns: command at 00000028 acknowledged while translation request 34 (domain 000019, page 0000000f00043000) is unanswered
   BENCH FAIL at 38750.073 ns: translation request tag 0 reused while open

Fix
---

``362597d`` drops the ``!rst`` term, so the tag stays taken until its stray
answer arrives (interface case M16). A request taken while the register port
is reset too is still forgotten with every other tag (case M18).
``make unit`` runs ``reset_request`` on the RTL, where it passes, and
``make reset-request-fails`` puts the term back in a copy of the RTL and
expects the tag message.

Layout
------

Synthesis gave 101,824 cells (r09: 101,832), and placement, tree, global
and detailed routing ran as in r09. After fill, setup read +2.1 ps and hold
+7.4 ps, but ``make check-clocks`` failed on one pin::

   func slow: 1 clock pins over the slew limit, worst clkbuf_leaf_2_scan_clk/A at 64.3 ps against 60

The pin is one of two loads of ``clknet_3_0__f_scan_clk``, driven by a
``BUFx12f`` at (223, 47) um, with the loads at (265, 86) and (155, 58) um.
The router laid it on 112 um of M6 and 75 um of M7. The placement estimate,
on which the tree step sizes its drivers, read 43.7 ps at this pin, which
is under the 50 ps target, so the driver was left as it was. The estimate had
read up to 8 ps under the extracted figure on r08, and here it read 20.6 ps
under.

Three repairs on the routed database were tried in the fill stage before the
routed repair:

================================================ ============================
repair                                           result at the pin
================================================ ============================
double width and spacing on M5 and M6 for every  95.0 ps; the wider wire's
clock net over 55 ps, rerouted                   capacitance and detour cost
                                                 more than its resistance
                                                 saved
driver one size up (``BUFx16f``), timed on the   91.7 ps; 3.3 ps gained, too
wires of the double-width attempt                little to be worth a reroute
a ``BUFx12f`` repeater half way from the driver  15.8 ps; with a 58 ps
for the loads over the target, rerouted          target two rx leaves at 59.9
                                                 and 59.5 ps were repeated
                                                 too, and rx skew rose from
                                                 50.4 to 63.0 ps
================================================ ============================

The fill stage now repeats only the loads of a tree buffer that read over
the 60 ps limit itself (``429feb6``). On r10 that is the one scan_clk pin.

Every project check passed on the r10 build with its damaged twin failing:
clocks, layout figures, route (no router marker), scan shift on 90 chains,
reset, both controllers, latency (11 cycles), endpoints, views and the
equivalence of the final netlist with the changed RTL (EQUIVALENT). The worst
clock pin read 60.0 ps at SS, which met the limit with no margin: one of the
two rx leaves at the end of ``clknet_7_5__f__026839_``, whose driver is
already a ``BUFx16f``, where a repeater costs the skew. The figures of r10
are in the table under *r11*.

Scan chain ends
---------------

The whole sign-off run on r10 (with ``--record``) failed ``crossings`` after
469 s and was stopped there::

   fail synchroniser/u_cdc_fifo.write_gray: ... stage 1 of 2 (u_axi_wr.u_rsp_fifo.u_write_sync.stage[1])
   must feed one flip-flop of its own clock and nothing else, and feeds test_so[69], ...
   stage 1 of 2 (u_cdc_fifo.u_read_sync.stage[2]) must feed ... and feeds test_so[75], ...

Two chains ended on a synchronizer's first stage. The stitch keeps first
stages off chain ends, but it knew them by the name ``stage[0]``, and a vector
synchronizer is one flattened array whose first stage is ``stage[0]`` to
``stage[width - 1]``. r09's chains had ended elsewhere by chance. Since
``2dbbe5d`` a stage is known by its output reaching the D pin of another
stage through inverters and buffers, which marks 48 of the 88 stage flops
(every bit of every first stage, and the middle stages of the reset
synchronizers). An earlier start of that run had failed ``design`` at once,
because ``reset_request`` made a thirteenth testbench run and sign-off takes
twelve at most (``584fb05`` runs it from ``make unit``).

The CI run of ``98d6ef6`` then failed on the floorplan check, which still
read the chain-end rule's old setting name and stopped with a KeyError. Its
damaged-input twin ``make check-floorplan-fails`` had passed on that crash,
because it asked only for a non-zero exit. ``16e7f85`` gives the floorplan
check the stitch's rule for synchronizer stages, and the twin now asks for
each damaged check's own FAIL line.

r11
---

The new stitch changed the placement, so r11 is a new layout from the
floorplan on. The repeater stage found two nets over the limit and repeated
seven loads: one host trunk pin at 61.7 ps, and six loads of an rx trunk
net between 60.1 and 63.7 ps, which read 24.4 to 33.1 ps afterwards. The
routed repair then mended a hold miss of 5.3 ps that the repeaters made.

The final DEF of r11 has this SHA-256::

   d1a0b0bf1e7c1c9bb6d9652c1942c78510fe759a4e3c6336de3e6453c2564e6a

======================== ============== ============== ==============
figure                   r09            r10            r11
======================== ============== ============== ==============
cells after routing      122,069        121,033        121,108
utilization              68.58%         68.51%         68.51%
SLVT share               14.37%         14.61%         13.40%
global route overflow    117 edges      30 edges       29 edges
flow setup after fill    +1.7 ps        +2.1 ps        +3.9 ps
flow hold after fill     +8.1 ps        +7.4 ps        +5.4 ps
worst clock slew (SS)    57.4 ps        60.0 ps        56.6 ps
rx skew (SS)             48.2 ps        50.4 ps        52.1 ps
rx insertion (SS)        360.7 ps       356.6 ps       371.4 ps
host insertion (shift)   354.1 ps       340.5 ps       329.2 ps
reg insertion (shift)    342.7 ps       357.3 ps       323.3 ps
======================== ============== ============== ==============

Sign-off of r11
---------------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--record`` ran from a clean
checkout of ``92ff0e0`` on the r11 build folder and rebuilt no stage. The
sign-off command took 1 h 55 min, of which the timing audit was the last
hour::

   PASS  crossings    13 of 13 items passed, 504 s
   PASS  gatesim      24 of 24 items passed, 1791 s
   PASS  slack        54 of 54 items passed, 2222 s
   PASS  ir           2 of 2 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 3132 s
   PASS  mutants      2 of 2 items passed, 3243 s
   FAIL  clocks       25 of 27 items passed, 6926 s
           fail port_skew/func/SS/rx_clk: 0.035916 ns (at most 0.0339), u_ingress.line_in_offset[2]$_DFFE_PP_/CLK at 0.3438, mean 0.3079; 67 of 844 port registers over
   SIGNOFF FAIL rpe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup reads +3.5 ps (``u_axi_wr.u_rsp_fifo.slots`` to ``rd_data`` at SS) and
hold +4.6 ps at FF, and the drop is 1.20% on VDD and 1.19% on VSS. The miss
is the spread of the clock arrivals at the rx port registers, which the port
budgets hold to 33.9 ps. The worst register hangs on
``clknet_leaf_51__026839_``, one of the six rx leaves behind the repeater
that the fill stage put on r11, so the repeater stage caused it: it delayed
leaves that hold port registers by about 13 ps to mend a slew at a buffer
input, which the sign-off does not judge (it judges clock slew at register
pins, at TT) but the project's own clock check does. Release 1.0 read
14.9 ps on the same item. The repeater stage must leave port-register leaves
alone, or the tree step must size its drivers on the routed wires, and a new
layout must follow. The renewed ``runs/signoff.csv`` was not committed.

The make's own checks, the view check, the controllers with SDF delays at SS
and FF (rx leaf low phase 322.9 ps at SS), ``make unit`` and the equivalence
of the final netlist with the changed RTL all pass on r11.
