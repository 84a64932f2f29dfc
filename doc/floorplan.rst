Rhyolite-RPE floorplan and clocking
===================================

The block is a rectangle twice as wide as tall. The memories stand as walls on
its north and south edges, in mirrored pairs whose pins face each other across
a shared channel, and the logic fills the centre band between the walls. Data
enters on the west edge, passes the key and translation checks between the two
western walls, moves east along the delay line and the aligner, and leaves
through the crossing FIFO column and the AXI master at the east edge. The
figures below are those of run r06 (commit ``c67c66b``), routed to GDS.

Outline
-------

The core was sized from the synthesized cells of the frozen RTL and the
macros, both taken from their LEF outlines, so that they fill 63% of it, and
is now fixed at that size in the settings. The LEF outlines give the
macros 29,027 um2, 849 um2 more than their Liberty areas.

==================================== ===========================================
figure                               value
==================================== ===========================================
standard cells (synthesis)           14,526 um2
macros (38)                          29,027 um2
core area at 63%                     69,014 um2
height (sqrt(area / 2), in steps     185.76 um (86 steps)
of 2.16 um)
width (area / height, in steps of    371.52 um (215 steps)
1.728 um)
utilization at the floorplan         63.1% (cells and macros)
utilization after routing            68.4% (cells, taps, clock and repair
                                     buffers and macros; fillers aside)
==================================== ===========================================

The height step of 2.16 um is the least common multiple of the row height
(0.27 um) and the M4 pitch (0.048 um), so that the pins of a macro that stands
on the north wall lie on M4 tracks as they do on the south wall. The width step
of 1.728 um is the least common multiple of the site width (0.054 um) and the
period of the M7 track pattern (0.192 um). The die and the core are the same
rectangle.

Macros
------

Every fakeram has all its pins on its west edge on M4. A pair stands as a
mirrored macro (MY) and an upright one (R0) with a pin channel of 6.03 um
between them, so both pin columns open into one channel. Pairs stand back to
back, and each wall is flush with the core edge. Macros are found by master
name and instance name: the translation cache is every ``fakeram_256x128``
under ``u_xlate``, the parking buffer every other ``fakeram_256x128``.

====================== ======================= ============== ==================================
group                  macros                  place          x range (um)
====================== ======================= ============== ==================================
translation cache      8 ``fakeram_256x128``   north wall     0 to 159.28, pins open south
                       (16.72 x 84.0 um)
key cache              12 ``fakeram7_128x64``  south wall,    0 to 119.34, pins open north
                       (16.72 x 21.6 um)       two rows
parking buffer         8 ``fakeram_256x128``   south wall     161.28 to 320.56, pins open north
fault queue            2 ``fakeram_256x64``    north wall     199.63 to 239.10, pins open south
                       (16.72 x 42.0 um)
crossing FIFO          8 ``fakeregfile_32x46`` column         332.59 to 338.67, y 25.68 to
                       (6.08 x 16.8 um)                       160.08, pins face west
====================== ======================= ============== ==================================

Pairs along a wall stand 0.432 um apart, and the upper row of the key cache
stands 2.16 um above the lower one. Abutting macros put their M4 supply bars
and pin shapes within the spacing rules of each other, which the router
reported as spacing faults and shorts at every joint.

The parking buffer starts 2 um east of the translation cache's end, so no x
position has 84 um macros on both walls. The fault queue starts a quarter of the
way from the translation cache's end to the parking buffer's end, which leaves
the north edge between them to the agent's pins. The FIFO column stands 12 um
east of the parking buffer and is centred in height.

Channels and keep-outs
----------------------

Rows are cut back 1 um from every macro edge, which keeps cells out of that
halo and leaves a 4 um strip of rows in each pin channel for the hold buffers
at the macro pins. Each row piece gets a tap cell at both ends. While the
placer spreads the cells, each pin channel is held to 40% density, because a
cell in a channel reaches the rest of the core only over the macros, on M6
and M7.

Two parts of the datapath are guided to regions of their own, 40 um wide and
24 um tall, just clear of the south wall:

* The six stages of the payload delay line (``u_place.g_line[k]``) stand in
  equal steps from the ingress registers to the crossing FIFO column, so that
  no hop of the 256-bit line crosses the core. Left to itself the placer put
  them into the parking buffer's pin channels.
