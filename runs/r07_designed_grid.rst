r07: the designed power grid, port buffers and a longer-reach clock tree
=========================================================================

Run r07 is the first layout with the power grid of the floorplan document
(section Power grid), a buffer at every switching port and a clock tree built
with a bound of 50 um on its unbuffered wires. It ran from the r06 netlist
(the RTL is unchanged) on a working tree after ``dc7e758``, to routing and
fill.

Static drop
-----------

The sign-off run of r06 read 97.4 mV (13.9%) on VDD and 77.9 mV (11.1%) on
VSS, both at the register files of the crossing FIFO. The drop was split by
level with the project's own estimate (``make ir-split``): the router's
supply analysis on the r06 layout with the workload's instance powers, the
levels taken as ideal conductors one after another from the M9 pins down.
The estimate reads higher than sign-off at the same register file (121.6 mV
against 97.4 mV)::

   level        worst (register file)   worst cell   median cell   (mV)
   M8, V8, V7           2.5                 2.5          1.5
   M7                  50.9                52.2         14.5
   V6                   8.2                 4.3          0.5
   M6, V5               6.9                 0.9          0.5
   M5                  36.1                 0.0          0.3
   V2 to V4, rails      6.4                 0.6          0.3

The one-track M7 straps, 10.75 um apart and fed from M8 straps 21.6 um apart,
carried 42% of the worst drop and 86% of the worst cell's, which confirms the
estimate from the grid's settings. The second cause, which that estimate had
not named, is the register files' single M5 strap pair: each register file
draws 12 mA (7.35 mW from its Liberty view and 1.0 mW from the
specification), 117 uA/um2 against 7.2 uA/um2 for the die.

The new grid puts M8 over M6 at 5.4 um with four-cut stacks on short M7
landings, M9 at 5.4 um, and its own M5 straps and landings over each memory,
densest over the register files. On the r06 placement the estimate reads
11.4 mV (1.63%) on VDD and 9.3 mV (1.33%) on VSS. The worst point moved to a
pin channel of the key cache, where the rails and the stacks from M2 to M5
carry 8.5 mV of the 11.4. A denser M7 landing pitch (2.688 um) gave 1.59%
and a denser M5 pitch (2.7 um) 1.50%, so neither was kept.

Global routing took the new grid with 48 gcell edges over the adjusted
capacity (all with free tracks) and M7 at 24% use, as r06 did.

Port buffers
------------

Every switching port now meets one buffer (``BUFx4_ASAP7_75t_L``) placed at
its pin and held in its interface's port band, and ``test_mode``, which is
constant in the placement mode, gets its own. 1,264 buffers were inserted; the
ports left without one are the four clocks and the inputs that nothing reads.
The buffer cost the input paths of the write master's response channel their
margin: after global routing and repair, setup missed by 7.4 ps at SS in
``capture``, all 16 failing endpoints from ``m_axi_bid`` to the response FIFO,
through 7 gates and 6 buffers over 92 um. After detailed routing and repair
the worst setup slack was -0.5 ps and hold +7.8 ps.

A trial from the same tree with the port buffer in SLVT
(``BUFx4f_ASAP7_75t_SL``, run on the r07 grid) met setup at global routing
with +2.6 ps and hold with +6.7 ps, so r08 takes that cell.

Clock tree
----------

The tree was built with ``-distance_between_buffers 50``, to buffer the
138 um nets above the leaf buffers whose inputs missed the 60 ps slew limit
in r06. It made things worse, as ``make check-clocks`` on the filled layout
shows::

   rx     func     slow      19913    373.3    384.3    410.0    36.7    34.3  FAIL
   host   shift    slow       3282    437.7    441.4    444.6     6.9     5.6  FAIL
   shift slow: 43 clock pins over the slew limit, worst clkbuf_leaf_596__026839_/A at 82.5 ps against 60

The insertion delay of ``rx_clk`` rose from 353.9 to 410.0 ps and the scan
clock's from 334.9 to 455.5 ps, over the 380 ps limit, while the slew misses
stayed (43 pins, worst 82.5 ps). The option is taken out again for r08, and
the slew misses stay open.

Routing
-------

Detailed routing left 142 markers, all on the supply wires of the new grid:
69 outside the die (M6 and M8 enclosures of vias on an M7 landing at the
west edge, x = 0.016 um), 31 minimum-area markers on M7 landings clipped at a
memory's edge, and 42 end-of-line markers where a memory's landing and the
core's met end to end on one track. For r08 the first landing stands one
track period in from the west edge, the landings of the core and of the
memories on one track are merged, and no landing is shorter than 0.1 um.

======================================= =================== ===================
figure                                  r06                 r07
======================================= =================== ===================
static drop, own estimate, VDD          121.6 mV            11.4 mV (r06 cells)
setup WNS at global route, after repair +4.3 ps             -7.4 ps
setup WNS after fill (SS)               +11.2 ps            -0.5 ps
router markers                          0                   142 (supply wires)
rx insertion, slow corner               353.9 ps            410.0 ps
clock pins over 60 ps slew (SS)         41                  43
======================================= =================== ===================

Not run on r07: the final stage, the sign-off and the netlist checks.
