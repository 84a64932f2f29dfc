Runs
====

Each row is a run of the flow on a committed state of the project, at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV, the specification's setup
uncertainty and ideal clocks, since no clock tree is built yet. Hold, routing
overflow and DRC columns stay empty until the stages that give them have run.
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

Records
-------

* ``r01_first_placement.rst``: the first full-size placement and why
  ``rx_clk`` missed.
* ``r02_contexts_and_timing.rst``: the choice of ``CONTEXTS`` and the
  placement that met the timing target.
