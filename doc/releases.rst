Rhyolite-RPE release notes
==========================

A release of Rhyolite-RPE is one commit of this repository together with the
layout run built from it. A release is signed off when ``make signoff`` with
the release bars (``SIGNOFF_FLAGS=--release``), run from a clean checkout of
its commit, ends in SIGNOFF PASS in every mode at both corners and the
project's own checks in the same recipe pass. All releases so far share the
outline of 371.52 x 185.76 um, the macro walls, the port bands and the edge
and layer of every pin.

Release 1.4
-----------

Release 1.4 is commit ``0d4c4cb`` with the layout of run r17, and it is
signed off. Its layout files are those of ``bbb6ffc``, and the commits after
that change only checks, documents and the record. ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``0d4c4cb`` on the build folder of run r17, with nothing else running, and
rebuilt no stage. The sign-off command took 1 h 37 min, and the make ended
with status 0 after the project's own checks, ``zero_length`` on both
netlists and the unit runs had passed, 1 h 52 min in all::

   PASS  frozen       2 of 2 items passed, 612 s
   PASS  lvs          7 of 7 items passed, 992 s
   PASS  slack        54 of 54 items passed, 1370 s
   PASS  gatesim      24 of 24 items passed, 1880 s
   PASS  ir           2 of 2 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 2673 s
   PASS  mutants      2 of 2 items passed, 2828 s
   PASS  clocks       27 of 27 items passed, 5835 s
   PASS  sdc          32 of 32 items passed, 5837 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal those of its record run. The record run, ``make signoff
SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` at ``bbb6ffc`` on the r17 build, wrote
the 17 figures of ``rpe`` into ``runs/signoff.csv`` (``b3c7cb4``) and ended in
SIGNOFF PASS in every mode at both corners, in 1 h 36 min beside a CI run for
its first 33 min, and its make too ended with status 0 (1 h 49 min). Setup slack is +19.3 ps and hold slack +6.2 ps, port skew at SS is 17.8 ps on
``rx_clk``, 5.8 ps on ``host_clk`` and 3.9 ps on ``reg_clk``, static drop
1.45%, power 352.4 mW, and the mutants check caught 28 of 30 (19 of 20 in
control logic). The final DEF has SHA-256
``b2b38d4ebb9ca56828deb488c51e4aca92551dbf117c9e97c3c1e50527f54477``, and the
CI run of ``bf901ef`` from a clean clone rebuilt it byte for byte.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* Release 1.3's change is in the RTL: a frame of length zero is neither
  checked nor translated and completes ``OK`` (*Rhyolite-RPE interface*,
  section *Changes in release 1.3*).
* Seven faults at the ports are mended (*Rhyolite-RPE interface*, section
  *Changes in release 1.4*, and run record r16): commands that were never
  acknowledged when an answer met their cycle of effect, commands that
  waited for the completion port, a write burst left open by an
  ``rx_clk`` reset while ``wready`` was low, a remainder that a held host
  reset kept from ending, a request from a slot being freed that came back
  as a stray answer, a second request beside a fresh one after a stale
  answer, and a register command torn by two resets ending together.
* The unused reset synchronizer of the register domain, the placement's
  line keep port and two unused bits of the credit count are removed, and
  the sign-off's crossing list names the rx reset's real path into the
  register domain.
* Synthesis runs at high effort, which keeps the starting utilization inside
  the frozen outline at 62.98%.
* The block is laid out again: new cells, clock trees, scan chains (90
  chains, 23,612 flops) and hand-off views inside release 1.1's outline and
  pins. ``ID`` reads ``0x52504503``.

Known misses
~~~~~~~~~~~~

* The frame rate holds with no cycle to spare (design review T1).
* Memory timing rests on typical-only macro views.

Release 1.3
-----------

Release 1.3 is a change in metal only on release 1.2, built by run r15. It
was never signed off: its release run was not made, and release 1.4, laid out
again from an RTL that holds the same change, replaces it. Its scripts,
patches and configuration (``eco/``, ``flow/eco.tcl``,
``scripts/patched_design.py`` and ``signoff/rpe-1.3.toml``) stay in the
repository outside the build and CI, and run as they are at commit
``6e64e76``, whose ``make signoff`` builds release 1.2's layout from
synthesis, checks its final DEF against r13's SHA-256
(``9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76``),
applies the change and runs ``signoff/rpe-1.3.toml`` and the project's own
checks of both layouts. The changed final DEF has SHA-256
``53edd3d59d984e28d7212d1f50e1978decbae6666c65c594fb13ddd025b6dbb3``, and
the CI run of ``94028c3`` from a clean clone built both DEFs again byte for
byte.

The configuration ran whole once, ``make signoff SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` at ``94028c3`` on the r13 build, which wrote the 17
figures of ``rpe-1.3`` into ``runs/signoff.csv``. The sign-off command took
3 h 17 min, beside a CI run for its first 47 min, and the make ended with
status 0 after the project's own checks of both layouts had passed, 3 h
49 min in all::

   PASS  frozen       18 of 18 items passed, 783 s
   PASS  rtl          6 of 6 items passed, 1368 s
   PASS  slack        54 of 54 items passed, 1940 s
   PASS  gatesim      24 of 24 items passed, 3666 s
   PASS  mutants      2 of 2 items passed, 5572 s
   PASS  clocks       27 of 27 items passed, 11811 s
   PASS  sdc          32 of 32 items passed, 11815 s
   SIGNOFF PASS rpe-1.3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change to the base layers, pins, pin order and outline,