* The replay beat register (``u_miss.replay_beat_data``) stands in the gap
  of the south wall between the key cache and the parking buffer, which
  splits the replay's way back to the ingress registers into two hops.

The guides are set before the first spread, so that the scan chains are
stitched from the cells' final neighbourhood, and are made again once the
controllers have their regions, moving up where they meet one.

=========================================== ==============
channel                                     size
=========================================== ==============
pin channel of a pair                       6.03 um wide
centre band, west (key cache to             56.4 um tall
translation cache)
centre band, under the fault queue          59.8 um tall
centre band, east of the fault queue        101.8 um tall
south wall gap (key cache to parking        41.9 um wide
buffer)
FIFO column to parking buffer               12.0 um wide
east strip (FIFO column to east edge)       32.9 um wide
=========================================== ==============

Pins
----

Every signal pin keeps the shape, layer and place that it has in release 1.1,
and the floorplan reads them from the frozen pin file
(``floorplan/pins_release_1_1.def``, written by ``scripts/freeze_pins.py`` from
the final layout of run r12). A change to any pin is a change of the abstract
and is named in the release notes. Pins on the west and east edges are on M4,
pins on the north and south edges on M5, which passes over the macros. The
core grid's M5 straps run to the north and south edges, and pins there stand
0.1 um clear of each strap pair. The ranges below are the rule that the pin
check (``make check-pins``) holds every pin to. The registers next to each interface's ports
(those that a port reaches through at most three gates) are held in a band of
24 um along the pins' edge, so that each port's budget is spent on the wire to
its pin. Every switching port meets one buffer (``BUFx4f_ASAP7_75t_SL``),
placed at its pin and held in the same band, so that the neighbouring block
sees one known load and the wire inside the block is driven. ``test_mode`` is
constant in the placement mode and gets its buffer by hand. The buffers are
kept from later repair, which could otherwise remove them. An LVT buffer cost
the write master's response inputs their margin (run r07), hence SLVT.

======== ========================================== ========================= ===================
edge     ports                                      range (um)                port registers
======== ========================================== ========================= ===================
west     ``s_axis_*``                               y 47.4 to 99.7, between   561
                                                    the macro walls
north    ``xlt_*``, ``cpl_*``                       x 161.3 to 222.3          260
east     ``m_axi_*``                                whole edge                450
south    ``csr_*``, ``test_mode``, ``test_se``,     x 121.4 to 157.7, the     307
         ``test_trig_*``                            gap in the south wall
south    ``test_si[k]`` and ``test_so[k]``          pairs spread along the
                                                    edge outside the gap
south    clocks and resets                          below their controllers
======== ========================================== ========================= ===================

The ranges follow from the walls, each kept 2 um (twice the halo) clear of a
macro. The ingress range runs from the key cache's upper row, whose top
stands at 2 x 21.6 + 2.16 = 45.36 um, to the translation cache's foot at
185.76 - 84.0 = 101.76 um, which gives 47.36 to 99.76 um. The agent range
starts at 161.28 um, 2 um east of the translation cache, and may run to
237.10 um, 2 um short of the fault queue's east end. The register port and
the test controls take the south wall's gap, 121.34 to 159.28 um. Pins stand
at least two tracks (0.096 um) apart, so the ingress range has room for about
545 pins against its 355 ports and the east edge for about 1,935 against 393.
On the north and south edges the stretches kept clear of the straps take part
of each range, and in run r08 the agent's 326 pins end at x = 222.3 um and
the gap's pins at x = 159.2 um.

The band's depth bounds the wire from a pin to its port register. The block's
share of a port path is what the outside delay and the setup uncertainty leave
of the period (the *Rhyolite-RPE integration notes*, section *Port budgets*),
and the smallest is the agent's 318 ps. A wire across the whole 24 um costs
about 24 ps at the rate of the replay wire of run r04 (243 um for 234 ps),
under a tenth of that share, which leaves the rest to the port buffer, the
three gates and the register.

Routing and the M7 reservation
------------------------------

