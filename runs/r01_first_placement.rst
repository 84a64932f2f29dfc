r01: first full-size placement
==============================

Commit ``a61fac0``, ``make place reports`` from a clean build folder with
``CONTEXTS`` at 32 and 90 scan ports. Synthesis gave 116,522 cells (25,542
registers: 22,647 on ``rx_clk``, 2,565 on ``host_clk``, 316 on ``reg_clk``).
The core came out at 381.89 by 190.08 um, with 67.4% of it taken after
placement. Chains: 79 on ``rx_clk``, 9 on ``host_clk`` and 2 on ``reg_clk``,
none over 300 flops. The floorplan check passed all eight of its checks, and
its deliberate failure (``--break all``) failed five. The placed netlist was
proved equal to the RTL in functional mode.

``host_clk`` met timing in ``func`` and ``capture``. ``rx_clk`` missed by
136 ps over 880 endpoints:

==================================== ============ =========
start and end                        worst (ps)   endpoints
==================================== ============ =========
``u_miss`` to ``u_miss``             -136.2       703
``u_key_check`` to ``u_key_check``   -105.6       13
``u_decide`` to ``u_decide``         -105.5       6
``u_miss`` to ``u_xlate``            -97.8        3
``s_axis_tvalid`` to ``u_ingress``   -91.2        21
``u_ctx_file`` to ``u_miss``         -84.2        2
``u_ingress`` to ``u_ingress``       -82.6        3
``u_miss`` to ``u_ingress``          -72.0        14
==================================== ============ =========

The worst path runs 38 levels from the replay scheduler's list pick
(``replay_list``) to the list bookkeeping (``list_written``). The other misses
are unregistered module outputs across the floorplan and wide selects ahead of
64-bit compares. The cell count is 37% over the planned 85,000: the
translation valid bits (2,048 flops) and the fault-queue record links (2,048
flops) sit in flops with 256-way read muxes.

The fixes that followed pipelined the list pick and the decision and key
compare stages, registered the outputs that cross the floorplan, and moved
the translation valid bits into the SRAM entries (run r02). The record links
stayed in flops: moving them into the fault-queue macros needs a
read-modify-write on a port that a queue pair parking every frame already
fills.

The early sign-off on this DEF failed two constraint items (triggers timed for
setup in shift with hold cut, and the PLL clocks reaching the controllers'
leg gates in shift with no limits), which the next commit fixed.