no cell added, removed, resized or moved, and 56 nets rerouted, all of them
listed. Setup slack is +13.6 ps and hold slack +7.6 ps, port skew 25.9 ps,
static drop 1.37%, power 352.0 mW, and the mutants check caught 29 of 30
(18 of 20 in control logic), with 21 and 107 surviving. ``synth_cells`` is
102,150, the count of the patched RTL's own synthesized netlist, against
which the changed layout is proved.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

* A frame of length zero is neither checked against the key cache nor
  translated. It completes ``OK``, writes nothing, sends no translation
  request and never parks for its own page (*Rhyolite-RPE interface*,
  section *Changes in release 1.3*).
* ``ID`` reads ``0x52504502``: metal revision ``0x02``.
* The abstract, the pins, the clock trees and the scan chains are release
  1.2's. 23 spare cells are wired in: a zero detect on the length at D1, and
  a gate at the D pin of each of the key check's four status bits and of the
  first page's hit. 52 nets were cut or joined, and the router moved four
  neighbours by a via or a short jog.
* The RTL, the testbench and the reference model of release 1.2 stay in the
  repository as they are. The change is the pair of patches in ``eco/``,
  which make applies to a copy, and the script ``flow/eco.tcl`` on the
  rebuilt database of release 1.2.

Known misses
~~~~~~~~~~~~

* The frame rate holds with no cycle to spare (design review T1).
* Memory timing rests on typical-only macro views.

Release 1.2
-----------

Release 1.2 is commit ``be94692`` with the layout of run r13, and it is
signed off. Its layout files are those of ``5893983``, and the commits after
that change only checks, documents and the record. ``make signoff
SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``be94692`` on the build folder of run r13, with nothing else running, and
rebuilt no stage. The sign-off command took 2 h 1 min, and the make ended with
status 0 after the project's own checks had passed, 2 h 10 min in all::

   PASS  frozen       2 of 2 items passed, 806 s
   PASS  lvs          7 of 7 items passed, 1306 s
   PASS  slack        54 of 54 items passed, 1651 s
   PASS  gatesim      24 of 24 items passed, 2282 s
   PASS  ir           2 of 2 items passed, 2558 s
   PASS  drc          3 of 3 items passed, 3589 s
   PASS  mutants      2 of 2 items passed, 3746 s
   PASS  clocks       27 of 27 items passed, 7272 s
   PASS  sdc          32 of 32 items passed, 7274 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpe: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four checks that had nothing to judge: ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no
macro is a hardened block) and ``faults`` (none is listed). Setup slack is
+13.5 ps and hold slack +7.6 ps, port skew at SS is 13.1 ps on ``rx_clk``,
4.3 ps on ``host_clk`` and 1.9 ps on ``reg_clk``, static drop 1.37%, power
352.0 mW, and the mutants check caught 28 of 30 (18 of 20 in control logic).
The final DEF was not rebuilt, and its SHA-256 is r13's.

