r12: clock buffer clones and port budgets on extracted wires
============================================================

Run r12 (``4eea0a9``) is r11's layout from its routed database on: the
same synthesis, placement, clock trees, global and detailed routing, with a
new fill stage and new reports and views. It mends the rx port skew that
failed r11's sign-off.

Cause
-----

r11's sign-off failed one item::

   fail port_skew/func/SS/rx_clk: 0.035916 ns (at most 0.0339), u_ingress.line_in_offset[2]$_DFFE_PP_/CLK at 0.3438, mean 0.3079; 67 of 844 port registers over

The fill stage of r11 found six loads of one rx trunk net over the 60 ps
clock slew limit on the routed wires and gave them a repeater. The net is
``clknet_6_3__f__026839_``: a ``BUFx16f`` at (37.9, 51.6) um driving 19
leaf and memory clock buffers spread over 52 x 41 um. The six loads
(``clkbuf_leaf_46``, ``48``, ``50``, ``51``, ``56`` and ``clkbuf_memory_16``)
read 60.1 to 63.7 ps at SS, and after the repeater 30.4 to 33.1 ps, but
every register behind them came about 13 ps later, and the leaves hold rx
port registers. In r11's clock report ``u_ingress.line_in_offset[2]``
reads 371.4 ps (late, with the 5% derate), 39.5 ps after the mean of all rx
registers.

The second load over the limit was one host trunk pin,
``clkbuf_3_0__f__026840_/A`` at 61.7 ps: the one far load of a ``BUFx6f`` at
(193.5, 85.1) um, 80 um away, beside a near one.

Fix
---

``e10a94b`` gives the far loads of a tree buffer a clone of the buffer where
several of them read over the limit: the same cell, fed from the buffer's own
input net and placed half way between the buffer and the far loads, so that
they keep one buffer stage and each net carries part of the wire and load.
A single load over the limit keeps the repeater, since its slew comes from
its own wire. A first try cloned the host buffer too: the clone stood at
(153, 88) um, 40 um beyond its driver on the host root net, and read
70.3 ps at its own input, so ``make check-clocks`` failed on it.

::

   clock split 0: one load over, repeated by BUFx12f_ASAP7_75t_SL
   clock split 1: 6 of 19 loads moved to a BUFx16f_ASAP7_75t_SL clone fed from clknet_5_1_0__026839_
   clock split load clkbuf_3_0__f__026840_/A: 24.4 ps
   clock split load clkbuf_leaf_46__026839_/A: 30.0 ps
   clock split load clkbuf_leaf_51__026839_/A: 27.0 ps
   clock split load clkbuf_memory_16/A: 27.9 ps

With the clones, the route report of the first try read setup at -7.9 ps on
25 ends, on agent inputs such as ``xlt_rsp_valid`` into
``u_miss.response_data[9]``. The input delay there counts from the reference
register that the constraints pick at the mean clock arrival when they are
read (``at_mean_arrival``), and the layout sessions read them before the
wires are extracted: the reference was ``u_key_check.d1_bounds_ok[3]`` at
344.0 ps, 12 ps after the rx mean. The sign-off times each mode and corner
in a session of its own and reads the parasitics before the constraints.
``4eea0a9`` reads the constraints again after extraction in the fill stage's
repair, the route report, the stand-alone SDC views and the Liberty views.
The route report then takes ``u_miss.header_beat[107]`` at 331.5 ps against a
mean of 332.0 ps, and reads setup +2.2 ps. The clock tree step reads the
constraints again on placement estimates, so its repair works against a
reference taken on estimated wires.

Figures
-------

======================== ============== ==============
figure                   r11            r12
======================== ============== ==============
cells after routing      121,108        121,049
utilization              68.51%         68.51%
SLVT share               13.40%         13.41%
global route overflow    29 edges       29 edges
flow setup after fill    +3.9 ps        +2.2 ps
flow hold after fill     +5.4 ps        +6.7 ps
worst clock slew (SS)    56.6 ps        56.6 ps
rx skew (SS)             52.1 ps        39.1 ps
rx insertion (SS)        371.4 ps       358.3 ps
host insertion (shift)   329.2 ps       329.2 ps
reg insertion (shift)    323.3 ps       323.3 ps
======================== ============== ==============

