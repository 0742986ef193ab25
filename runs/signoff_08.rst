make signoff from a clean checkout at 1b642fa, and release 1.3
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 1b642fa with an empty build folder. It took 32.5 minutes (1,952 s), the flow from the RTL to GDS about 9 of them. The final DEF has the same checksum as the layout of the scratch copy in ``power_03_sizing.rst``. The record option wrote 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3       PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  design       14 of 14     PASS  corners      12 of 12     PASS  gatesim      24 of 24
   PASS  size         2 of 2       PASS  placement    4 of 4       PASS  ir           2 of 2
   PASS  structure    6 of 6       PASS  coverage     3 of 3       PASS  lvs          11 of 11
   PASS  bench        18 of 18     PASS  exceptions   3 of 3       PASS  mutants      2 of 2
   PASS  crossings    11 of 11     PASS  constrained  19 of 19     PASS  rtl          7 of 7
   PASS  equiv        6 of 6       PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  antenna      1 of 1       PASS  sdc          23 of 23     PASS  goals        8 of 8
   PASS  parasitics   3 of 3       PASS  macros       11 of 11
   PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  grid         7 of 7
   figures: ... cell_area_um2=5.4015e+05 wire_length_um=2.2636e+06 power_mw=119.98 period_ns=13.333
            setup_slack_ns=0.15894 hold_slack_ns=0.061581 ...
   SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The target ended with ``make signoff: every check passed``. Every project script passed:

* the X check after reset (1,747 samples of the control outputs known over 400 cycles);
* the scan shift simulation on the final netlist: 16 chains, 8,808 of 8,808 scan flops, 1,287 shift cycles;
* the clock report (``runs/reports/clock_report.txt``), every target met;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees, no clock gate enable timed across trees in shift; hold buffers 0.07% of the standard-cell area at tt;
* the slew report (``runs/reports/slew_report.txt``): no pin within 15% of the limit;
* the floorplan check (6 passed, 0 failed), the hand-off views and their checks (below), and the workload figures (75.002 Msps on every view).

The equivalence check proved the final netlist, with its 360 gate copies (276 of them now sdlclkp_1), equal to the synthesized netlist and the RTL with ``scan_en`` at 0. The ``rtl`` check passed with 833 compare points on random cycles, as before. The crossings check passed with the scan outputs' entry, which it prints as listed with a reason and not verified.

Figures against version 1.2
---------------------------

