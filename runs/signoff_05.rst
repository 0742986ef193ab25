make signoff from a clean checkout at 949670a, and release 1.0
==============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a fresh clone of commit 949670a with an empty build folder, on the compact outline of ``outline_02_gcell_faces.rst`` (layout 02n). It took 34.5 minutes. ``THREADS=8`` is the count with which that layout was built during the outline work, so the flow repeated it exactly. The record option wrote 19 figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  design       14 of 14     PASS  slack        36 of 36     PASS  power        5 of 5
   PASS  size         2 of 2       PASS  corners      12 of 12     PASS  gatesim      24 of 24
   PASS  structure    6 of 6       PASS  placement    4 of 4       PASS  ir           2 of 2
   PASS  bench        18 of 18     PASS  coverage     3 of 3       PASS  lvs          11 of 11
   FAIL  crossings    9 of 11      PASS  exceptions   3 of 3       PASS  mutants      2 of 2
   PASS  equiv        6 of 6       PASS  constrained  19 of 19     PASS  rtl          7 of 7
   PASS  antenna      1 of 1       PASS  clocks       16 of 16     PASS  drc          3 of 3
   PASS  parasitics   3 of 3       PASS  sdc          23 of 23     PASS  goals        6 of 6
   FAIL  electrical   17 of 19     PASS  macros       11 of 11
   PASS  grid         7 of 7       PASS  routing      6 of 6
   SIGNOFF FAIL swa (not signed off): 26 passed; failed: crossings, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults, record

Every project script passed: the X check after reset, the scan shift simulation (16 chains, 8,808 flops, 1,287 shift cycles), the clock report, the hold report, the floorplan check, the hand-off views and their checks, and the workload figures.

Failures
--------

``crossings`` failed on the configuration, not on the design. The chains are stitched by location, and on this layout the last flop of the ``clk_ring`` chain is ``u_ring_node.ring_out_frame``, while the crossing entry for ``scan_out`` still named ``ring_out_data``:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_node.ring_out_frame (clk_ring) to scan_out[15] (clk_smp)

Commit be18a3c names the new flop, and ``signoff run --only crossings`` on the same layout, built from the same commit with the same thread count in the working tree, then passed (11 of 11).

``electrical`` failed on two nets at ss, 9 and 4 ps over the slew limit. Three attempts on them are in ``outline_02_gcell_faces.rst``, and they stand in ``signoff/pending``:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst gen_beam[7].u_beam_mem.u_sram/din0[11] 0.5093 ns (at most 0.5),
        load_slew38670/A 0.5038 ns (at most 0.5)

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

.. list-table:: Against the layout of ``signoff_04.rst``
   :header-rows: 1

   * - figure
     - signoff_04 (813c0eb)
     - signoff_05 (949670a)
   * - die (um)
     - 2007.98 x 1965.90
     - 1969.00 x 1863.10
   * - die area (um2)
     - 3,947,489
     - 3,668,444
   * - starting utilization of the rows
     - 37.4%
     - 48.8%
   * - output setup at ss (ns)
     - +0.058
     - +0.107
   * - port skew (ns)
     - 0.414
     - 0.401
   * - shift hold at ff (ns)
     - +0.070
     - +0.095
   * - ``clk_smp`` insertion at ss, clock report (ns)
     - 3.531
     - 3.489
   * - ``clk_smp`` skew at ss, clock report (ns)
     - 0.549
     - 0.539
   * - output registers' insertion at ss (ns)
     - 2.987
     - 2.953
   * - static IR drop at tt (estimate)
     - 0.25%
     - 0.29% (5.2 mV)
   * - standard-cell area (um2)
     - 560,239
     - 564,620
   * - hold buffers at tt, share of the standard-cell area
     - 0.27% (previous method)
     - 0.00% (2 buffers needed), 0.02% at ff

Timing through the memories and the IR drop rest on the memories' typical-only views and are estimates. The workload ran 50,000 cycles at 75.002 Msps with no underflow and 29 cycles of epoch latency on the RTL, the synthesized netlist and the final netlist (``runs/workload.csv``). Its activity annotated 100% of the 195,995 pins of the power check, which gave 130.1 mW at tt.

Release run
-----------

``signoff run signoff/swa.toml --release`` ran in the same clone after it was brought to commit be18a3c, which changes only the sign-off's configuration and the pending list, on the layout that ``make signoff`` had built. It took 27 minutes with ``-j 12``.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst gen_beam[7].u_beam_mem.u_sram/din0[11] 0.5093 ns
              (at most 0.5), load_slew38670/A 0.5038 ns (at most 0.5) [open: ...]
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL swa (not signed off): 28 passed; failed: electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, ``crossings`` among them, and the recorded figures matched (``record``). A release allows no open item, so the listed slew miss fails it. Version 1.0 is this layout, not signed off.

The landing checks (``make ci THREADS=3``) passed on a fresh clone of commit 7d4bbee in 20 minutes: 14 passed, 0 failed.