The worst clock slew is the same pin in both runs,
``clkbuf_leaf_287__026839_/A``. The rx skew fell by 13 ps because the cloned
leaves are no longer the latest. The port skew in the sense of the
constraints' port budgets (the spread of the rx port registers' arrivals
about the mean of all rx registers) reads about 20.7 ps late at SS in the
clock report, against 39.5 ps on r11. That figure comes from a one-off
computation on the clock report and a list of the registers on port paths,
which is not committed; the sign-off's own figure is in the section below.

The make's own checks all passed on the r12 build, each beside its damaged
twin: floorplan and chains, route (no router marker, no negative slack in
six scenes), clocks, layout figures, scan shift on 90 chains, reset, both
controllers without and with SDF delays (rx leaf low phase 323.5 ps at SS),
latency, endpoints, the views read back, and the equivalence of the final
netlist with the RTL (EQUIVALENT).

Release run of r12
------------------

``make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release`` ran from a clean
checkout of ``4eea0a9`` on the r12 build folder, rebuilt no stage, and ended
in SIGNOFF PASS; the sign-off command took 2 h 3 min, and the make's own
checks that follow it in the same recipe passed (the make ended with status
0)::

   PASS  crossings    13 of 13 items passed, 533 s
   PASS  slack        54 of 54 items passed, 2043 s
   PASS  gatesim      24 of 24 items passed, 2058 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  drc          3 of 3 items passed, 3073 s
   PASS  mutants      2 of 2 items passed, 3254 s
   PASS  clocks       27 of 27 items passed, 6898 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The item that failed on r11 now reads::

   port_skew/func/SS/rx_clk: 0.019232 ns (at most 0.0339), u_ingress.records_free[4]$_SDFF_PP0_/CLK at 0.3272, mean 0.3079; 0 of 844 port registers over

Setup reads +3.7 ps (``m_axi_bid[5]`` to ``u_axi_wr.u_rsp_fifo.slots``, at
SS in ``func``), hold +6.2 ps, the drop 1.20% on VDD and 1.19% on VSS,
power 351.1 mW at the workload (TT), and clock slew at the register pins
34.8 ps at TT. ``record`` compared the run with ``runs/signoff.csv``, which
still holds release 1.0's figures (run r09), and found every figure within
its bound.

The passing checks had these item counts in ``report.json`` (release 1.0's
run had the same):

================ ===== ================ ===== ================ =====
check            items check            items check            items
================ ===== ================ ===== ================ =====
``lock``         2     ``equiv``        6     ``ir``           2
``size``         2     ``crossings``    13    ``routing``      6
``placement``    4     ``lvs``          7     ``drc``          3
``structure``    7     ``rtl``          6     ``mutants``      2
``design``       14    ``electrical``   19    ``exceptions``   3
``bench``        18    ``parasitics``   3     ``clocks``       27
``coverage``     3     ``slack``        54    ``constrained``  26
``grid``         7     ``corners``      14    ``sdc``          32
``power``        6     ``gatesim``      24    ``goals``        3
``macros``       19    ``record``       19
================ ===== ================ ===== ================ =====

Final DEF
---------

The final DEF of r12 has this SHA-256::

   16f1e779aedf374c4ac2781c9c7e6415cedf9cbe00649dc375676d6b442eca7f

A run of ``.ci/run`` from a clean clone of ``4eea0a9``, with an empty home
and its own empty build folder, ran beside the last hour of the release run
and passed in 51 min. Its flow built the layout again from synthesis, and
its final DEF has the same SHA-256. A release sign-off run from a clean
checkout of ``4eee17a``, which differs from ``4eea0a9`` only in documents and
pictures, was reported to have rebuilt a final DEF with the same SHA-256 on
another machine; that build was not at hand here. The final layout of
``4eea0a9`` built again for the frozen check of release 1.2 (``make
frozen-start``) gives it too.
