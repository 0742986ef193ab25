make signoff from a clean checkout at ed73d4b, version 1.5
==========================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit ed73d4b with an empty build folder in 3,839 s (64 minutes, with other runs on the machine). It built version 1.5, with the slew controller's repair, from the RTL to GDS, signed it off with ``signoff/swa.toml`` and ran every project script. The final DEF's sha256 is dda381ea3b541c500b67ae3f18230ec8cb20341717852b52790a5c0f829d143a, the same as that of the main build on which the layout was judged (``version_15_refill.rst``, run 2). The record option wrote the 19 figures of ``runs/signoff.csv``. The project's reports under ``runs/reports/`` and both pictures come from this run.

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
   figures: synth_cells=37652 cell_area_um2=5.4264e+05 wire_length_um=2.2616e+06 power_mw=119.37
            setup_slack_ns=0.16347 hold_slack_ns=0.10048 bench_output_msps=75.002 ...
   SIGNOFF PASS swa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so its lock check had nothing to compare. ``signoff run signoff/swa.toml --only lock`` in the main tree, which has them, passed 2 of 2. The sign-off's report gives:

* 542,639.2 um2 of cells;
* 119.370 mW at tt on the workload, 12.47 mW of it in the clock network (an estimate, because the memories' views are typical only);
* setup at ss in func of +0.1635 ns on the channelizer outputs and +0.457 ns inside;
* hold in func of +0.509, +0.229 and +0.115 ns, and in shift of +0.509, +0.210 and +0.100 ns, at ss, tt and ff;
* 0 router violations and 0 DRC violations;
* IR drop of 0.281% on VPWR and 0.259% on VGND (estimates);
* clock-pin slew of 121.1 ps at tt, and port skew of 0.357 ns on ``clk_smp`` at ss;
* 99.75% of lines and 97.85% of branches covered;
* 93.3% of mutants killed (90.0% of the control mutants), with the four survivors of ``tb/README.rst``.

The comparison with the RTL passes, and 849 of its 27,036 compare points rest on random cycles and not on a proof. ``excepted_endpoints`` is 360, where the record of 2dab236 held 356, because the netlist is new.

Every project script passed, and the target ended with ``make signoff: every check passed``:

* the X check after reset: 1,747 samples of the control outputs were known over 400 cycles of ``clk_smp``;
* the scan shift on the final netlist: 16 chains, 8,820 of 8,892 scan flops (the other 72 are spare flops) and 1,287 shift cycles;
* the clock report (``runs/reports/clock_report.txt``): ``clk_smp`` has a mean of 3.130 ns and a latest of 3.208 ns at ss, with 0.322 ns of skew. The output registers are at 2.892 ns at the latest against their 3.05 ns budget. ``clk_ing`` has a latest of 2.331 ns and 0.447 ns of skew, and ``clk_ring`` 2.054 ns and 0.279 ns. In shift, the ingress and ring trees arrive 0.315 and 0.127 ns before the sample tree at ss, and ``scan_clk`` has 0.492 ns of skew over all registers;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees, 513 hold buffers (2,517.6 um2), and at most 0.02% of the cell area needed at any corner. The 72 spare flops with tied clock pins are counted apart;
* the slew report (``runs/reports/slew_report.txt``): no pin within 15% of the limit at ss;
* the outputs' shift hold against the mean clock arrival (``runs/reports/output_hold.txt``): +0.104 ns at tt and +0.034 ns at ff, both at ``chn_beam[1]``;
* the floorplan check (6 of 6): 46.3% utilization at the start and 56.1% placed;
* the spare check (``runs/reports/spare_check.txt``):
  * 72 islands, each with every type, 6,846.6 um2;
  * the reach groups within 55 um, the worst at 52.7 um (``u_regs.high_mark[8]``), and two islands for each output control;
  * 286.3 um in the regions and 637.4 um in the columns;
  * its three faulty inputs each fail as they must;
* the choice of spares on a change list with an unknown net fails as it must;
* the spare reach at ss (``runs/reports/spare_reach.txt``);
* the dry run of the choice (``runs/reports/eco_dry_run.txt``): metal revision 1.4.1's change list on the final layout chose 27 spares from 20 islands, with 0 connections beyond reach, after 48 starts and 16,000 annealing moves;
* the hand-off views and their checks:
  * the abstract's own check;
  * the port timing of the timing views against flat timing: 632 port checks within 10 ps, the largest difference 3.8 ps;
  * the constraint check in both modes at each corner, which reads output setup at ss as +0.088 ns at ``chn_sample[12]``;
  * the abstract against version 1.4's: 201 pins with their shapes, obstructions and size alike, and antenna figures that differ at 190 pins. A moved pin fails as it must;
* the layout pictures (``runs/route.png``, ``runs/spares.png``);
* the workload figures (``runs/workload.csv``): 75.002 Msps, no underflow, and 29 cycles from strobe to first output, on the RTL and on the synthesized and final netlists; 119.4 mW on the annotated activity.

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` ran on the same build in 1,033 s. The record check compared the 21 figures of ``runs/signoff.csv`` that had just been written:

.. code-block:: text

   PASS  electrical   19 of 19     PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  goals        8 of 8       PASS  record       21 of 21     (and the 24 checks above)
   SIGNOFF PASS swa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Version 1.5 is released as signed off with ``signoff/pending`` empty.

Landing checks
--------------

``.ci/run`` on a fresh clone of commit ca894cf, with an empty ``HOME``, passed 14 of 14 steps in 392 s, the sign-off's function checks (lock, design, bench, coverage and mutants) among them.
