r13: frozen pins, spare cells and setup margin
==============================================

Run r13 is the flow from synthesis to GDS and the hand-off views of release
1.2. It is built to be the base of later metal-only changes: the signal pins
come from the frozen pin file of release 1.1, 104 groups of spare cells stand
on a 16 um grid, and the revision byte of ``ID`` is driven by tie cells with a
spare tie of the other value beside each. Its layout files are those of
``5893983``. The commits after it change only checks and documents.

Setup margin
------------

Release 1.1 signed off at +3.7 ps of setup slack, with three classes of paths
within 10 ps. Each was mended at its cause:

* ``m_axi_bid`` into ``u_axi_wr.u_rsp_fifo.slots`` (+3.7 to +6.9 ps): the B
  channel's inputs now land in a port register, and the match with the 64 open
  bursts runs in the next cycle (``c9d03e6``). The plan and the design review
  (T1 to T4) take the extra cycle into account.
* ``xlt_rsp_valid`` into ``u_miss.response_data`` (+7.3 ps): the 62-bit
  response register loads in every cycle, since it is read only while
  ``response_held`` is set, so the valid input no longer drives its enables
  (``5bc52a3``).
* The parking buffer's read into ``u_miss.replay_beat_data`` (+4.2 ps): the
  tree, global-route and fill stages now repair setup to a 12 ps margin
  (``658cd61``). The replay register keeps its guide in the south wall's gap,
  because the replay's way on to the ingress registers is the longer one.

The same paths at SS in ``func``, timed on the sign-off's extracted wires in a
layout session:

=================================================== ============= ============
path                                                release 1.1   r13
=================================================== ============= ============
``m_axi_b*`` into the write master                  +3.7 ps       +316.7 ps
response FIFO slots (now from the port register)    +3.7 ps       +109.7 ps
``xlt_rsp_data`` into ``u_miss.response_data``      +7.3 ps       +426.7 ps
``xlt_rsp_valid`` into ``u_miss.response_held``     +7.3 ps       +441.9 ps
parking buffer into ``u_miss.replay_beat_data``     +4.2 ps       +22.2 ps
=================================================== ============= ============

At global routing the replay path read -20.2 ps on ``replay_beat_data[244]``,
whose 48 um connection from ``g_bank[0].g_half[1]`` took a 262 um route
around the congested pin channels of the parking buffer (43 overflowed edges,
against 29 on r12). Detailed routing and the fill stage's repair brought it to
+31.3 ps. The worst setup path of the block is now an ingress input,
``s_axis_tdata[98]`` into ``u_ingress.held_blocks[3]``, at +13.5 ps.

Failures on the way
-------------------

* The first placement failed on the density of the replay guide (GPL-0301,
  257%). With the register controller placed 14 um higher, the guide was
  pushed above two delay-line guides into the translation cache wall. The
  guide now comes first and steps above every region until it is clear.
* A sign-off run of the frozen check alone on the first full layout failed in
  the netlist reader: each spare tie and its net had the same name
  (``spare_01_03_tie``). The nets now end in ``_net`` (``5893983``), and r13
  was run again from placement. The same check run on that first layout, with
  the net names changed in a copy of its DEF, passed ``size``, ``structure``,
  ``equiv``, ``rtl``, ``crossings`` and ``frozen``.
