make signoff from a clean checkout at fef5761, and release 1.2
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit fef5761 with an empty build folder. It took 33.9 minutes (2,034 s), the flow from the RTL to GDS about 7 of them. The layout equals the one made in a scratch copy of the same flow with 7 threads from the clock tree stage on: the placed, clock tree and ECO DEFs have the same checksums. The record option wrote 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         3 of 3       PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  design       14 of 14     PASS  corners      12 of 12     PASS  gatesim      24 of 24
   PASS  size         2 of 2       PASS  placement    4 of 4       PASS  ir           2 of 2
   PASS  structure    6 of 6       PASS  coverage     3 of 3       PASS  lvs          11 of 11
   PASS  bench        18 of 18     PASS  exceptions   3 of 3       PASS  mutants      2 of 2
   PASS  crossings    11 of 11     PASS  constrained  19 of 19     PASS  rtl          7 of 7
   PASS  equiv        6 of 6       PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  antenna      1 of 1       PASS  sdc          23 of 23     OPEN  goals        6 of 7
   PASS  parasitics   3 of 3       PASS  macros       11 of 11
   PASS  electrical   19 of 19     PASS  routing      6 of 6
   PASS  grid         7 of 7
         fail power_mw: 120.62 (at most 120) [open: listed in tb/pending]
   SIGNOFF OPEN swa (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The only item not passed is the power goal, 120.62 mW at tt against at most 120, which ``tb/pending`` lists (the reason printed was that of the pending row at fef5761; the row now gives the figure of this run). The ``make`` target therefore ended with ``make signoff: failed: signoff``, because it asks for SIGNOFF PASS, and every project script passed:

* the X check after reset (1,747 samples of the control outputs known over 400 cycles);
* the scan shift simulation on the final netlist: 16 chains, 8,808 of 8,808 scan flops, 1,287 shift cycles;
* the clock report (``runs/reports/clock_report.txt``), every target met;
* the hold report (``runs/reports/hold_report.txt``): no negative row, no scan link across trees, and no clock gate enable timed across trees in shift at any corner; hold buffers 0.07% of the standard-cell area at tt;
* the slew report (``runs/reports/slew_report.txt``): no pin within 15% of the limit;
* the floorplan check (6 passed, 0 failed), the hand-off views and their checks, and the workload figures.

The clock gates' enables: a timer session in OpenROAD on the final DEF, with the sign-off's SPEF and the functional constraints, timed all 361 GATE pins (the pipeline gate's among them), worst setup slack +3.711 ns at ss, worst hold slack +1.559 ns at ss and +0.464 ns at ff. The shift mode was not timed in that session.

The crossings check passed with the scan outputs' entry naming the units that hold the chains' last flops (``u_ingress_fifo.*``, ``u_ring_node.*``); it prints that entry as listed with a reason and not verified. The equivalence check proved the final netlist, with its 360 gate copies and their buffers, equal to the synthesized netlist and the RTL with ``scan_en`` at 0. The ``rtl`` check passed with 833 of 27,000 compare points on 20,000 random cycles rather than a proof, all arithmetic registers as in version 1.1 (``doc/specification.rst``, Equivalence).

Figures against version 1.1
---------------------------

Every margin of ``signoff_06.rst`` against this run. Power, timing through the memories and IR drop rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - 1.1 (``signoff_06.rst``)
     - 1.2 (this run)
   * - setup WNS, func, ss / tt / ff
     - >= 0
     - +0.107 / +2.056 / +2.808 ns
     - +0.177 / +2.075 / +2.816 ns
   * - hold WNS, func, ss / tt / ff
     - >= 0
     - +0.474 / +0.192 / +0.114 ns
     - +0.499 / +0.231 / +0.118 ns
   * - hold WNS, shift, ss / tt / ff
     - >= 0
     - +0.420 / +0.160 / +0.095 ns
     - **+0.141 / +0.122 / +0.051 ns**
   * - ``clk_smp`` insertion at ss (clock report)
     - <= 3.5 ns
     - 3.489 ns (11 ps in hand)
     - 3.392 ns (108 ps in hand)
   * - ``clk_smp`` skew at ss
     - <= 0.6 ns
     - 0.539 ns
     - 0.558 ns
   * - output registers at ss
     - <= 3.0 ns
     - 2.953 ns
     - 2.894 ns
   * - port skew at the channelizer registers (sign-off)
     - <= 0.5 ns
     - 0.401 ns
     - 0.375 ns
   * - ``clk_ing`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 1.735 ns, 0.019 ns
     - **2.139 ns, 0.120 ns**
   * - ``clk_ring`` insertion and skew at ss
     - <= 3.0 ns, <= 0.6 ns
     - 1.530 ns, 0.023 ns
     - **1.962 ns, 0.289 ns**
   * - clock-pin slew at tt (sign-off)
     - <= 150 ps
     - passed
     - 131.6 ps
   * - worst slew at ss (sign-off's extraction)
     - <= 0.5 ns
     - 0.4285 ns
     - 0.3803 ns
   * - hold buffers; share needed at tt (ss, ff)
     - <= 8%
     - 277, 1,150 um2; 0.00% (0.00%, 0.03%)
     - 350, 1,728 um2; 0.07% (0.08%, 0.07%)
   * - IR drop at tt, worst rail
     - <= 3%
     - 0.29%
     - 0.29%
   * - routed standard-cell area
     - -
     - 564,635 um2
     - 548,273 um2
   * - wire length
     - -
     - 2,295,210 um
     - 2,268,684 um
   * - power at tt on the workload
     - <= 120 mW
     - 130.144 mW
     - 120.619 mW (open)

The margins that fell by more than 20 ps, in bold:

* **Shift hold at ss** (+0.420 to +0.141 ns). The worst shift hold at ss is now an input, ``ring_in_data[1]`` into ``u_ring_node.in_data[1]``. The ring tree is delayed to meet its gated registers (one ``clkbuf_16`` beside its mux and two stages at its first buffer), so its registers come 0.43 ns later than in version 1.1, and an input's hold is judged against that later capture.
* **Shift hold at tt and ff** (+0.160 to +0.122 ns, +0.095 to +0.051 ns), both at ``chn_beam[2]``. An output's hold is judged against the early arrival at the port's reference register. For ``chn_sample[12]`` the reference register came 0.118 ns later than in version 1.1 and its output register only 0.082 ns later, so its slack fell by 0.036 ns; ``chn_beam[2]`` follows the same pattern. Against the mean arrival the margin of ``chn_sample[12]`` is now -0.004 ns at tt and -0.030 ns at ff (``doc/specification.rst``, Hold): the sign-off's check passes, but the lead that the port budgets assume is spent in shift. The hand-off's constraint check, in the router's timer, which takes the late arrival at the reference pin, read -0.006 ns for shift hold at ff on the same ports; it reports and does not judge that figure.
* **clk_ing insertion and skew** (margins 404 and 101 ps less). The FIFO words behind their gates and buffers came later than the free registers, so the rest of the ingress tree is delayed by three stages ahead of its entry buffer to meet them; the two groups still differ by up to 0.12 ns.
* **clk_ring insertion and skew** (margins 432 and 266 ps less). As for the ingress tree; the ring tree is aimed within 0.15 ns, since one stage was the finest step, and its gated held data and free registers spread by 0.29 ns.

``clk_smp`` skew rose by 19 ps, within 20 ps. Every other margin grew.

Release run
-----------

``signoff run signoff/swa.toml --release -j 8 --out build/signoff/release`` then ran on the same build, in the same clone, with ``runs/signoff.csv`` as the record option had just written it. It took 14.5 minutes (872 s). It compared the lock and the 21 recorded figures, and every check passed but the power goal, which a release run does not accept as open:

.. code-block:: text

   PASS  lock         3 of 3       PASS  record       21 of 21     PASS  drc          3 of 3
   ... the same checks as above, each passed ...
   FAIL  goals        6 of 7 items passed
         fail power_mw: 120.62 (at most 120) [open: ...]
   SIGNOFF FAIL swa (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

Version 1.2 is this layout, built from commit fef5761. It is released, not signed off: it passes every other check and lowers power from 130.14 to 120.62 mW, but misses the goal of 120 mW. Version 1.1 (commit 6975631) stays the signed-off version.

Hand-off
--------

After the release run, ``make handoff THREADS=8``, ``make handoff-check`` and ``make handoff-check-cases`` ran in the same clone on the same build, 31 s together (the views were up to date). The views' checks passed: the abstract (199 pins on their planned edges, 68 shapes of each supply on met5 at each side edge), both modes' constraints at every corner without a warning, and 632 port checks of the timing models within 10 ps of flat timing (largest -3.6 ps, ``chn_sample[28]`` setup at ss). The three faulty views each failed with their own message:

.. code-block:: text

   handoff_pin_off_edge: failed as it must: lef check: chn_beam[0] at (1966.200 907.310) is not on one die edge
   handoff_unmatched_port: failed as it must: sdc check: [WARNING STA-0366] port 'chn_valid_q' not found.
   handoff_changed_arc: failed as it must: model check: ss_100C_1v60 chn_sample[0] setup: model slack 0.1175 ns,
     flat 0.1403 ns, -22.8 ps

The constraint check's shift hold at ff read -0.006 ns at ``chn_beam[2]`` in the router's timer, where the sign-off reads +0.051 ns; the check reports that figure and does not judge it (see above).

Not run in this sequence
------------------------

The bad-input cases of the clock, hold and slew reports, whose scripts did not change. The slew stage's new reading of OpenROAD's pin list was seen to fail once by hand on the ECO database of this layout, with a list holding an unparsed line (``FLW-0088 unparsed line``); the flow has no case for it, since it needs a routed database.
