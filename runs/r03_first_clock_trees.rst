r03 and r04: first clock trees and routes
=========================================

Both runs used the clock tree, global and detailed routing stages as they were
being written, on the working tree between ``f6c56c3`` and ``80d751d``, so
neither matches a commit exactly. Timing is at the slow corner (SS) for setup
and the fast corner (FF) for hold, in all three modes, with estimated
parasitics up to global routing and extracted ones after detailed routing.

r03: memory clocks on the leaf nets
-----------------------------------

The first tree took the 46 memory clock pins off their nets, built the trees
and then joined each pin to the leaf net whose driver stood nearest. The
builder's own figures for ``rx_clk`` were good (latency 303 to 322 ps, 19 ps
of skew at 19,920 sinks, 850 buffers), but several memories of a wall shared
one leaf buffer::

    18  172.3  482.4  142.7  432.3 ^ clkbuf_leaf_209__026839_/Y (BUFx4f_ASAP7_75t_SL)
              563.4  206.3  638.5 ^ u_xlate.g_bank[0].g_way[0].u_entry.u_ram/clk (fakeram_256x128)

With 480 ps of slew the translation cache was clocked 300 ps after its
neighbouring flops, setup into it failed by 89 ps and hold repair needed 8,150
buffers. Each memory clock pin now gets a buffer of its own at leaf depth (see
the *Clocking and resets* document, section *Clock trees*).

Global routing of r03 ended with 4,630 tracks of overflow against the
adjusted capacity, 3,828 of them on M6. Rerouting every net after repair made
the worst setup slack fall from -310 ps to -506 ps.

r04: own memory clock buffers and the first detailed route
----------------------------------------------------------

With the memory clock buffers, the kit's delay cells freed for hold repair and
a hold margin of 5 ps, the tree stage met setup (+0.4 ps) and hold (+5.3 ps)
with 4,087 hold buffers. Global routing with the M5 to M7 adjustment lowered
from 0.25 to 0.10 left 6 tracks of overflow, and repair rerouted only the nets
it touched:

===================== ============= ============= =========
global route          setup WNS     hold WNS      overflow
===================== ============= ============= =========
before repair         -282.0 ps     -4.7 ps       6
after repair          -86.0 ps      +7.5 ps       69
===================== ============= ============= =========

The overflow map put almost all of the congestion over the parking buffer
(x 160 to 280 um, y 0 to 60 um), horizontal, on M6. The six stages of the
payload delay line had been placed between x 99 and 345 um and y 1 and
90 um, that is largely in the parking buffer's pin channels, from where their
wires can only leave over the macros. The worst paths after repair were long
ones:

================================================ ============ ======== =========
path                                             slack (ps)   length   wire (ps)
================================================ ============ ======== =========
parking buffer read to ``replay_beat_data``       -86.0        47 um    257
``replay_beat_data`` to ``line_in_data``          -80.4        243 um   234
``line_out_head`` to parking buffer ``wd_in``     -56.2        68 um    174
================================================ ============ ======== =========

Detailed routing left 82 markers after six rounds, and repair on the
extracted wires could not keep a round, since every one added markers
(routed setup slack -161.6 ps, hold +6.3 ps). The markers were of three
kinds:

* M4 spacing and shorts where macros abut: back to back between pairs, and
  between the two rows of the key cache at y = 21.6 um.
* M5 spacing and shorts between pins on the north and south edges and the
  ends of the M5 straps, 5.4 um apart along the edge.
* Four M6 shorts among signal nets over the key cache and the parking buffer.

The next run leaves gaps between macros, keeps the pins off the straps, holds
the pin channels to 40% density in global placement and spreads the delay
line's stages in equal steps from the ingress registers to the crossing FIFO.
