====
Runs
====

Each row is one run of the flow on the full chip. The RTL column gives the
commit the run was built from; a run made from a working tree with changes not
yet committed names the last commit and says so. Slack is for ``core_clk`` in
the ``func`` mode at the slow corner (1.08 V, 125 C, 5% derates, 0.26 ns setup
uncertainty) from the flow's own timing, not from sign-off. Area is standard
cells after the stage, SRAMs excluded.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - synth-1
     - 5d8907e, working tree
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.939 (56,476 cells)
   * - place-1
     - 5d8907e, working tree
     - placement
     - +0.108
     - 0
     - not read
     - not run
     - not run
     - not read
   * - place-2
     - 3bb0cc7, working tree
     - global route (repair unfinished)
     - +0.003 placed, -0.634 after the tree, -1.419 at global route
     - not read
     - +0.050 after the tree, -0.138 at global route (fast)
     - not read
     - not run
     - not read
   * - place-3
     - 7ade632
     - placement
     - +0.020
     - 0
     - repaired after the tree
     - not run
     - not run
     - 1.266 (60,151 cells, 55.3% utilization)
   * - cts-1
     - 2a27995 (flow at the commit that adds it)
     - clock tree
     - -0.030
     - not read
     - +0.050 (fast)
     - not run
     - not run
     - not read
   * - power-1
     - 3bb0cc7, working tree
     - synthesis, activity of three bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - idle 64.4%, quarter 79.2% of full load (estimate)

The records below cover the runs that decided something.

* `Trial placement <trial_placement.rst>`_ (place-1, place-2, place-3)
* `Power estimate <power_estimate.rst>`_ (power-1)
* `Mutants <mutants.rst>`_
