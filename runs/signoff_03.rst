First runs of make signoff from a clean checkout
================================================

``make signoff THREADS=12`` ran twice from a fresh clone with an empty build folder: at commit 0e55162, with the clock branches of ``route_03_clock_branches.rst`` and a lead of 0.24 ns, and at commit 0eefa67, which also moved the schedule memory's read clock onto the free-clock memory branch. Each rebuilt synthesis, the layout and the GDS, ran every sign-off check, and then the project's own scripts. The first took 35 minutes, of which ``rtl`` took 31.

Run at 0e55162
--------------

.. code-block:: text

   PASS  antenna      1 of 1 items passed       PASS  lvs          11 of 11 items passed
   PASS  bench        18 of 18 items passed     PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed     PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed     PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed     PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed       PASS  power        5 of 5 items passed
   FAIL  crossings    9 of 11 items passed      PASS  routing      6 of 6 items passed
   PASS  design       14 of 14 items passed     PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed       PASS  sdc          23 of 23 items passed
   PASS  electrical   19 of 19 items passed     PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed       PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed       PASS  structure    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed     PASS  goals        3 of 3 items passed
   PASS  grid         7 of 7 items passed       ERROR record       0 of 1 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL swa (not signed off): 27 passed; failed: crossings, record

Every check of the layout passed: setup at ss by 0.073 ns (the channelizer outputs), hold by 0.065 ns (shift, ff), port skew 0.428 ns against 0.5 ns, DRC and LVS clean, static IR drop 0.25% (an estimate, with each memory at 2.5 mW). The comparison with the RTL passed with the resampler's and the CORDIC's registers listed as moved by synthesis. Two items failed:

* ``crossings``: the ``clk_ring`` chain, stitched by location, now ends at ``u_ring_node.ring_out_data[0]`` and no longer at the ring reset synchronizer, which the ``scan_out`` entry named. The entry now names the new last flop.
* ``record``: the command compares each run's main figures with ``runs/signoff.csv``, which did not exist. ``make signoff SIGNOFF_ARGS=--record`` writes it.

The own scripts passed: the X check (1,747 samples of the control outputs known over 400 cycles after reset), the scan shift of all 16 chains through 8,808 flops on the final netlist, the clock report (on the flow's own extraction), the hold report (0.26% of the standard-cell area at tt) and the floorplan check.

Run at 0eefa67
--------------

A review of the clock plan, timed on the sign-off's parasitics, found the schedule memory's read clock to be the latest clock sink at ss (3.52 ns against the 3.5 ns target) on an earlier layout. Moving it to the free-clock memory branch changed the main tree: the run at 0eefa67 missed the output budget at ss by 0.056 ns (25 of 46 outputs), where the same lead had met it by 0.073 ns, and one memory select pin kept an antenna ratio of 1186.8 against 400 after three rounds of the antenna stage. The read clock went back to the main tree at 7378286, and the run was stopped before its ``rtl`` check.

.. list-table::
   :header-rows: 1

   * - figure
     - 0e55162
     - 0eefa67
   * - setup at ss, func (ns)
     - +0.073
     - -0.056
   * - worst hold (ns)
     - +0.065
     - not read
   * - antenna nets
     - 0
     - 1
   * - crossings
     - 1 unlisted
     - passed