* The sign-off command refuses ``--release`` together with ``--record``
  ("CI and releases compare figures with the record; write it in a run of your
  own"), so the release run's first start ended at once. The project's own
  checks of that start failed twice on the spare flops: the clock check counted
  their tied clock pins as clocked outside the trees, and the scan check
  counted the 208 spare scan flops as unchained. Both checks now pass over
  names starting with ``spare_`` (``8d85087``, ``6ddc2e2``), and their damaged
  twins still fail.

Results
-------

==================================== ======================== ========================
figure                               r12 (release 1.1)        r13
==================================== ======================== ========================
cells at synthesis                   101,824                  101,035
cells after routing (taps, fillers   121,049                  121,077
and decaps aside)
utilization after routing            68.51%                   68.65%
SLVT share                           13.41%                   10.52%
global route overflow                29 edges                 43 edges
router DRC markers                   0                        0
flow setup / hold after fill         +2.2 / +6.7 ps           +14.2 / +5.5 ps
rx skew (``func``, SS)               39.1 ps                  47.6 ps
worst insertion (SS)                 358.3 ps                 359.9 ps (rx, ``shift``)
worst clock pin slew (SS)            56.6 ps                  57.2 ps
spare cells                          none                     104 groups, 1,456 cells
                                                              and 8 revision ties,
                                                              200.2 um2
final DEF SHA-256                    ``16f1e779...``          ``9dfb935b...``
==================================== ======================== ========================

The final DEF of r13 has this SHA-256::

   9dfb935b8d9cc4b16eccb89fd33c375c9eed033e34ef0bf5a0959037b014fc76

``.ci/run`` on a clean clone of ``5893983``, with an empty build folder, built
the layout again from synthesis in 46 min (beside a sign-off run) and gave the
same final DEF. Its clock and scan checks failed on the spare flops as above;
with ``6ddc2e2`` they passed on that build.

Every signal pin matches the frozen pin file and lies in its port band (``make
check-pins``), and the sign-off's frozen check passes on pins and outline
against release 1.1 built again from its commit.

Excepted endpoints
------------------

The release run counted 89,000 excepted endpoints, where release 1.0 and
release 1.1 (r12) counted 88,982. The figure is exact: it is the sum of the
``covers`` rows of the exception audit reports at SS
(``timing/<mode>/SS/audit.tsv`` of the sign-off run), one row per exception
and mode with the number of endpoints that the exception reaches, so an
endpoint under two exceptions in one mode counts twice. It is neither rounded
nor capped.

======== ============= ============= ==========================================
mode     r12           r13           exceptions that changed
======== ============= ============= ==========================================
func     1,048         1,048         none
shift    4             4             none
capture  87,930        87,948        the two ``test_se`` lines of the capture
                                     constraints (section *scan enable*):
                                     23,529 to 23,538 each
total    88,982        89,000
======== ============= ============= ==========================================

The 18 are nine scan-enable pins counted once under each of the two
``test_se`` exceptions in ``capture``: the ``set_max_delay`` of 10 ns from
``test_se`` and the ``set_false_path -hold`` from ``test_se`` to ``rx_clk``
and ``host_clk``. The pins belong to the scan flops of the B channel's port
register in the write master (``c9d03e6``):
``u_axi_wr.response_valid``, ``u_axi_wr.response_code[1:0]`` and
``u_axi_wr.response_id[5:0]``. The same commit renamed two registers whose
pins were already counted (``u_axi_wr.bready`` is now
``u_axi_wr.response_ready``, and ``u_ingress.s_axis_tready`` is now
``u_ingress.port_ready``). The revision wrapper adds tie cells and no
register, and the spare flops are off the chains with their scan enables
tied, so neither adds an excepted endpoint. The comparison is of the
scan-enable pins listed in the capture audit reports of r12 and r13, by
register name.

No exception is new, and none of the 18 lies inside one clock: each starts at
the port ``test_se``, which is timed against ``scan_clk``, and ends at a scan
enable of a ``host_clk`` flop. They need no proof beyond the existing reason
of these two lines (``test_se`` falls at least one ``scan_clk`` period before a
trigger, *Clocking and resets*, section *Clock controllers*).

Record of the timing audits
---------------------------

The four figures of ``sdc``, ``constrained`` and ``exceptions`` were renewed
by a run of those three checks alone with ``--record`` on the r13 build
(``signoff run signoff/rpe.toml --only sdc,constrained,exceptions --record``,
ten cores, nothing else running), from a clean checkout of ``48abc97``. It
took 1 h 50 min, with at most 3.6 GB in one process::

   PASS  exceptions   3 of 3 items passed, 6581 s
   PASS  constrained  26 of 26 items passed, 6582 s
   PASS  sdc          32 of 32 items passed, 6584 s
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: timed_endpoints=1.7773e+05 exceptions=31 excepted_endpoints=89000 max_delays_ns=10.678

The excepted endpoints moved from 88,982 to 89,000 and the timed endpoints
from 177,670 to 177,733. The exceptions (31) and the longest bound
(10.678 ns) kept their values. With the 13 figures renewed before, every
figure of ``runs/signoff.csv`` now comes from a run on r13.

Release run
-----------

``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`` ran from a clean
checkout of ``6ddc2e2`` on the r13 build folder and rebuilt no stage. The
sign-off command took 2 h 14 min: 29 checks passed, 4 were not applicable,
and ``record`` failed on the wire length (1.527 against 1.453 m, 5.1% over)
and the excepted endpoints (89,000 against 88,982) of release 1.0's record.
Port skew at SS is 13.1 ps on ``rx_clk``, 4.3 ps on ``host_clk`` and 1.9 ps
on ``reg_clk``, and power 352.0 mW. Figures from its other checks: setup +13.5 ps and hold
+7.6 ps (``slack``), static drop 1.37% on VDD and 1.09% on VSS (``ir``),
``frozen`` 2 of 2 items against release 1.1 built again, ``drc`` 3 of 3 and
``lvs`` 7 of 7. The release notes keep its result.

The release run was repeated on ``be94692``, which holds the record renewed
on r13, from a clean checkout and with nothing else running. It rebuilt no
stage and ended in SIGNOFF PASS (30 checks passed; ``antenna``, ``rebuilt``,
``levels`` and ``faults`` not applicable) after 2 h 1 min, and the make
ended with status 0 after the project's own checks. ``record`` passed 19 of
19 items, and the final DEF kept the SHA-256 ``9dfb935b...`` of r13.
``make occ-sdf`` then passed on r13 at SS and FF, and its damaged twins
failed (*Clocking and resets*, section *Duty cycle*).