The first release run, of ``6ddc2e2``, failed ``record`` alone, because
``runs/signoff.csv`` still held release 1.0's figures for the wire length
(1.527 against 1.453 m, 5.1% over) and the excepted endpoints (89,000 against
88,982). The sign-off command takes ``--record`` only in a run of its own
("CI and releases compare figures with the record; write it in a run of your
own"). A run of ``bench``, ``size``, ``placement``, ``routing``, ``power`` and
``slack`` renewed 13 figures (``48abc97``) and a run of ``sdc``,
``constrained`` and ``exceptions`` the other four (``be94692``), both with
``--record`` on the r13 build. The 18 new excepted endpoints are the scan
enables of the write responses' port register, counted under the two
``test_se`` exceptions of ``capture`` (run record r13). The ``frozen`` check
compares the final layout with release 1.1's, built again from ``4eea0a9`` by
``make frozen-start``, because the command takes a whole layout as its start
and stopped on the pin file alone ("start.v holds no cell in rpe").

The abstract of release 1.2 is that of release 1.1: the outline of
371.52 x 185.76 um and every signal pin with its shape, layer and place. The
final DEF has SHA-256 ``9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76``,
and ``.ci/run`` rebuilt it byte for byte from synthesis.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* Frozen pins. The floorplan places every signal pin from the frozen pin
  file, taken from release 1.1's final layout, and ``make check-pins`` holds
  the pins to that file and to their port bands. A change to any pin is a
  change of the abstract and will be named in these notes.
* Spare cells. 104 groups of 14 cells (two-input NAND and NOR, inverters, a
  buffer, AO22, AO21, OA21, two scan flops and a plain flop, with a tie cell)
  stand on a 16 um grid, 200.2 um2 in all (*Rhyolite-RPE floorplan and
  clocking*, section *Spare cells*).
* Metal revision. Bits 7:0 of ``ID`` come from eight tie cells
  (``u_csr.u_revision``), each beside a spare tie of the other value. ``ID``
  still reads ``0x52504501``.
* Write responses. ``m_axi_bid``, ``m_axi_bresp`` and ``m_axi_bvalid`` land in
  a port register, and the burst match runs one ``host_clk`` cycle later. A
  write response frees its context one cycle later, and the frame rate of one
  frame every two cycles holds with no cycle to spare.
* ``bready`` and ``s_axis_tready`` are gated with the synchronized reset, so
  neither port accepts a transfer in the first cycle of a reset.
* The translation response register loads in every cycle.
* The flow repairs setup to a 12 ps margin. Sign-off setup slack is +13.5 ps
  (release 1.1: +3.7 ps).
* ``make release-layout RELEASE=<commit>`` builds a release's layout again
  from its commit, as the start of a metal-only change.

Known misses
~~~~~~~~~~~~

* The frame rate holds with no cycle to spare (design review T1).
* Memory timing rests on typical-only macro views.

Release 1.1
-----------

Release 1.1 is commit ``4eea0a9`` with the layout of run r12, and it is
signed off. ``make signoff SIGNOFF_JOBS=11 SIGNOFF_FLAGS=--release`` ran from
a clean checkout of ``4eea0a9`` on the build folder of run r12 and rebuilt no
stage. The sign-off command took 2 h 3 min, and the make ended with status 0
after the project's own checks had passed::

   PASS  crossings    13 of 13 items passed, 533 s
   PASS  slack        54 of 54 items passed, 2043 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  drc          3 of 3 items passed, 3073 s
   PASS  mutants      2 of 2 items passed, 3254 s
   PASS  clocks       27 of 27 items passed, 6898 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The continuous-integration flow also passed on a clean clone of ``4eea0a9``.
It built the layout from synthesis in an empty build folder, and its final
DEF has the same SHA-256 as that of run r12.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* A translation request that the agent takes at the first ``rx_clk`` edge of
  an ``rx_rst_n`` assertion is now recorded as outstanding (interface case
  M16, commit ``362597d``). This is the only RTL change.
* The fill stage gives a clock tree buffer a clone for its far loads where
  several of them read over the 60 ps clock slew limit on the routed wires.
  A single load over the limit gets a repeater.
* The layout sessions read the constraints again after extraction. The
  reference registers of the port budgets in the stand-alone SDC views are
  therefore chosen on extracted wires, as in the sign-off.
* No scan chain ends on a synchronizer stage that feeds another stage. The
  chains of release 1.1 are listed in the *Rhyolite-RPE integration notes*,
  section *Test*.
* The pins keep their edges, layers and bands, but 1,009 of the 1,364 signal
  pins stand elsewhere in their band than in release 1.0, by up to 32 um. A
  top must take the pin order (``rpe_pins.csv``) of the release that it
  integrates.

From release 1.0 to 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Run r10 laid out the RTL with the M16 fix and added a repeater for clock
loads over the slew limit on the routed wires. Its sign-off failed
``crossings`` because two scan chains ended on a synchronizer's first stage.
Run r11 (``92ff0e0``) mended the chain ends, but its sign-off failed on the
spread of the clock arrivals at the rx port registers::

   fail port_skew/func/SS/rx_clk: 0.035916 ns (at most 0.0339), u_ingress.line_in_offset[2]$_DFFE_PP_/CLK at 0.3438, mean 0.3079; 67 of 844 port registers over

The repeaters had delayed six rx leaves that hold port registers by about
13 ps. Run r12 starts from the routed database of r11 and replaces those
repeaters with a clone of their tree buffer, so that the six leaves keep one
buffer stage. Its release run reads the rx port skew at 19.2 ps against the
33.9 ps limit. The runs are recorded in *r10 and r11: a request taken at the
reset's first edge* and *r12: clock buffer clones and port budgets on
extracted wires*.

Known misses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup slack at sign-off is +3.7 ps, from ``m_axi_bid[5]`` to
  ``u_axi_wr.u_rsp_fifo.slots``, and hold slack is +6.2 ps. The top should
  take the 450 ps input budget of ``m_axi_bid`` as fully used.
* The steady low phase of ``rx_clk`` at a leaf register is 323.5 ps at SS,
  15.5 ps under half the period, because the rise and fall delays of the
  tree are not balanced. No limit is broken, but the top must allow for it.
* Memory timing rests on typical-only macro views and is an estimate.
* The ``record`` check of the release run compared against the figures of
  release 1.0 (run r09), because ``runs/signoff.csv`` was not renewed.

Release 1.0
-----------

Release 1.0 is commit ``4e8bb69`` with the layout of run r09, and it is
signed off. It is the first release. ``make signoff SIGNOFF_JOBS=11
SIGNOFF_FLAGS=--release`` ran from a clean checkout of ``4e8bb69`` on the
build folder of run r09 and rebuilt no stage. That folder was built in a
clean clone of ``6c5d397``, which differs from ``4e8bb69`` only in files
that the flow does not read. The sign-off command took 1 h 44 min::

   PASS  slack        54 of 54 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 2354 s
   PASS  drc          3 of 3 items passed, 2936 s
   PASS  mutants      2 of 2 items passed, 3061 s
   PASS  clocks       27 of 27 items passed, 6249 s
   PASS  sdc          32 of 32 items passed, 6253 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The make did not run to its end in one piece. The project's own checks,
which follow the sign-off command in the same recipe, were cut off at their
start when the recipe's shell was stopped together with the checks of
another build. They were run again with the same targets in the same
checkout on the same build folder, and all of them passed (record *r09: tree
drivers sized for the clock slew limit*, section *Second release run*). An
earlier release run, of ``7120b5c``, failed on ``record`` alone, because
``runs/signoff.csv`` still held the figures of run r08.

Known misses of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A translation request that the agent takes at the first ``rx_clk`` edge of
  an ``rx_rst_n`` assertion is not recorded as outstanding (interface case
  M16). A key command after the reset can then be acknowledged while the
  request is open, and its tag can be sent again before the agent has
  answered it. With release 1.0 the agent must not take a request while
  ``rx_rst_n`` is asserted, or the top must hold the agent's request-ready
  low during an ``rx_clk`` reset.
* Setup slack at sign-off is +0.4 ps, from ``xlt_rsp_valid`` to
  ``u_miss.response_data``, and hold slack is +8.1 ps.
* The steady low phase of ``rx_clk`` at a leaf register is 322.7 ps at SS.
* Memory timing rests on typical-only macro views and is an estimate.

RTL freeze
----------

The RTL was frozen at commit ``9a15947``, after the last change that the
first full pass called for (the write master's free-slot search). Since then
an RTL change needs a reason from a report, a review or a failing test,
given in its commit. Up to release 1.1 the one such change is ``362597d``,
from the failing run ``reset_request``. The 63% starting utilization on the
frozen RTL gives a core and die of 371.52 x 185.76 um (69,014 um2), which the
flow's settings fix from then on.
