make signoff from a clean checkout at 3256a98, and release 1.4
==============================================================

Version 1.4 adds 60 islands of spare cells to the layout of version 1.3 (``doc/specification.rst``, Spare cells; ``runs/spares_01_stage.rst``). ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 3256a98 with an empty build folder. It took 35.6 minutes (2,135 s). The record option wrote 19 figures to ``runs/signoff.csv``.

A first clean-checkout run, of commit 8c99d41, gave SIGNOFF PASS with the same figures but failed the hand-off constraint check. That check ran check_setup on each mode's hand-off constraints and stopped on 61 lines: the 60 spare flops, whose clock pins their tie cells hold low, and the warning that counts them. Commit 3256a98 makes the check count those flops apart, by name and tie net, and fail on any other unclocked register, as the flow's own constraint check, the clock report and the hold report already did. The layout is the same: the final DEF of both runs has the same checksum as that of the main build.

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
   figures: ... cell_area_um2=5.4681e+05 wire_length_um=2.254e+06 power_mw=119.83 period_ns=13.333
            setup_slack_ns=0.15997 hold_slack_ns=0.061135 ...
   SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The target ended with ``make signoff: every check passed``. Every project script passed:

* the X check after reset (1,747 samples of the control outputs known over 400 cycles);
* the scan shift simulation on the final netlist: 16 chains, 8,808 of 8,868 scan flops (the other 60 are the spare flops), 1,287 shift cycles;
* the clock report (``runs/reports/clock_report.txt``), every target met, 60 spare flops counted apart;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees; hold buffers 0.07% of the standard-cell area at tt; 60 spare flops counted apart;
* the slew report (``runs/reports/slew_report.txt``): one pin within 15% of the limit (0.4266 ns);
* the outputs' shift hold against the mean clock arrival (``runs/reports/output_hold.txt``): +0.004 ns at tt and -0.027 ns at ff at ``chn_sample[11]``, a figure it reports and does not judge;
* the floorplan check, the spare check and its faulty layout (``runs/reports/spare_check.txt``), the hand-off views and their checks, the pictures and the workload figures (75.002 Msps on every view).

The spare check found 60 islands with every type, 900 cells and 6,231 um2, every spare input on its own island's tie nets, and the farthest cell with a logic function 144.7 um from a full island in the spine and channels (150 planned) and 573.0 um in the columns beside the memories (600 planned). The layout without the island nearest the middle of the spine failed it with 1,317 cells beyond 150 um. The sign-off's power table gives the 900 spares 3.6 nW together, leakage alone.

The ``rtl`` check passed with 825 compare points on random cycles, all arithmetic registers as before.

Figures against version 1.3
---------------------------

