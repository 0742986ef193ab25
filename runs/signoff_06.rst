make signoff from a clean checkout at 6975631, and release 1.1
===============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 6975631 with an empty build folder. It took 57.6 minutes, of which the hold report, now timed in the sign-off's timer, took about 12. The flow repeated the layout of 949670a up to the ECO stage exactly (the same ECO DEF), and the slew stage then made the changes of ``slew_01_stage.rst``. The record option wrote 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2       PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  design       14 of 14     PASS  corners      12 of 12     PASS  gatesim      24 of 24
   PASS  size         2 of 2       PASS  placement    4 of 4       PASS  ir           2 of 2
   PASS  structure    6 of 6       PASS  coverage     3 of 3       PASS  lvs          11 of 11
   PASS  bench        18 of 18     PASS  exceptions   3 of 3       PASS  mutants      2 of 2
   PASS  crossings    11 of 11     PASS  constrained  19 of 19     PASS  rtl          7 of 7
   PASS  equiv        6 of 6       PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  antenna      1 of 1       PASS  sdc          23 of 23     PASS  goals        6 of 6
   PASS  parasitics   3 of 3       PASS  macros       11 of 11
   PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  grid         7 of 7
   SIGNOFF PASS swa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every project script passed and the run ended with ``make signoff: every check passed``: the X check after reset, the scan shift simulation (16 chains, 8,808 of 8,808 flops, 1,287 shift cycles), the clock report, the hold report (no negative row, no scan link across trees), the slew report, the floorplan check, the hand-off views and their checks, and the workload figures. ``signoff/pending`` is empty.

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` then ran on the same build, in the same clone, with ``runs/signoff.csv`` as the record option had just written it. It took 29.7 minutes. It passed every check, compared the lock (2 of 2) and the 21 recorded figures, and found no open item.

.. code-block:: text

   PASS  lock         2 of 2       PASS  electrical   19 of 19     PASS  gatesim      24 of 24
   PASS  design       14 of 14     PASS  slack        36 of 36     PASS  ir           2 of 2
   ...                                                             PASS  drc          3 of 3
   PASS  record       21 of 21     PASS  goals        6 of 6
   SIGNOFF PASS swa: 30 passed; not applicable: frozen, rebuilt, levels, faults

Version 1.1 is this layout, built from commit 6975631.

Figures
-------

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - setup
     - +0.107
     - +2.056
     - +2.808
   * - func
     - hold
     - +0.474
     - +0.192
     - +0.114
   * - shift
     - setup
     - +20.903
     - +21.866
     - +22.249
   * - shift
     - hold
     - +0.420
     - +0.160
     - +0.095

.. list-table:: Against release 1.0
   :header-rows: 1

   * - figure
     - signoff_05 (949670a)
     - signoff_06 (6975631)
   * - worst slew at ss (sign-off's extraction)
     - 0.5098 ns (over)
     - 0.4285 ns
   * - pins within 5% of the slew limit
     - 3
     - 0
   * - ``clk_smp`` insertion at ss (clock report)
     - 3.489 ns
     - 3.489 ns
   * - ``clk_smp`` skew at ss
     - 0.539 ns
     - 0.539 ns
   * - output registers at ss
     - 2.953 ns
     - 2.953 ns
   * - port skew (sign-off)
     - 0.401 ns
     - 0.401 ns
   * - output setup at ss
     - +0.107 ns
     - +0.107 ns
   * - shift hold at ff
     - +0.095 ns
     - +0.095 ns
   * - hold buffers
     - 277, 1,150 um2
     - 277, 1,150 um2
   * - hold-buffer share needed at tt (ff)
     - 0.00% (0.02%)
     - 0.00% (0.03%)
   * - routed standard-cell area
     - 564,620 um2
     - 564,635 um2
   * - wire length
     - 2,298,050 um
     - 2,295,210 um
   * - power at tt (estimate)
     - 130.147 mW
     - 130.144 mW
   * - IR drop at tt (estimate)
     - 0.29%
     - 0.29%

The clock figures moved by less than 0.1 ps. The hold buffers are the same 277 cells. The share needed at ff rose from 0.02% to 0.03% because the hold report now times as the sign-off does: 21 buffers on ``clk_smp`` to ``clk_ring`` in shift count as needed there, on functional crossings into D pins that shift never captures (``runs/reports/hold_report.txt``). The same report shows ``shift clk_smp -> port:scan_clk`` at +0.160 ns at tt and +0.095 ns at ff, the sign-off's ``output_hold/shift`` figures, where the earlier report read -0.004 and -0.012 ns in the place-and-route tool's timer.

The hold report agrees with the sign-off because both take the early clock arrival at an output's reference pin in a hold check. The port budgets count from the mean arrival, and against the mean ``chn_sample[12]`` in shift at tt keeps about +0.034 ns rather than +0.160 ns. That figure is a hand calculation from the timer's arrivals, and ff was not worked out. It is a weakness of the margin, not a failed check.

The sign-off's ``rtl`` check passed with 842 of 27,000 compare points on 20,000 random cycles rather than a proof (``doc/specification.rst``, Equivalence). Its ``equiv`` check compared with ``scan_en`` at 0 only.

.. code-block:: text

   not a full proof: 842 of 27000 compare points rest on 20000 random cycles (u_cordic.x_in[100],
     u_cordic.x_in[101], u_cordic.x_in[102] and 839 more)

.. list-table:: Undecided compare points of the ``rtl`` check
   :header-rows: 1

   * - registers
     - bits
   * - ``u_farrow.partial_i``, ``u_farrow.partial_q``
     - 238 + 238
   * - ``u_farrow.product_i``, ``u_farrow.product_q``
     - 99 + 99
   * - ``u_farrow.sum_i``, ``u_farrow.sum_q``
     - 22 + 22
   * - ``u_cordic.x_in``, ``u_cordic.y_in``
     - 49 + 44
   * - ``u_state_loop.issue_mu3``, ``u_state_loop.power_second``
     - 16 + 15

Hand-off
--------

After the release run, ``make handoff THREADS=8``, ``make handoff-check`` and ``make handoff-check-cases`` ran in the same clone on the same build, 68 s together (the views were up to date). The views' checks passed: the abstract (199 pins on their edges, 68 shapes of each supply on met5 at each side edge), both modes' constraints at every corner without a warning, and 632 port checks of the timing models within 10 ps of flat timing (largest -3.5 ps, ``chn_sample[8]`` setup at ss). The three faulty views each failed with their own message:

.. code-block:: text

   handoff_pin_off_edge: failed as it must: lef check: chn_beam[0] at (1966.200 907.310) is not on one die edge
   handoff_unmatched_port: failed as it must: sdc check: [WARNING STA-0366] port 'chn_valid_q' not found.
   handoff_changed_arc: failed as it must: model check: ss_100C_1v60 chn_sample[0] setup: model slack 0.0345 ns,
     flat 0.0572 ns, -22.7 ps

Not run in this sequence: the bad-input cases of the clock, hold and slew reports. All 18 cases of the hold report then ran in the working tree at 6975631 on the same layout, in about 40 minutes, and each failed with its own message (``make hold-report-cases``). The slew report's two cases ran on the layout of 949670a and failed as they must. The clock report's cases, whose script did not change, were not run again.
