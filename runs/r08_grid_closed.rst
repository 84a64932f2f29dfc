r08: the new grid routed clean, with port buffers
=================================================

Run r08 is the flow from the r06 netlist to GDS and the hand-off views with
the grid of r07, mended where the router had flagged it, the port buffers in
SLVT and the clock tree built as in r06. It ran on a working tree equal to
``650133f`` but for one setting that no script read (the tree bound of r07).

Routing and timing
------------------

Global routing left 103 gcell edges over the adjusted capacity after repair,
all with free tracks (r06: 41). Detailed routing ended with no marker, so
the grid's mends (the first landing one period in from the west edge, merged
landings along a track, none under 0.1 um) cleared all 142 markers of r07.
After repair on extracted wires and fill, the worst setup slack over the six
scenes was +11.4 ps and the worst hold slack +8.5 ps. ``make route-check``::

   router DRC markers: 0
   unconstrained endpoints: 0 (192 more are inputs that reach no cell)
   route check: PASS

Clock trees
-----------

``make check-clocks`` on the final database::

   rx     func     slow      19913    325.2    338.6    362.7    37.5    32.6  pass
   host   shift    slow       3282    351.1    355.8    361.5    10.4     8.6  pass
   reg    shift    slow        316    342.3    344.0    346.6     4.3     3.6  pass
   func slow: 31 clock pins over the slew limit, worst clkbuf_leaf_57__026839_/A at 73.0 ps against 60

Skew and insertion delay meet their limits in every mode and corner. The
clock-network slew still misses at 31 leaf-buffer inputs at the slow corner
(worst 73.0 ps), against 41 (76.2 ps) in r06; the tree is built as in r06, so
the change follows the new placement, not a fix.

Layout figures
--------------

=================================== ============ ============
figure                              r06          r08
=================================== ============ ============
utilization, routed                 68.4%        68.49%
SLVT share                          11.6%        14.48%
port buffers                        none         1,264
router markers                      0            0
setup WNS after fill (SS)           +11.2 ps     +11.4 ps
hold WNS (FF)                       +8.0 ps      +8.5 ps
rx insertion, worst                 353.9 ps     362.7 ps
clock pins over 60 ps (SS)          41           31
=================================== ============ ============

Sign-off
--------

A run of the groups ``slack``, ``electrical``, ``ir``, ``grid``, ``routing``
and ``clocks`` was started on r08 with three jobs. It passed ``grid`` (7 of 7
items, 264 s) and had not finished timing its nine scenes when this record
was written, so the sign-off figures of the port buffers and of the static
drop on the new grid are not in it.

The project's own estimate on the final database (``make ir-estimate``, with
the instance powers of r06's sign-off run, which match 339.5 of 350 mW) reads
10.8 mV (1.54%) on VDD and 10.7 mV (1.53%) on VSS, worst at a memory clock
buffer in a pin channel of the fault queue (138.1, 170.4 um) and of the key
cache.

On the final netlist, ``make scan-shift`` (90 chains, 23,511 flops, 564
cycles), ``make reset-x`` and ``make occ-netlist`` pass. Not run or not ended
on r08: the whole sign-off (``drc``, ``lvs``, ``gatesim`` and the rest) and
``make views-check``. The equivalence proof first failed on ``test_so[0]``,
because the wrapper told a scan netlist by scan outputs assigned from flops,
which the port buffers now drive; with scan flops as the mark it is
EQUIVALENT (functional mode, ``test_se`` and ``test_mode`` held low).

Whole sign-off run
------------------

A whole run (``signoff run signoff/rpe.toml --record``, eleven jobs, each
tool's time-out tripled) on r08's build, from a tree at ``223f4f3``, which
differs from ``650133f`` only in documents, tests and the sign-off
configuration, ended after 2 h 45 min::

   FAIL  ir           2 of 4 items passed, 2989 s
           fail pending/drop/VDD: nothing fails under the pending row rpe:ir:drop/VDD: remove the row
   FAIL  electrical   19 of 20 items passed, 2532 s
           fail pending/port_buffers: nothing fails under the pending row rpe:electrical:port_buffers: remove the row
   OPEN  gatesim      23 of 24 items passed, 2582 s
   PASS  drc          3 of 3 items passed, 3764 s
   PASS  lvs          7 of 7 items passed, 1493 s
   PASS  slack        54 of 54 items passed, 2546 s
   SIGNOFF FAIL rpe (not signed off): 25 passed; failed: ir, electrical; open: gatesim

Every other check passed or did not apply. The static drop on the new grid
is 1.45% (10.2 mV) on VDD and 1.39% (9.7 mV) on VSS, with the supplies held
ideal over the 68 and 69 M9 pin shapes, so the own estimate (1.54% and
1.53%) read high by 0.1 point. The electrical check finds every switching port
buffered. Both rows were taken out of ``signoff/pending``. ``gatesim`` failed
only ``reset_min`` on the final netlist, as recorded for r06, and passes
24 of 24 on r08's netlists since the testbench change. Sign-off reads the
worst setup slack at +15.2 ps and the worst hold slack at +1.65 ps, against
+11.4 and +8.5 ps in the flow, so the flow's hold figure is about 7 ps
optimistic. ``drc`` ran on 145 windows of the GDS for about 50 minutes and found nothing. The
timing audit behind ``sdc``, ``constrained`` and ``exceptions`` took most of
the last hour, one scene a session. The run's figures are in
``runs/signoff.csv``.

