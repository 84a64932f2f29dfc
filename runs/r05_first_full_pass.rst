r05 and r06: first full pass to GDS
===================================

r05 ran the flow of ``9334bd3`` from synthesis to GDS, r06 that of
``c67c66b``, which differs from it in one RTL change (the write master's
free-slot search) and in the reports. Setup is at the slow corner (SS) and
hold at the fast one (FF), in all three modes, on extracted wires after
detailed routing.

r05: the floorplan faults mended
--------------------------------

With the macros apart, the pins clear of the edge straps, the pin channels
held to 40% density and the datapath guides set before the scan stitch,
global routing started with 128 tracks of overflow against the adjusted
capacity, all with free tracks, and detailed routing left no marker. Timing
after each stage:

=============================== ============ ==========
stage                           setup WNS    hold WNS
=============================== ============ ==========
clock tree, after repair        +0.4 ps      +5.5 ps
global route, before repair     -81.5 ps     -40.8 ps
global route, after repair      -50.5 ps     +5.0 ps
detailed route                  -154.0 ps    -0.5 ps
after repair on extracted wires -148.2 ps    +5.1 ps
=============================== ============ ==========

The route check found 206 failing setup endpoints in ``func`` and
``capture`` and hold met everywhere. The worst
path ran from ``u_axi_wr.open_valid[63]`` to ``spare_slot[0]`` through a
ripple of 19 gates, the search for the lowest free entry of the 64-entry
open-burst table::

      153.1  348.1 ^ u_axi_wr.open_valid[63]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
       ...   (17 gates OA331 and AO331 in a chain)
       16.0 1119.9 ^ remap43006/Y (OAI21x1_ASAP7_75t_SL)
             -148.2   slack (VIOLATED)

The RTL wrote the search as a loop over all 64 entries, which synthesis built
as that chain. It now takes the lowest set bit within each group of eight and
then the lowest group, the encoder that the context file already used.

A whole sign-off run on r05 was stopped after the checks below, to start one
on r06; it showed three gaps in the configuration, mended before r06's run:

============== ============================================================
check          result on r05
============== ============================================================
structure      96 unread input bits without an entry (reserved fields and
               address bits that the interface ignores)
crossings      753 crossings without an entry
equiv          the scan flops and chains, which the synthesized netlist
               lacks, without an ``[[inserted]]`` entry
placement,     pass
grid, lvs,
coverage,
power
============== ============================================================

r06: timing met after routing
-----------------------------

=============================== ============ ==========
stage                           setup WNS    hold WNS
=============================== ============ ==========
clock tree, after repair        +0.5 ps      +5.3 ps
global route, before repair     -51.1 ps     -4.5 ps
global route, after repair      +4.3 ps      +8.1 ps
detailed route                  +11.2 ps     +4.6 ps
after repair on extracted wires +11.2 ps     +8.0 ps
=============================== ============ ==========

Global routing left 41 tracks of overflow against the adjusted capacity
after repair, all with free tracks, and detailed routing no marker. Hold
repair added 2,849 cells at the tree and 3,031 at global routing; 6,054 of
the 6,086 hold cells in the final layout are the kit's delay cells. The route check passed in every scene, with no untimed
endpoint but the 96 input bits that reach no cell.

The clock check on the final layout, one mode and corner a session:

======== ============== ============== =================
domain   skew (worst)   insertion      memory clock pins
                        (worst)
======== ============== ============== =================
rx       41.8 ps        353.9 ps       268 to 352 ps
host     12.6 ps        332.2 ps       164 to 326 ps
reg      6.8 ps         334.9 ps       none
======== ============== ============== =================

Skew and insertion are within 60 ps and 380 ps in every mode and corner; the
worst insertion is in ``shift``, where ``scan_clk`` passes the controllers'
scan legs. The clock slew limit of 60 ps is exceeded at 41 pins at the slow
corner (worst 76.2 ps, at the inputs of ``rx_clk`` leaf buffers and one
memory clock buffer), at 4 pins at the typical corner (60.9 ps) and at none
at the fast corner. No flop or memory clock pin is over it. The tree builder
bounds the slew at the registers only, and a trial of the tree repair command
on r05's tree with a 48 ps aim left 49 pins over and lost 14 ps of hold, so
the tree stays as built for this pass and the miss is listed.

Utilization is 63.11% at the floorplan and 68.41% after routing, and SLVT
cells are 11.63% of the 122,602 standard cells (taps, fillers and decaps
aside). The scan shift, reset, controller and endpoint checks passed on the
final netlist and database, and the final netlist was proved equal to the
RTL in functional mode.
