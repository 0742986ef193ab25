make signoff from a clean checkout at fe6c036, version 1.5
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit fe6c036 with an empty build folder, on a newly started machine, in 2,166 s (36.1 minutes). It built version 1.5 from the RTL to GDS, signed it off with ``signoff/swa.toml`` and ran every project script. Commit fe6c036 differs from 125c59f, on which ``version_15.rst`` was written, in one test case (the scan shift's capture fault, below) and in documents, so the layout is the same: the final DEF's sha256 is 19bfcc25349c92d36cb3628c3e015ade8e208bb50b6f7117ec1f51904738f1e6, that of the main build, and the project's reports and both pictures came out byte for byte as committed under ``runs/``. The record option wrote the 19 figures of ``runs/signoff.csv``; the rows of metal revision 1.4.1, which the head no longer builds, left that file, and its figures stay in ``signoff_10.rst``.

.. code-block:: text

   N/A   lock         (no locked limits stand beside the clone, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14     PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  size         2 of 2       PASS  macros       11 of 11     PASS  gatesim      24 of 24
   PASS  structure    6 of 6       PASS  equiv        6 of 6       PASS  ir           2 of 2
   PASS  bench        18 of 18     PASS  constrained  19 of 19     PASS  mutants      2 of 2
   PASS  placement    4 of 4       PASS  sdc          23 of 23     PASS  lvs          11 of 11
   PASS  crossings    11 of 11     PASS  exceptions   3 of 3       PASS  drc          3 of 3
   PASS  antenna      1 of 1       PASS  routing      6 of 6       PASS  rtl          7 of 7
   PASS  grid         7 of 7       PASS  electrical   19 of 19     PASS  goals        8 of 8
   PASS  parasitics   3 of 3       PASS  corners      12 of 12     PASS  clocks       16 of 16
   PASS  coverage     3 of 3
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=37869 cell_area_um2=5.4548e+05 wire_length_um=2.2763e+06 power_mw=119.66
            setup_slack_ns=0.028548 hold_slack_ns=0.066443 bench_output_msps=75.002 ...
   SIGNOFF PASS swa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so its lock check had nothing to compare. ``signoff run signoff/swa.toml --only lock`` in the main tree, which has them, passed 2 of 2. The sign-off's report gives 545,479.4 um2 of cells, 119.664 mW at tt on the workload (estimate: the memories' views are typical only), setup +0.0285 ns at ss in func (the channelizer outputs), hold in func +0.497, +0.221, +0.109 ns and in shift +0.300, +0.149, +0.066 ns at ss, tt and ff, 0 router and 0 DRC violations, IR drop 0.28% (estimate), clock-pin slew 132.4 ps at tt, lines 99.7% and branches 97.8% covered, mutants 93.3% killed (control mutants 90.0%).

Every project script passed, and the target ended with ``make signoff: every check passed``:

* the X check after reset: 1,747 samples of the control outputs known over 400 cycles of ``clk_smp``;
* the scan shift on the final netlist: 16 chains, 8,809 of 8,894 scan flops, the other 85 spare flops, 1,287 shift cycles, with the ``HOLD_OFF`` register in a chain, and both fault cases failing as they must;
* the clock report (``runs/reports/clock_report.txt``): ``clk_smp`` 3.450 ns at ss at the latest sink and 0.429 ns of skew, the output registers at 3.024 ns against their 3.05 ns budget; ``clk_ing`` 2.277 ns and 0.386 ns, ``clk_ring`` 1.860 ns and 0.342 ns;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees, 0.07% hold buffers at tt, 307 paths through hold buffers, 85 spare flops with tied clock pins counted apart;
* the slew report (``runs/reports/slew_report.txt``): 0.401 ns at worst at ss;
* the outputs' shift hold against the mean clock arrival (``runs/reports/output_hold.txt``): +0.012 ns at tt and -0.024 ns at ff, reported and listed in ``signoff/pending``, not a failure of the script;
* the floorplan check (6 of 6) and its bad inputs;
* the spare check (``runs/reports/spare_check.txt``): 85 islands with every type, the reach of the reach groups within 55 um, two islands for each output control, and its three faulty inputs (an island taken out of the spine, the islands in reach of the least-served register taken out, a used spare left on its ties), each failing as it must; the choice of spares on a change list with an unknown net, failing as it must;
* the spare reach at ss (``runs/reports/spare_reach.txt``);
* the dry run of the choice (``runs/reports/eco_dry_run.txt``): metal revision 1.4.1's change list on the final layout, 27 spares chosen, 0 connections beyond reach;
* the hand-off views and their checks: the abstract's own check, the port timing of the timing views against flat timing (632 port checks within 10 ps), the constraint check in both modes at each corner, and the abstract against version 1.4's (201 pins with their shapes, obstructions and size alike; antenna figures differ at 193 pins) with a moved pin that fails as it must;
* the layout pictures (``runs/route.png``, ``runs/spares.png``) and the workload figures (``runs/workload.csv``: 75.002 Msps, no underflow, 29 cycles from strobe to first output, on the RTL and on the synthesized and final netlists; 119.7 mW on the annotated activity).

The constraint check of the hand-off reads the channelizer outputs' setup at ss at -0.027 ns (``chn_sample[12]``), where the sign-off reads +0.029 ns. The check reports that figure and does not fail on it; it is listed in ``version_15.rst`` (Not run or open).

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` on the same build took 636 s. The record check compared the 21 figures of ``runs/signoff.csv`` just written:

.. code-block:: text

   PASS  electrical   19 of 19     PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  goals        8 of 8       PASS  record       21 of 21     (and the 24 checks above)
   SIGNOFF PASS swa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Version 1.5 is released as signed off. The one item of ``signoff/pending``, the outputs' shift hold against the mean clock arrival, is a target of the specification that the sign-off does not hold, so it does not stop the release, and it stays open (``doc/specification.rst``, Hold).

CI
--

``.ci/run`` on a fresh clone of fe6c036 with an empty ``HOME`` passed 14 of 14 steps in 344 s, the function checks of the sign-off (190 s), the X check, the placed layout's equivalence and early sign-off, the floorplan check and the scan shift with its fault cases among them. A run on commit db3a65c, before the fault case was mended, had failed ``scan_shift_cases``: its capture fault tied the data input of a flop whose data input was its scan input, a pipeline copy of its chain neighbour, so the fault could not show.
