Runs
====

Each row is a run of the flow, at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF) for hold, with 5% OCV and the specification's
uncertainty. r01 and r02 have ideal clocks and no hold. From r03 on, setup
and hold are the worst over the three modes, with estimated wires up to
global routing and extracted ones after detailed routing; overflow is that of
global routing against the adjusted capacity, and DRC the router's markers.
r03, r04 and r07 ran on working trees between two commits, as their record
says, and r08 on a tree equal to its commit but for one setting that no
script read.
The last column gives the first 16 hexadecimal digits of the SHA-256 of the
run's final DEF (``6_final.def`` in the build folder), and the run's record
gives the full value. The build folders of r10 and of the runs before r09 are
gone. Every layout run from now on gives its final DEF's SHA-256 in its row.
The records below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - cells (synthesis)
     - ``rx_clk`` WNS / TNS (ps)
     - ``host_clk`` WNS / TNS (ps)
     - hold
     - overflow
     - DRC
     - core (um) and utilization
     - final DEF SHA-256 (first 16 digits)
   * - r01
     - ``a61fac0``
     - placement
     - 116,522
     - -136.2 / -26,452
     - 0.0 / 0.0
     - not run
     - not run
     - not run
     - 381.89 x 190.08, 67.4%
     - not kept
   * - r02
     - ``645b21d``
     - placement
     - 101,418
     - +50.2 / 0
     - +33.6 / 0
     - not run
     - not run
     - not run
     - 371.52 x 185.76, 67.4%
     - not kept
   * - r03
     - after ``f6c56c3``
     - global route
     - 101,418
     - -506.1 (all clocks, after repair)
     - in the column before
     - -62.3
     - 4,630 (before repair)
     - not run
     - 371.52 x 185.76
     - not kept
   * - r04
     - after ``fb0a516``
     - detailed route
     - 101,418
     - -161.6 (routed, before repair)
     - in the column before
     - +6.3
     - 69
     - 82
     - 371.52 x 185.76
     - not kept
   * - r05
     - ``9334bd3``
     - GDS
     - 101,418
     - -148.2 / -2,169 (all clocks)
     - in the column before
     - met
     - 128 (before repair)
     - 0
     - 371.52 x 185.76
     - not kept
   * - r06
     - ``c67c66b``
     - GDS
     - 101,832
     - +11.2 / 0 (all clocks)
     - in the column before
     - +8.0
     - 41
     - 0
     - 371.52 x 185.76, 68.4%
     - not kept
   * - r07
     - after ``dc7e758``
     - fill
     - 101,832
     - -0.5 (all clocks, after fill)
     - in the column before
     - +7.8
     - 48
     - 142 (supply wires)
     - 371.52 x 185.76
     - not kept
   * - r08
     - ``650133f``
     - GDS
     - 101,832
     - +11.4 / 0 (all clocks, after fill)
     - in the column before
     - +8.5
     - 103
     - 0
     - 371.52 x 185.76
     - not kept
   * - r09
     - ``c914128``
     - GDS
     - 101,832
     - +1.7 / 0 (all clocks, after fill)
     - in the column before
     - +8.1
     - 117
     - 0
     - 371.52 x 185.76, 68.58%
     - ``887493285af2b864``
   * - r10
     - ``429feb6``
     - GDS
     - 101,824
     - +2.1 / 0 (all clocks, after fill)
     - in the column before
     - +7.4
     - 30
     - 0
     - 371.52 x 185.76, 68.51%
     - not kept
   * - r11
     - ``92ff0e0``
     - GDS
     - 101,824
     - +3.9 / 0 (all clocks, after fill)
     - in the column before
     - +5.4
     - 29
     - 0
     - 371.52 x 185.76, 68.51%
     - ``d1a0b0bf1e7c1c9b``
   * - r12
     - ``4eea0a9``
     - GDS (from r11's routed database)
     - 101,824
     - +2.2 / 0 (all clocks, after fill)
     - in the column before
     - +6.7
     - 29 (r11's global route)
     - 0
     - 371.52 x 185.76, 68.51%
     - ``16f1e779aedf374c``
   * - r13
     - ``5893983``
     - GDS
     - 101,035
     - +14.2 / 0 (all clocks, after fill)
     - in the column before
     - +5.5
     - 43
     - 0
     - 371.52 x 185.76, 68.65%
     - ``9dfb935b8d9cc4b1``
   * - r14
     - this record's commit
     - metal change on r13
     - 101,035 (release 1.2's)
     - -118.6 / not read (all clocks)
     - in the column before
     - +4.0
     - not run
     - 0
     - 371.52 x 185.76, unchanged cells
     - ``875e1bcb9f4aac60``
   * - r15
     - this record's commit
     - metal change on r13
     - 101,035 (release 1.2's)
     - +14.2 / 0 (all clocks)
     - in the column before
     - +5.5
     - not run
     - 0
     - 371.52 x 185.76, unchanged cells
     - ``53edd3d59d984e28``
   * - r16
     - ``85716f1``
     - GDS
     - 102,015
     - +19.2 / 0 (all clocks, after fill)
     - in the column before
     - +7.3
     - 143
     - 0
     - 371.52 x 185.76, 69.03% (63.25% at the floorplan)
     - ``45acbc6eb26ddddd``
   * - r17
     - ``bbb6ffc``
     - GDS
     - 99,471
     - +14.9 / 0 (all clocks, after fill)
     - in the column before
     - +8.5
     - 115
     - 0
     - 371.52 x 185.76, 68.51%
     - ``b2b38d4ebb9ca568``

Records
-------

* ``r01_first_placement.rst``: the first full-size placement and why
  ``rx_clk`` missed.
* ``r02_contexts_and_timing.rst``: the choice of ``CONTEXTS`` and the
  placement that met the timing target.
* ``r03_first_clock_trees.rst``: the first clock trees and routes, the
  memory clock buffers, and the floorplan faults that the router found.
* ``r05_first_full_pass.rst``: the first runs to GDS, the free-slot search
  that missed setup after routing, and the sign-off configuration.
* ``r06_gatesim_reset_min.rst``: why the final netlist of r06 fails the
  ``reset_min`` run in gate-level simulation, and the testbench change after
  which it passes on r08.
* ``r07_designed_grid.rst``: the split of r06's static drop by level, the new
  power grid, the port buffers and a clock-tree bound that made things worse.
* ``r08_grid_closed.rst``: the routed layout with the new grid, its sign-off
  figures and what stays open.
* ``r09_clock_slew.rst``: the tree drivers sized for the clock slew limit,
  and the two sign-off runs of release 1.0, of which the second passes.
* ``r10_reset_request.rst``: the request taken at the first edge of an
  ``rx_clk`` reset, the clock repeaters on the routed database, the scan
  chain ends that failed the sign-off's crossings check on r10, and r11.
* ``r12_clock_clone.rst``: clock buffer clones in place of the repeaters
  that broke r11's rx port skew, the port budgets' reference registers taken
  on extracted wires, and the release run of r12.
* ``r13_metal_base.rst``: frozen pins, spare cells, the metal revision byte
  and the setup margin of release 1.2.
* ``r14_zero_length_eco.rst``: the first layout change of release 1.3 from
  spare cells on release 1.2's routed database, which misses setup.
* ``r15_zero_length_at_d.rst``: the layout change of release 1.3 forced at
  the registers' inputs, where release 1.2 leaves the slack, which meets
  timing with release 1.2's margins.
* ``r16_command_faults.rst``: the register-command, reset and slot faults of
  release 1.3's RTL and their mends, r16 at the default synthesis effort,
  which misses the starting utilization inside the frozen outline, and r17
  at high effort, the layout of release 1.4.
