r09: tree drivers sized for the clock slew limit
================================================

Run r09 is the flow from synthesis to GDS and the hand-off views at
``c914128``, which sizes up the clock tree's drivers after the tree is built.
Nothing else changed from r08, and the placement was the same to the byte.
The run was made twice, once from the r08 build folder and once from a clean
clone of ``6c5d397``, and the two filled databases are identical.

Cause
-----

r08 left 31 clock pins over the constraints' 60 ps at the slow corner, every
one of them on the net of one of two level-six tree buffers. The extracted
r08 database gave, per driver:

======================== ========== ===== ========= ========== ==============
driver                   cell       loads spread    driver out worst load
======================== ========== ===== ========= ========== ==============
``clkbuf_6_5__f``        BUFx8      15    91.9 um   67.8 ps    73.0 ps
``clkbuf_6_2__f``        BUFx6f     14    74.6 um   64.6 ps    66.6 ps
``clkbuf_6_11__f``       BUFx8      13    57.4 um   56.4 ps    58.5 ps
======================== ========== ===== ========= ========== ==============

The output slew of the driver itself was most of the figure, so the fault was
the driver's strength, not the wire between its loads. The tree builder sizes
its buffers against its own slew target, which lies above the constraints'
limit. The placement estimate of the tree step (M5 wires) read the same two
nets at 68.8 and 64.4 ps, within 4 ps of the extracted figure, so the miss can
be seen and mended at the tree step. Other nets read up to 9 ps higher in the
estimate than after extraction (``clkbuf_leaf_10``: 58.9 against 50.2 ps).

The first attempt (r07), a 50 um bound on the tree's wires, had raised the
rx insertion delay to 410 ps and the slew misses to 43.

Fix
---

After the memory clock buffers are placed, each tree buffer whose output or
loads read over 50 ps at the slow corner in the placement estimate is sized
up one step (BUFx4f, BUFx6f, BUFx8, BUFx12f, BUFx16f), and the nets are read
again. The tree step logged::

   clock tree: sizing round 1, 23 drivers sized up
   clock tree: sizing round 2, 3 drivers sized up
   clock tree: sizing round 3, 0 drivers sized up

Results
-------

``make check-clocks`` on the final database::

   rx     func     slow      19913    312.5    336.0    360.7    48.2    43.2  pass
   host   shift    slow       3282    344.2    348.8    354.1     9.9     8.0  pass
   reg    shift    slow        316    331.4    333.9    342.7    11.3     9.8  pass
   func     slow       25174       60     57.4      0  pass
           57.4 ps  clkbuf_6_0_0__026839_/A (BUFx4f_ASAP7_75t_SL)

=================================== ============ ============
figure                              r08          r09
=================================== ============ ============
clock pins over 60 ps (SS)          31           0
worst clock pin slew (SS)           73.0 ps      57.4 ps
rx skew (SS)                        37.5 ps      48.2 ps
rx insertion, worst                 362.7 ps     360.7 ps
host insertion, worst (shift)       361.5 ps     354.1 ps
global route overflow (edges)       103          117
setup WNS after fill (SS)           +11.4 ps     +1.7 ps
hold WNS (FF)                       +8.5 ps      +8.1 ps
router markers                      0            0
utilization, routed                 68.49%       68.58%
SLVT share                          14.48%       14.37%
=================================== ============ ============

The stronger drivers bring their subtrees earlier, so the rx skew rose by
10.7 ps and stays 11.8 ps inside its limit. Setup after fill lost 9.7 ps of
margin. The worst paths at global route were the same class as in r08, the
write master's response inputs and the translation response into
``u_miss.response_data``. ``make route-check`` and
``make check-layout-figures`` pass. The worst clock pin is now an input of
a BUFx4f at level six whose net read just under 50 ps in the estimate, which
leaves 2.6 ps to the limit after extraction.
