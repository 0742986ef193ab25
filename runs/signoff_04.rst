make signoff from a clean checkout at 813c0eb
=============================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 813c0eb with an empty build folder. It synthesized the RTL, built the layout through the antenna stage and the GDS, ran the sign-off command with every check, wrote the hand-off views and the layout picture, and ran the project's own scripts. It took 28 minutes, most of them in the comparison with the RTL (24 minutes), which ran beside the other checks. The record option wrote the run's main figures to ``runs/signoff.csv``, which later runs are compared with.

.. code-block:: text

   PASS  antenna      1 of 1 items passed       PASS  lvs          11 of 11 items passed
   PASS  bench        18 of 18 items passed     PASS  macros       11 of 11 items passed
   PASS  clocks       16 of 16 items passed     PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed     PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed     PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed       PASS  power        5 of 5 items passed
   PASS  crossings    11 of 11 items passed     PASS  routing      6 of 6 items passed
   PASS  design       14 of 14 items passed     PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed       PASS  sdc          23 of 23 items passed
   PASS  electrical   19 of 19 items passed     PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed       PASS  slack        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed       PASS  structure    6 of 6 items passed
   PASS  gatesim      24 of 24 items passed     PASS  goals        3 of 3 items passed
   PASS  grid         7 of 7 items passed       N/A   record       17 figures were written to runs/signoff.csv
   PASS  ir           2 of 2 items passed       N/A   lock         (no copy of the locked limits beside the clone)
   SIGNOFF PASS swa: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The clone had no copy of the locked limits beside it, so ``lock`` had nothing to compare there. The landing checks (``make ci``) run ``lock`` in the working tree, where it passes.

Timing
------

.. list-table:: Worst slack by mode and corner (ns)
   :header-rows: 1

   * - mode
     - check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - setup
     - +0.058
     - +2.001
     - +2.766
   * - func
     - hold
     - +0.349
     - +0.214
     - +0.121
   * - shift
     - setup
     - +20.385
     - not read
     - not read
   * - shift
     - hold
     - +0.222
     - +0.134
     - +0.070

The worst setup path at ss is a channelizer output, and the worst hold path is the same output in shift at ff, against the tester's strobe.

.. code-block:: text

   36  111.1254  0.1917  0.3476  3.1302 ^ clkbuf_output_registers/X (sky130_fd_sc_hd__clkbuf_16)
                 0.1917  0.0023  3.1325 ^ u_output.chn_beam[0]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_4)
    2   15.6474  0.1045  0.8328  3.9653 ^ u_output.chn_beam[0]$_SDFF_PP0_/Q (sky130_fd_sc_hd__sdfxtp_4)
    1   22.0595  0.0766  0.2083  4.1736 ^ output24366/X (sky130_fd_sc_hd__buf_8)
                                 0.0583   slack (MET)

Port skew at ss was 0.414 ns against 0.5 ns. Paths through the memories rest on their typical-only views and are estimates.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - X check after reset (four-state simulation)
     - passed: 1,747 samples of the control outputs known over 400 cycles of ``clk_smp``
   * - scan shift on the final netlist
     - passed: 16 chains, 8,808 scan flops, 1,287 shift cycles
   * - clock report, on the sign-off's extraction
     - failed: ``clk_smp`` insertion 3.531 ns at ss against 3.5 ns; skew 0.549 ns, output registers 2.987 ns against 3.0 ns, ``clk_ing`` 1.867 ns and 0.029 ns, ``clk_ring`` 2.069 ns and 0.082 ns, all passed
   * - hold report
     - passed: hold buffers 0.27% of the standard-cell area at every corner, against 8%
   * - floorplan and scan check
     - passed: utilization 44.1% after placement, keep-outs, pin sides, macro orientation, 16 chains, routing layers

``make signoff`` therefore ended with ``failed: clock-report``. The latest of the 207 sinks over 3.5 ns are the schedule memory's read clock (3.530 ns) and the slew controller's registers (3.525 ns) at the north end of the spine. The tree builder reaches them through a branch that runs up to the north edge for the epoch port registers and comes back south. Four attempts were made on the insertion:

.. list-table::
   :header-rows: 1

   * - attempt
     - insertion at ss (ns)
     - kept
   * - tree cells kept as built through the later repairs (813c0eb)
     - 3.552 to 3.531
     - yes
   * - tree builder's skew limit 0.12 ns in place of 0.3 ns
     - latest sink 0.15 ns later on the clock stage's estimate
     - no
   * - schedule memory's read clock on the free-clock memory branch
     - output budget missed by 0.056 ns (``signoff_03.rst``)
     - no
   * - the 121 registers on the free clock above the memories on a branch of their own
     - 3.536, setup +0.028 ns; the main tree's mean fell by 72 ps on the clock stage's estimate, its latest sinks did not
     - no

The miss stands in ``signoff/pending`` with the best figure, 3.531 ns.

Power and IR drop
-----------------

The workload's activity gave 130.9 mW at tt, of which 58.7 mW in the memories by their typical-only views (an estimate). The IR analysis takes each memory at 2.5 mW, as the specification asks, and read 4.5 mV (0.25%) of static drop on each rail, fed at the supply pins on the west and east edges. It rests on that assumed power and is an estimate.
