make signoff from a clean checkout at d6bcc72, metal revision 1.4.1
===================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit d6bcc72 with an empty build folder, in about 38 minutes. It rebuilt version 1.4's layout from the RTL, whose final DEF had the checksum of ``eco/status_bits/base.sha256`` (83e63b825e8a05bf...), applied metal revision 1.4.1 and signed it off with ``signoff/status_bits.toml``. The revision's final DEF has the same checksum as that of the main build (c86bd617d751937a...), on which ``eco_02_status_bits.rst`` was written. The record option wrote the revision's 19 figures to ``runs/signoff.csv`` beside version 1.4's.

.. code-block:: text

   N/A   lock         (no locked limits stand beside the clone)
   PASS  design       14 of 14     PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  size         2 of 2       PASS  macros       11 of 11     PASS  gatesim      24 of 24
   PASS  structure    6 of 6       PASS  equiv        6 of 6       PASS  ir           2 of 2
   PASS  bench        18 of 18     PASS  constrained  19 of 19     PASS  mutants      2 of 2
   PASS  antenna      1 of 1       PASS  sdc          23 of 23     PASS  lvs          11 of 11
   PASS  grid         7 of 7       PASS  exceptions   3 of 3       PASS  rtl          7 of 7
   PASS  crossings    11 of 11     PASS  frozen       15 of 15     PASS  drc          3 of 3
   PASS  placement    4 of 4       PASS  coverage     3 of 3       PASS  goals        8 of 8
   PASS  parasitics   3 of 3       PASS  routing      6 of 6
   OPEN  electrical   13 of 19     PASS  corners      12 of 12
   OPEN  clocks       14 of 16
   figures: ... cell_area_um2=5.4681e+05 wire_length_um=2.2601e+06 power_mw=119.85 period_ns=13.333
            setup_slack_ns=0.15997 hold_slack_ns=0.060835 ...
   SIGNOFF OPEN status_bits (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

The clone has no locked limits beside it, so the lock check had nothing to compare there. It passes in the main tree and in CI. The two open checks are those of ``signoff/pending``: the slew at ss on the ``BEAM_FLAGS`` tree (101 pins, worst 1.424 ns) and the clock-pin slew at tt on ``clknet_leaf_9__2508_`` (151.65 ps).

Every project script passed, and the target ended with ``make signoff: failed: signoff``, because the sign-off is open:

* the X check after reset of the revision's RTL (1,747 samples known over 400 cycles);
* the scan shift on the final netlist: 16 chains, 8,809 of 8,868 scan flops, the other 59 spare flops, 1,287 shift cycles;
* the clock report (``runs/reports/status_bits/clock_report.txt``): ``clk_smp`` insertion 3.343 ns and skew 0.517 ns at ss, as in version 1.4;
* the hold report (``runs/reports/status_bits/hold_report.txt``): no negative row and no scan link across trees, 0.07% hold buffers at tt, 59 tied spare flops counted apart;
* the slew report (``runs/reports/status_bits/slew_report.txt``), which lists the tree's pins;
* the outputs' shift hold against the mean arrival (``runs/reports/status_bits/output_hold.txt``): +0.004 ns at tt, -0.027 ns at ff, as in version 1.4;
* the floorplan check; the spare check (``runs/reports/status_bits/spare_check.txt``) with 27 used spares counted apart, 52 islands with every type still free and 391.6 um of remaining coverage in the regions, and its two faulty inputs; the choice of spares on a change list with an unknown net;
* the hand-off views and their checks, and their abstract against version 1.4's (equal, 201 pins) with a faulty copy;
* the pictures (``runs/spares_141.png``) and the workload figures (``runs/workload.csv``, now from this run: 119.852 mW).

Release run
-----------

``signoff run signoff/status_bits.toml --release -j 10`` on the same build took 855 s. A release allows no open item, so the two pending checks fail there, and the record check compares the 21 figures just written:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 141 s
   FAIL  clocks       14 of 16 items passed, 234 s
   PASS  frozen       15 of 15 items passed, 244 s
   PASS  drc          3 of 3 items passed, 846 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL status_bits (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, rebuilt, levels, faults

Version 1.4.1 is therefore not released as signed off. Version 1.4 stays signed off (``signoff_09.rst``).

CI
--

``.ci/run`` on a fresh clone of d6bcc72 with an empty ``HOME`` passed 18 of 18 steps in 629 s, the revision's function checks (bench, coverage, mutants in 219 s) and X check among them.