Signals route on M2 to M7 (M1 holds the cells' pins and rails), clock nets on
M5 to M7. The top keeps every third M7 track for buses that cross the block, so
the block's M7 has two track patterns, each with a pitch of 0.192 um, at
x = 0.016 + 0.192k and x = 0.080 + 0.192k. The third pattern,
x = 0.144 + 0.192k, holds nothing of the block.

Power grid
----------

The grid is sized for the workload's power of 350 mW at the typical corner
(sign-off power of run r06, memories' own figures included), of which 182 mW
is drawn inside the 38 memories. Over the 69,014 um2 of the die that is
7.2 uA/um2 on average, but the cells reach about 10 uA/um2 in a 10 um window
and each register file of the crossing FIFO draws 12 mA over its 102 um2
(117 uA/um2). The drop must stay under 2% of 0.7 V (14 mV) on each net, fed
over the M9 straps, which are the block's supply pins.

=========== ====================== ============ ===============================
layer       width (um)             pitch (um)   use
=========== ====================== ============ ===============================
M1, M2      0.018                  0.54         rails along the rows
M5          0.12                   5.4          straps, vertical
M6          0.288                  5.4          straps, horizontal, ground and
                                                power 2.7 um apart
M7          0.032 (one track)      5.376        landings of the stacks from M6
                                                to M8 only, on kept tracks
M8          1.6                    5.4          straps, horizontal, each over the
                                                M6 strap of its net
M9          1.6                    5.4          straps, vertical, block pins
=========== ====================== ============ ===============================

M6 and M8 both run east to west, and each M8 strap lies centred over the M6
strap of its own net, so that the two meet through a stack of four V6 cuts, a
short M7 landing and four V7 cuts wherever an M7 strap crosses them. The M7
straps are drawn on the kept tracks (ground on the first pattern, power on the
second) and then cut back to those landings, so M7 holds no supply wire between
the M6 and M8 pairs and the reserved pattern holds none at all. Landings of the
core and of a memory on one track are merged, no landing is shorter than
0.1 um (the minimum area of M7), and the first stands one track period in from
the west edge, where the vias' enclosures would leave the die. Each landing is
1.6 um long, the width of the M8 strap, because the V7 array spans the whole
overlap. Over the macros the landings stand denser: every period of the track
pattern over a register file, every eighth over the other memories. The
memories' supply pins are M4 bars across the whole macro, reached by their own
M5 straps inside the outline (0.216 um wide, every 1.08 um over a register
file and every 2.16 um over the other memories), which join the core's M6
straps. Taps stand every 25 um along each row (the limit is 30 um).

The budget below is the drop that each level adds at the worst point of the
block, computed from the M9 pins downwards by taking the levels above as ideal
conductors, one after another, with the workload's instance powers of run r06
placed on the r06 layout. The same split of the r06 grid shows where its drop
came from: the one-track M7 straps 10.75 um apart, fed from M8 straps 21.6 um
apart, and the register files' single M5 strap pair.

=============== ============== ============== ============== ==============
level           r06 grid,      r06 grid,      new grid,      new grid,
                register file  worst cell     register file  worst cell
                (mV)           (mV)           (mV)           (mV)
=============== ============== ============== ============== ==============
M8, V8          1.1            1.2            0.3            0.1
V7              1.4            1.3            0.3            0.3
M7              50.9           52.2           1.5            1.3
V6              8.2            4.3            0.5            0.3
M6, V5          6.9            0.9            0.5            0.2
M5              36.1           0.0            4.4            0.4
V2 to V4        6.4            0.4            0.2            2.8
M1, M2, V1      0.0            0.2            0.0            5.8
total           121.6          60.5           8.0            11.4
=============== ============== ============== ============== ==============

The estimate is the project's own (``make ir-estimate``): the router's supply
analysis on the kit's sheet and via resistances, with M8 and M9 at M7's sheet
resistance. On the r06 grid it read 121.6 mV where the sign-off run read
97.4 mV at the same register file, so it errs on the high side. The worst
point of the new grid lies in a pin channel of the key cache, where the rows
end 4 um from the last M5 strap and the rails carry the current of the memory
clock buffers and the hold buffers there. Further straps in the channels would
take M5 tracks from the macro pins, so they are left out.

Clocking
--------

Each fast domain is clocked through its controller and the register domain
through its clock mux. After the first timing-driven placement each controller
is held in a 10 um region above its clock pin, at the mean height of its
domain's flops. The clock pins stand where release 1.1 put them, below the
centroids of that release. ``scan_clk`` enters 2 um beside ``rx_clk``, since
it feeds all three and the ``rx_clk`` tree is the deepest.

============== ================ ================= ============== =========
domain         controller       centroid (um)     clock pin      flops
============== ================ ================= ============== =========
``rx_clk``     ``u_occ_rx``     201.5, 110.7      ``rx_clk``,    20,004
                                                  ``scan_clk``
``host_clk``   ``u_occ_host``   353.5, 54.9       ``host_clk``   3,292
register       ``u_reg_mux``    113.3, 64.0       ``reg_clk``    316
============== ================ ================= ============== =========

The flop counts are those of run r17. The controllers' own 14 flops run on
the PLL clocks and stay plain.

Scan
----

After the floorplan, every plain flop but the controllers' becomes the scan
flop of the same size and flavour under the same name (``DFFHQNx*`` to
``SDFHx*``, both storing the complement), with its enable on ``test_se``. After
the first global placement the flops of each domain, found by walking its clock
from the controller output, are cut into strips by x, one strip a chain. Each
chain runs up the west half of its strip and down the east half, so both ends
are near its pair of scan pins. A chain never ends on a synchronizer stage
that feeds another stage, which for a vector synchronizer is every bit of its
first stage, because the output of such a stage must feed the next stage
alone. ``SDFH`` passes its complement, so data inverts at every flop of
a chain. The chains of run r17:

========== ======== ============ =================
domain     flops    chains       longest chain
========== ======== ============ =================
rx         20,004   75           267
host       3,292    13           254
register   316      2            158
========== ======== ============ =================

The 90 scan ports (``SCAN_CHAINS`` = 90) are shared out so that every domain
has the chains that it needs at 300 flops, and the spare ones shorten the
longest chains.

Spare cells
-----------

A metal-only change needs gates and flops within reach of the logic that it
mends. After the last timing-driven placement a group of spare cells is
placed on every point of a 16 um grid that is clear of the macros with their
halos and pin channels, the port bands and the controllers' regions, each
kept 3 um away. A point in a keep-out takes the nearest clear place along its
row within half a pitch, and is dropped where there is none. The groups are
legalized with the rest of the cells and then fixed, and the gates are kept
from repair, buffering and resizing. The flops are left free of that mark,
since it stops the clock tree builder, and stay out of the clock trees and
the scan chains until a change uses them, so the floorplan check leaves them
out of its chain rule and the clock check out of its tree rule. Every input of a group is tied low
by the group's own tie cell, and every output is open.

============================== ======= ========================================
cell                           count   use
============================== ======= ========================================
``TIELOx1_ASAP7_75t_L``        1       ties the group's inputs
``NAND2x1_ASAP7_75t_L``        2
``NOR2x1_ASAP7_75t_L``         2
``INVx2_ASAP7_75t_L``          2
``BUFx2_ASAP7_75t_L``          1
``AO22x1_ASAP7_75t_L``         1       a multiplexer with one of the
                                       inverters, since the library has none
``AO21x1_ASAP7_75t_L``         1
``OA21x2_ASAP7_75t_L``         1
``SDFHx1_ASAP7_75t_L``         2       the design's scan flop
``DFFHQNx1_ASAP7_75t_L``       1       the design's plain flop (controllers)
============================== ======= ========================================

A group is 7.13 um of one row, 1.93 um2. The routed cell area of release 1.1
is about 18,250 um2, so the usual 1% is about 95 groups. The 16 um grid has
253 points, and 104 of them keep a group (200.2 um2, about 1.1%). Measured
to the nearest group's centre along x and y, half of the registers lie within
8.8 um of one, 90% within 23 um and 99% within 57 um. The farthest are the
translation cache's fill registers in the pin channels of the north wall, up
to 109 um away. Groups are named ``spare_<column>_<row>_<cell>_<index>``, so
``spare_*`` finds them all.

The revision byte of ``ID`` comes from eight tie cells (``u_csr.u_revision``).
Each is fixed where placement put it, beside a spare tie of the other value
(``spare_revision_<bit>``), so a metal change moves a bit's load from one tie
to the other.

Checks
------

``scripts/check_floorplan.py`` holds a placed layout to the figures of this
document and to the settings of the flow: outline and utilization, keep-outs,
the macro walls and their orientation, pin edges, routing layers, the reserved
M7 tracks and the scan chains (one domain each, at most 300 flops, no end on a
synchronizer's first stage, every scan flop on one chain). ``make
check-floorplan-fails`` runs it on the same layout damaged in all these ways,
and passes only if the check fails.
