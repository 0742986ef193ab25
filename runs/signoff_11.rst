make signoff from a clean checkout at 2dab236, version 1.5
==========================================================

This layout was superseded by that of the slew controller's repair, signed off from commit ed73d4b (``signoff_12.rst``).

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 2dab236 with an empty build folder in 2,371 s (39.5 minutes). It built version 1.5 from the RTL to GDS, signed it off with ``signoff/swa.toml`` and ran every project script. The final DEF's sha256 is d899eb4998abf0d02e792360c1472159314b676a5d0b59a16d878bde57d7ad0f, the same as that of the trial layout on which the scan branch balance was judged (``version_15.rst``, run 8). The record option wrote the 19 figures of ``runs/signoff.csv``. The rows of metal revision 1.4.1 are no longer in that file, since the head no longer builds it; its figures stay in ``signoff_10.rst``. The project's reports under ``runs/reports/`` and both pictures come from this run.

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
   figures: synth_cells=37869 cell_area_um2=5.4564e+05 wire_length_um=2.2638e+06 power_mw=119.56
            setup_slack_ns=0.042866 hold_slack_ns=0.08157 bench_output_msps=75.002 ...
   SIGNOFF PASS swa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone has no locked limits beside it, so its lock check had nothing to compare. ``signoff run signoff/swa.toml --only lock`` in the main tree, which has them, passed 2 of 2. The sign-off's report gives:

* 545,638.3 um2 of cells;
* 119.560 mW at tt on the workload (an estimate, because the memories' views are typical only);
* setup at ss in func of +0.0429 ns on the channelizer outputs and +0.438 ns inside;
* hold in func of +0.477, +0.210 and +0.095 ns, and in shift of +0.318, +0.172 and +0.082 ns, at ss, tt and ff;
* 0 router violations and 0 DRC violations;
* IR drop of 0.284% on VPWR and 0.249% on VGND (estimates);
* clock-pin slew of 129.0 ps at tt;
* 99.7% of lines and 97.8% of branches covered;
* 93.3% of mutants killed (90.0% of the control mutants).

The comparison with the RTL passes, and 829 of its 27,003 compare points rest on random cycles and not on a proof.

Every project script passed, and the target ended with ``make signoff: every check passed``:

* the X check after reset: 1,747 samples of the control outputs were known over 400 cycles of ``clk_smp``;
* the scan shift on the final netlist: 16 chains, 8,809 of 8,894 scan flops (the other 85 are spare flops) and 1,287 shift cycles. The ``HOLD_OFF`` register is in a chain, and both fault cases fail as they must;
* the clock report (``runs/reports/clock_report.txt``): ``clk_smp`` has a mean of 3.323 ns and a latest of 3.439 ns at ss, with 0.424 ns of skew. The output registers are at 3.024 ns against their 3.05 ns budget. ``clk_ing`` has a latest of 2.307 ns and 0.430 ns of skew, and ``clk_ring`` 1.873 ns and 0.365 ns. In shift, the ingress and ring trees arrive 0.095 and 0.229 ns after the sample tree at ss;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees, and 0.01% hold buffers at tt. The 85 spare flops with tied clock pins are counted apart;
* the slew report (``runs/reports/slew_report.txt``): 0.429 ns at worst at ss, with two pins between 85% and 90% of the limit;
* the outputs' shift hold against the mean clock arrival (``runs/reports/output_hold.txt``): +0.037 ns at tt and -0.008 ns at ff. The script reports this figure without failing on it, and the miss is listed in ``signoff/pending``;
* the floorplan check (6 of 6), with its bad inputs;
* the spare check (``runs/reports/spare_check.txt``):
  * 85 islands, each with every type;
  * the reach groups within 55 um, the worst at 46.9 um, and two islands for each output control;
  * 286.0 um in the regions and 636.2 um in the columns;
  * its three faulty inputs (an island taken out of the spine; the islands in reach of the least-served register taken out; a used spare left on its ties) each fail as they must;
* the choice of spares on a change list with an unknown net fails as it must;
* the spare reach at ss (``runs/reports/spare_reach.txt``);
* the dry run of the choice (``runs/reports/eco_dry_run.txt``): metal revision 1.4.1's change list on the final layout chose 27 spares from 17 islands, with 0 connections beyond reach;
* the hand-off views and their checks:
  * the abstract's own check;
  * the port timing of the timing views against flat timing: 632 port checks within 10 ps;
  * the constraint check in both modes at each corner;
  * the abstract against version 1.4's: 201 pins with their shapes, obstructions and size alike, and antenna figures that differ at 192 pins. A moved pin fails as it must;
* the layout pictures (``runs/route.png``, ``runs/spares.png``);
* the workload figures (``runs/workload.csv``): 75.002 Msps, no underflow, and 29 cycles from strobe to first output, on the RTL and on the synthesized and final netlists; 119.6 mW on the annotated activity.

The hand-off's constraint check reads the channelizer outputs' setup at ss as -0.011 ns (``chn_sample[12]``), where the sign-off reads +0.043 ns. The check reports that figure and does not fail on it. It is listed in ``version_15.rst`` (Not run or open).

The moved-pin case of the abstract comparison named ``VGND`` on this layout and ``chn_beam[1]`` on the first release layout. Its pattern matched no port line on met4, so it moved the shapes on every second line of the abstract, which depends on line parity. Commit 0b0753d moves the first shape of the first pin instead. It also fails when nothing was moved. Run with that commit's rule on this build's abstract, the comparison matches, and the case fails as it must on ``chn_beam[0]``.

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` ran on the same build in 856 s. The record check compared the 21 figures of ``runs/signoff.csv`` that had just been written:

.. code-block:: text

   PASS  electrical   19 of 19     PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  goals        8 of 8       PASS  record       21 of 21     (and the 24 checks above)
   SIGNOFF PASS swa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Version 1.5 is released as signed off. The one item of ``signoff/pending``, the outputs' shift hold against the mean clock arrival, is a target of the specification that the sign-off does not hold. It therefore does not stop the release, and it stays open (``doc/specification.rst``, Hold).

First release layout
--------------------

Before the scan branch balance, ``make signoff`` from a fresh clone of commit fe6c036 (run 7 of ``version_15.rst``), on a newly started machine, took 2,166 s. It gave SIGNOFF PASS with 28 checks passed, and every project script passed. Its final DEF, 19bfcc25349c92d36cb3628c3e015ade8e208bb50b6f7117ec1f51904738f1e6, matched that of the main build. Its release run gave SIGNOFF PASS with 29 checks passed in 636 s. Its figures were these:

* 119.66 mW and 545,479 um2;
* output setup of +0.029 ns;
* shift hold of +0.066 ns;
* outputs' shift hold against the mean of +0.012 and -0.024 ns.

Its clock report showed the ingress and ring trees 0.50 and 0.43 ns after the sample tree in shift, and that led to the balance. CI on fe6c036 passed 14 of 14 steps in 344 s. A CI run on commit db3a65c had failed ``scan_shift_cases``: its capture fault tied the data input of a flop whose data input was its scan input, a pipeline copy of its chain neighbour, so the fault could not show. Commit fe6c036 mended the case.

CI
--

``.ci/run`` on a fresh clone of commit c0ed008, the commit of this record, with an empty ``HOME`` passed 14 of 14 steps in 417 s. Among them were the sign-off's function checks (221 s), the X check, the placed layout's equivalence and early sign-off, the floorplan check and the scan shift with its fault cases. The clock stage's scan branch balance comes after placement, so CI does not run it.
