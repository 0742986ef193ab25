Metal revision 1.4.1: status bits and layout revision
=====================================================

Version 1.4.1 adds ``STATUS.BEAM_FLAGS`` and ``STATUS.HOLD_OFF`` and sets ``ID`` bits 7:0 to 0x02 in metal and vias alone, on the final layout of version 1.4 (``doc/specification.rst``, Metal revision 1.4.1). The layout routes clean, keeps every base layer, pin and the outline, and is proved equal to the revision's RTL. It is not signed off: the OR of the 16 sticky bits breaks the slew limit at ss, and the leaf that took the new register breaks the clock-pin slew limit at tt. Three attempts missed, and version 1.4 stays signed off.

Start and sources
-----------------

The start layout is the main build's ``build/swa/final/swa.def``, rebuilt from this tree, whose RTL and flow are those of version 1.4. Its checksum equals ``eco/status_bits/base.sha256`` (83e63b82...e0b6), which the ECO checks before the edit. The RTL and bench are the tree's with ``eco/status_bits/rtl.patch`` and ``bench.patch`` applied to a copy. The revision's synthesis (37,900 cells, 8,809 registers) is the equivalence reference.

Attempts
--------

All three use the change list ``eco/status_bits/changes.tsv`` and differ in how the spares are chosen. Each layout was routed with every other net held, and the router reported no violation.

.. list-table::
   :header-rows: 1

   * - attempt
     - choice of spares
     - result
   * - 1
     - by route length and crowding alone (26 spares, one ``buf_4`` on the hold-off route); one ``o21ai_1`` of island 44 left out, after its B1 and Y wires kept a met1 spacing fault through three router calls
     - slew over 0.5 ns at 108 pins at ss (worst 2.295 ns, ``spare_51_nor2_1_0/Y``), capacitance over at 3 pins (80.2 fF), clock-pin slew 154.3 ps at tt
   * - 2
     - with the reach of each driver (150 um for drive 1 and for a new load on an existing net, 250 and 450 um for drives 2 and 4, 40 um from a clock leaf), ``o21ai_1`` and ``a21oi_1`` standing in for NOR2 and NAND2, and a second ``buf_4`` on the hold-off route (27 spares); 19 connections stay beyond reach
     - slew over at 101 pins at ss (worst 1.424 ns, ``spare_52_nand2_1_0/B``), 19 at tt, 2 at ff; capacitance clean; clock-pin slew 151.65 ps at tt. This layout is the one that ``make signoff`` builds.
   * - 3
     - with the reach measured on attempt 1 (55 um for a new load on an existing net, 60 um for drive 1) and every connection held to it
     - no choice: 43 connections beyond reach, 10 of them on the 16 sticky registers' outputs

Diagnosis
---------

On attempt 1 the sticky registers' nets went over 0.5 ns at about 105 um of wire (``u_regs.overflow[3]`` 0.53 ns at 112 um, ``overflow[2]`` 0.57 ns at 120 um, ``overflow[0]`` under the limit at 98 um). They are driven by ``sdfxtp_1`` flops and were 15 to 50 um long, so a new branch may be about 55 um. The 16 registers lie 32 to 72 um from island 44 and 67 to 125 um from island 43, and every other island is more than 150 um away. Island 44's 14 logic cells would all be needed as taps, and the first level's NOR outputs (1.03 ns at 131 um for a ``nor2_1``) would then have no cell left to carry them out of the island. The hold-off register and the ``ID`` change fit: their nets pass the slew limit on attempt 2, and the clock leaf of ``u_regs.overflow[4]`` misses only because the choice put the new flop in island 43, 78 um from the leaf's registers, where island 44's flop would have served.

Layout
------

Attempt 2 takes 27 spares from 8 islands (``runs/reports/status_bits/spare_check.txt``), moves 5 pins of existing cells, makes 27 nets and routes 41 existing ones again: 26 signal nets, the scan enable ``net561``, the clock leaf ``clknet_leaf_9__2508_`` and 13 tie nets. The new register joins scan chain 4 between ``u_regs.overflow[3]`` and ``u_regs.overflow[4]``, which is then 570 flops long. ``runs/spares_141.png`` marks the used islands in yellow, the used spares in green and the routed nets in cyan.