Every margin of ``signoff_07.rst`` against this run. Power, timing through the memories and IR drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.2 (``signoff_07.rst``)
     - 1.3 (this run)
   * - setup WNS, func, ss / tt / ff
     - >= 0
     - +0.177 / +2.075 / +2.816 ns
     - +0.159 / +2.064 / +2.808 ns
   * - hold WNS, func, ss / tt / ff
     - >= 0
     - +0.499 / +0.231 / +0.118 ns
     - +0.426 / +0.200 / +0.113 ns
   * - hold WNS, shift, ss / tt / ff
     - >= 0
     - +0.141 / +0.122 / +0.051 ns
     - +0.132 / +0.137 / +0.062 ns
   * - ``clk_smp`` insertion at ss (clock report)
     - <= 3.45 ns kept in hand (limit 3.5)
     - 3.392 ns
     - 3.342 ns
   * - ``clk_smp`` skew at ss
     - <= 0.6 ns
     - 0.558 ns
     - 0.502 ns
   * - output registers at ss
     - <= 3.0 ns
     - 2.894 ns
     - 2.904 ns
   * - port skew at the channelizer registers (sign-off)
     - <= 0.5 ns
     - 0.375 ns
     - 0.355 ns
   * - ``clk_ing`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 2.139 ns, 0.120 ns
     - 2.125 ns, 0.115 ns
   * - ``clk_ring`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 1.962 ns, 0.289 ns
     - 1.899 ns, 0.268 ns
   * - clock-pin slew at tt (sign-off)
     - <= 150 ps
     - 131.6 ps
     - 128.8 ps
   * - worst slew at ss (sign-off's extraction)
     - <= 0.5 ns
     - 0.3803 ns
     - 0.3651 ns
   * - hold buffers; share needed at tt (ss, ff)
     - <= 8%
     - 350, 1,728 um2; 0.07% (0.08%, 0.07%)
     - 400, 1,842 um2; 0.07% (0.08%, 0.07%)
   * - IR drop at tt, worst rail
     - <= 3%
     - 0.29%
     - 0.29%
   * - cell area
     - <= 548,273 um2
     - 548,273 um2
     - 540,148 um2
   * - wire length
     - -
     - 2,268,684 um
     - 2,263,600 um
   * - power at tt on the workload
     - <= 120 mW
     - 120.619 mW (open)
     - 119.975 mW

The margins that fell by more than 20 ps:

* **Functional hold at ss** (+0.499 to +0.426 ns) and **at tt** (+0.231 to +0.200 ns). Both are now the write address of beam 6's memory (``port_address[0]`` into ``addr0[0]``). The launching register sits behind a sample-clock gate copy and its leaf buffer, now an sdlclkp_1 and a clkbuf_4 (``clkbuf_gate_311``). The gate branch is aimed at the registers' mean as a whole, so a single gated register can come earlier against the memory's clock than before. The path was not traced against version 1.2 beyond that. Paths into the memories rest on the typical-only views, and 0.2 ns remains at tt.

Setup at ss fell by 18 ps, within 20 ps: the output registers lead the mean by less (0.21 ns aimed, 0.355 ns at sign-off). Every other margin held within 20 ps or grew. The margin that the insertion keeps in hand is 108 ps (3.342 against 3.45 ns).

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` then ran on the same build, in the same clone, with ``runs/signoff.csv`` as the record option had just written it.

It took 12.2 minutes (731 s). It compared the lock and the 21 recorded figures, and every check passed, the power and area goals among them:

.. code-block:: text

   PASS  lock         3 of 3       PASS  record       21 of 21     PASS  goals        8 of 8
   ... the same checks as above, each passed ...
   SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Version 1.3 is this layout, built from commit 1b642fa, and it is signed off. It lowers power from 120.62 to 119.98 mW and the cell area from 548,273 to 540,148 um2.

Hand-off
--------

After the release run, ``make handoff THREADS=8``, ``make handoff-check`` and ``make handoff-check-cases`` ran in the same clone on the same build, 39 s together (the views were up to date from ``make signoff``). The views' checks passed: the abstract (199 pins on their planned edges, 68 shapes of each supply on met5 at each side edge), each mode's constraints at every corner without a warning and with the reference pins that the mean-arrival rule picks at that corner, and 632 port checks of the timing models within 10 ps of flat timing (largest -3.5 ps, ``chn_beam[2]`` setup at ss). The four faulty views each failed with their own message:

.. code-block:: text

   handoff_pin_off_edge: failed as it must: lef check: chn_beam[0] at (1966.200 907.310) is not on one die edge
   handoff_unmatched_port: failed as it must: sdc check: [WARNING STA-0366] port 'chn_valid_q' not found.
   handoff_changed_arc: failed as it must: model check: ss_100C_1v60 chn_sample[0] setup: model slack 0.1130 ns,
     flat 0.1356 ns, -22.6 ps
   handoff_wrong_corner_reference: failed as it must: sdc check: shift at ff_n40C_1v95: scan_clk refers to
     u_writer.gen_beam[0].word_count[0]$_SDFFE_PP0P_/CLK in 252 port delays, where the mean-arrival rule picks
     u_slew_ctrl.valid_bits[21]$_SDFFE_PP0P_/CLK, and the clock reaches the file's pin 20.4 ps later than that one

The 57 ps between the two readings of version 1.2 (-0.006 ns in the check, +0.051 ns in the sign-off, shift hold at ff at ``chn_beam[2]``) came apart as follows, timed on the views of version 1.2 in sessions of the ff corner alone. The reference pin that one session with every corner loaded had chosen came 2.9 ps earlier than the sign-off's, the hand-off SPEF read 51.3 ps more hold slack on the path than the sign-off's own extraction, and the sign-off's timer, which takes the early arrival at the reference pin, read 111.0 ps more than the router's timer, which takes the late arrival less the common path. Only the first was a fault of the views, and the per-corner constraints mend it.

The constraint check now reads each mode's constraints of one corner (``doc/integration.rst``). Its shift hold at the channelizer outputs, in the router's timer on the hand-off views, is +0.058 ns at tt and +0.007 ns at ff (``chn_sample[19]``), where version 1.2's views read -0.006 ns at ff. The sign-off reads +0.137 and +0.062 ns there.

Not run in this sequence
------------------------

The bad-input cases of the clock, hold and slew reports and of the floorplan and flow checks, whose scripts did not change; the power-classes case ran in the scratch copy. The outputs' shift hold against the mean clock arrival at the reference register (``doc/specification.rst``, Hold) was not timed on this layout.
