r02: context count and the placement that met timing
====================================================

Commit ``645b21d``. Three changes since r01 mattered. The write-response path
from the B handshake to the context file fell from about five ``rx_clk``
cycles to two or three, the decision path was pipelined as r01 showed, and
the translation valid bits moved into the SRAM entries, which took the
translation cache from 22,465 to 9,735 cells in unit synthesis.

Context count
-------------

Synthesis of the same RTL at five context counts, and the testbench at each
(``signoff run signoff/rpe.toml --only bench`` on a copy with the count
changed):

========== ========= ============ ===================== ==================
contexts   cells     frame rate   small misaligned      bench
========== ========= ============ ===================== ==================
8          98,352    3.17         7.31                  fails (reset_host)
10         (not      2.00         4.60                  passes
           made)
12         100,063   2.00         3.73                  passes
16         101,418   2.00         2.46                  passes
24         105,424   2.00         2.46                  passes
32         110,955   2.00         2.46                  passes
========== ========= ============ ===================== ==================

Rates are ``rx_clk`` cycles per frame. No count in the accepted range reaches
85,000 cells. At 8 contexts a write response cannot return within
``2 * CONTEXTS`` cycles of its header at all, the aligned frame rate falls to
3.17, and the ``reset_host`` run fails with a write burst that belongs to no
frame. That failure was seen only at 8 contexts and is listed as open. Below
16, small misaligned frames are bound by the contexts instead of the host bus.
``CONTEXTS`` is 16.

Placement
---------

``make place reports`` from the same commit. The core is 371.52 by 185.76 um,
67.4% taken after placement, with the outline sized at 63%. SLVT cells are
11.9% of the placed cells.

============ ======== ========= ========================================================
clock        mode     WNS (ps)  worst path
============ ======== ========= ========================================================
``rx_clk``   func     +50.2     ``u_miss.replay_index`` to ``u_miss.head_leave_next``
``rx_clk``   capture  +50.2     the same
``host_clk`` func     +33.6     ``m_axi_bid`` to the response FIFO
``host_clk`` capture  +33.6     the same
============ ======== ========= ========================================================

No endpoint fails in either mode. Clocks are ideal at this stage, so skew,
insertion delay and hold are not judged yet. The floorplan check passed all
eight checks (chains: 75 on ``rx_clk`` for 19,913 flops, 13 on ``host_clk``
for 3,282 flops, 2 on ``reg_clk`` for 316 flops).