``make eco-rehearsal-timing`` times both layouts alike on the router's extraction. Every path through the touched nets keeps nanoseconds of setup, and hold rose on each, since the nets are longer. The leaf's 32 registers arrive 24 ps later at ff:

.. code-block:: text

   item                   scene measure         before     after   change
   u_regs.underflow[4]    ss    setup            9.133     6.569   -2.564
   u_regs.overflow[3]     ff    hold             0.226     0.306   +0.080   -> spare_43_sdfxtp_1_0/SCD
   net24205               ss    setup            7.291     7.187   -0.104   holdoff_q -> realign_stops[1]
   net24205               ff    hold             0.426     0.443   +0.017
   clknet_leaf_9__2508_   ff    mean arrival     1.180     1.204   +0.024

Sign-off
--------

``make signoff`` on the main build (``signoff run signoff/status_bits.toml -j 8``, 896 s):

.. code-block:: text

   PASS  bench        18 of 18 items passed, 60 s
   FAIL  electrical   13 of 19 items passed, 168 s
         fail slew/func/ss_100C_1v60: 101 pins over; worst spare_52_nand2_1_0/B 1.424 ns (at most 0.5)
   PASS  equiv        6 of 6 items passed, 237 s
   PASS  frozen       15 of 15 items passed, 253 s
   FAIL  clocks       14 of 16 items passed, 256 s
         fail slew/func/tt_025C_1v80: 151.65 ps (at most 150), spare_43_sdfxtp_1_0/CLK; 33 of 8809 pins over
   PASS  gatesim      24 of 24 items passed, 469 s
   PASS  lvs          11 of 11 items passed, 608 s
   PASS  rtl          7 of 7 items passed, 845 s
   PASS  drc          3 of 3 items passed, 896 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL status_bits (not signed off): 28 passed; failed: clocks, electrical, record

The record check failed because ``runs/signoff.csv`` had no rows for the revision yet, and the clean-checkout run records them (``signoff_10.rst``). The two misses stand in ``signoff/pending``. The gate-level runs of the revision's bench pass on the final netlist, so ``BEAM_FLAGS``, ``HOLD_OFF`` and the new ``ID`` work as built.

The project's scripts on the same layout: the scan shift passed through 16 chains with 8,809 of 8,868 scan flops (the other 59 are spare flops); the hold report passed at every corner (0.07% hold buffers at tt, 59 tied spare flops counted apart); the clock report gave the same insertion and skew as version 1.4 (``clk_smp`` 3.343 ns and 0.517 ns at ss); the outputs' shift hold against the mean arrival stayed +0.004 ns at tt and -0.027 ns at ff; the spare check found 27 used spares off their ties and 52 islands with every type still free, which leave 391.6 um of coverage in the regions; the hand-off views passed their checks, and their abstract equals version 1.4's pin by pin (only the supply pins' order differs).

Against version 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.4 (``signoff_09.rst``)
     - version 1.4.1
   * - power at tt (estimate)
     - 119.83 mW
     - 119.85 mW
   * - cell area
     - 546,806 um2
     - 546,806 um2 (the spares were counted before)
   * - setup WNS at ss; hold WNS
     - +0.160 ns; +0.061 ns
     - +0.160 ns; +0.061 ns
   * - worst slew at ss
     - 0.4266 ns
     - 1.424 ns (``BEAM_FLAGS`` tree)
   * - clock-pin slew at tt
     - 123.2 ps
     - 151.65 ps (``clknet_leaf_9__2508_``)
   * - wire length
     - 2,254,040 um
     - 2,260,052 um

The two slews fall by more than 20 ps, for the causes above. No other margin moved by more than 1 ps.

Not run or open
---------------

A layout of the hold-off register and ``ID`` alone was not built, since the revision's RTL asks for all three fields and equivalence would fail without ``BEAM_FLAGS``. The project's own equivalence run (``make equiv``) of the ECO netlist against the revision's RTL was left undecided when given the revision's synthesis hints, which do not match the version 1.4 netlist. The sign-off's equivalence and RTL checks stand for it.