Every margin of ``signoff_08.rst`` against this run. Power, timing through the memories and IR drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.3 (``signoff_08.rst``)
     - 1.4 (this run)
   * - setup WNS, func, ss / tt / ff
     - >= 0
     - +0.159 / +2.064 / +2.808 ns
     - +0.160 / +2.061 / +2.805 ns
   * - hold WNS, func, ss / tt / ff
     - >= 0
     - +0.426 / +0.200 / +0.113 ns
     - +0.456 / +0.212 / +0.118 ns
   * - hold WNS, shift, ss / tt / ff
     - >= 0
     - +0.132 / +0.137 / +0.062 ns
     - +0.109 / +0.137 / +0.061 ns
   * - outputs' shift hold against the mean arrival, tt / ff
     - reported
     - +0.005 / -0.026 ns (timed on this layout's views)
     - +0.004 / -0.027 ns
   * - ``clk_smp`` insertion at ss (clock report)
     - <= 3.45 ns kept in hand (limit 3.5)
     - 3.342 ns
     - 3.343 ns
   * - ``clk_smp`` skew at ss
     - <= 0.6 ns
     - 0.502 ns
     - 0.517 ns
   * - output registers at ss
     - <= 3.0 ns
     - 2.904 ns
     - 2.910 ns
   * - port skew at the channelizer registers (sign-off)
     - <= 0.5 ns
     - 0.355 ns
     - 0.345 ns
   * - ``clk_ing`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 2.125 ns, 0.115 ns
     - 2.128 ns, 0.120 ns
   * - ``clk_ring`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 1.899 ns, 0.268 ns
     - 1.896 ns, 0.258 ns
   * - clock-pin slew at tt (sign-off)
     - <= 150 ps
     - 128.8 ps
     - 123.2 ps
   * - worst slew at ss (sign-off's extraction)
     - <= 0.5 ns
     - 0.3651 ns
     - 0.4266 ns
   * - hold buffers; share needed at tt (ss, ff)
     - <= 8%
     - 400, 1,842 um2; 0.07% (0.08%, 0.07%)
     - 371, 1,726 um2; 0.07% (0.08%, 0.07%)
   * - IR drop at tt, worst rail
     - <= 3%
     - 0.29%
     - 0.29%
   * - cell area, spares included
     - <= 548,273 um2
     - 540,148 um2
     - 546,806 um2
   * - wire length
     - -
     - 2,263,600 um
     - 2,254,037 um
   * - power at tt on the workload
     - <= 120 mW
     - 119.975 mW
     - 119.831 mW

The margins that fell by more than 20 ps:

* **Shift hold at ss** (+0.132 to +0.109 ns), from the ring input ports into ``u_ring_node.in_data``. The data arrive as before (5.620 ns against 5.619 ns at the register's pin). The ring tree's leaf ``clkbuf_leaf_2__2507_`` reaches the registers 19 ps later (5.653 against 5.634 ns), and the worst bit is now ``in_data[7]``, an sdfxtp_1 whose hold time is 5 ps longer than that of ``in_data[2]``, version 1.3's worst, an sdfxtp_2. The tree cells did not move; the leaf's wires were routed anew after the spare stage's legalization.
* **Worst slew at ss** (0.3651 to 0.4266 ns, 61 ps nearer the limit). The pin is ``u_farrow._17190_/A1``, driven by the nor2_1 ``u_farrow._17178_``, which the spare stage's legalization moved 33 um west of its version 1.3 place, so its net grew from about 24 to about 60 um. It stays within 85% to 90% of the limit and below the slew stage's guard of 90%.

Every other margin held within 20 ps or grew. The insertion keeps 107 ps in hand (3.343 against 3.45 ns), and power is 0.17 mW under the goal.

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` then ran on the same build, in the same clone, with ``runs/signoff.csv`` as the record option had just written it. It took 13.9 minutes (836 s). It compared the lock and the 21 recorded figures, and every check passed, the power and area goals among them:

.. code-block:: text

   PASS  lock         3 of 3       PASS  record       21 of 21     PASS  goals        8 of 8
   ... the same checks as above, each passed ...
   SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Version 1.4 is this layout, built from commit 3256a98, and it is signed off.

Hand-off
--------

After the release run, ``make handoff THREADS=8``, ``make handoff-check`` and ``make handoff-check-cases`` ran in the same clone on the same build, 51 s together. The views' checks passed: the abstract (199 pins on their planned edges, 68 shapes of each supply on met5 at each side edge), each mode's constraints at every corner without a warning, with check_setup clean but for the 60 spare flops and with the reference pins that the mean-arrival rule picks at that corner, and 632 port checks of the timing models within 10 ps of flat timing (largest -5.1 ps, ``ing_data[59]`` setup at ss). The constraint check's shift hold at the channelizer outputs, in the router's timer, reads +0.057 ns at tt and +0.006 ns at ff (``chn_sample[11]``; +0.058 and +0.007 ns in version 1.3). The four faulty views each failed with their own message:

.. code-block:: text

   handoff_pin_off_edge: failed as it must: lef check: chn_beam[0] at (1966.200 907.310) is not on one die edge
   handoff_unmatched_port: failed as it must: sdc check: [WARNING STA-0366] port 'chn_valid_q' not found.
   handoff_changed_arc: failed as it must: model check: ss_100C_1v60 chn_sample[0] setup: model slack 0.1264 ns,
     flat 0.1490 ns, -22.6 ps
   handoff_wrong_corner_reference: failed as it must: sdc check: shift at ff_n40C_1v95: scan_clk refers to
     u_slew_ctrl.gen_beam[1].target[7]$_DFFE_PP_/CLK in 252 port delays, where the mean-arrival rule picks
     u_regs.sched_write_data[0]$_DFF_P_/CLK, ...

No faulty view holds an unclocked register other than a spare flop, so the check's new count of spare flops was seen to pass, not to fail.

ECO rehearsal
-------------

The rehearsal of ``runs/eco_01_rehearsal.rst`` ran on the final layout of the main build, whose DEF has the same checksum as this build's. Its sign-off passed the frozen, DRC, LVS, equivalence, slack and electrical checks.

Not run in this sequence
------------------------

The bad-input cases of the clock and hold reports ran on the main build, on the same layout (``make clock-report-cases`` and ``make hold-report-cases`` with the antenna stage's database), since those scripts now count spare flops apart. The three clock report cases and the 18 hold report cases each failed with their own message. The hold case that takes a register's clock away first picked a spare flop, whose tie net is kept, and stopped before making its input; it now takes the first functional scan flop (commit 4a82ac1), and failed as it must on ``u_cordic.beam[0][0]``. CI on a fresh clone of 4a82ac1 with an empty HOME passed 14 of 14 steps in 388 s. The cases of the slew report and of the floorplan and flow checks, whose scripts did not change, were not run again; CI runs the floorplan and flow cases.
