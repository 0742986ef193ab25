Version 1.5: late refills in the slew controller
================================================

A hold-off right after an epoch strobe left every later segment one epoch late for good. The slew controller compared a beam's next segment only in the cycle after a strobe and fetched the following segment only after the apply, so a segment that came into its registers after its strobe waited for the next one, and its successor came late as well. A beam still pending at a strobe lost that strobe without ``REFILL_LATE``, and the fetch engine served the lowest waiting beam first. The repair (commit d7f4753) is in the interface specification, Epoch and segments: a beam follows a strobe that it takes or cannot yet take, and compares each segment that comes into its registers with that strobe's count at once, and the engine takes the waiting beams in turn. The whole flow ran again from synthesis, and the layout needed three changes to its clock stage and one to its slew stage.

Fault and repair
----------------

The testbench case (``+test=late_refill``, also at the end of the ``boundary`` run) runs all eight beams on segment 0 with segments 1 to 7 valid, segment s due at epoch E + s - 1, seven strobes 48 cycles apart and ``chn_holdoff`` high from cycle 49 for 38 or 60 cycles. It was committed ahead of the repair (05102d2). On the slew controller of 428bf64, seed 1:

.. list-table::
   :header-rows: 1

   * - hold-off
     - ``SEGMENT_INDEX``, beams 0 to 7, 60 cycles after the last strobe
     - ``STATUS``
     - sample errors
   * - 38 cycles
     - 7 7 7 7 7 7 7 0
     - 0x14
     - 776
   * - 60 cycles
     - 7 7 7 7 7 7 6 7
     - 0x14
     - 859

Seed 2 gave 0 7 7 7 7 7 7 7 and 7 7 7 7 7 7 7 6. After the repair every beam reads 0 with ``REFILL_LATE`` set, after 12 late refills with 38 cycles and 22 with 60 (seed 1), and the scoreboard matches every sample. A sweep of the hold-off from 1 to 100 cycles on seeds 1 to 3 passed. The fetch engine reads four words a segment, one segment every four cycles, so the refills that a long hold-off defers are caught up at about four a strobe interval, and a beam can be late for more than one segment before the schedule is in step again.

Two cycle-level points of the rule came out of the testbench and are stated in the specification: a strobe compares what is in the registers in cycle 1, so a segment that arrives then is compared at the strobe and its beam is not late, and a beam follows a strobe until cycle 1 of the next, so a segment that arrives in the next strobe's own cycle is still compared with the count of the strobe before.

The sign-off's mutant check then left one survivor in the new round-robin choice: bit 0 of the started beam inverted for one of its eight terms, which starts the neighbour of the waiting beam. The ``segments`` run now makes a beam wait at every distance from the beam that the engine started last, with a strobe in the cycle before its segment is due, and a mutated copy of the controller fails the run for each of the eight terms (bb1797d). The check catches 28 of 30 and 18 of 20 again, with the four survivors of ``tb/README.rst``.

Flow runs
---------

Synthesis gave 37,652 cells and 8,820 registers (8,809 before, the eleven new ones being the follow bits and the engine's last beam), and a different draw of the unchanged units, as with every change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - run
     - settings
     - result
     - what followed
   * - 1
     - version 1.5's flow (leaves of at most 32 registers, output lead 0.18 ns)
     - The tree builder made a nine-level sample tree of 203 leaves (221 in the release layout of 2dab236), 3.202 ns at ss before the branches and 3.295 ns with them on the clock stage's estimate (3.115 and 3.215 ns). On the ECO stage's layout the sign-off read output setup at ss at -0.052 ns (``chn_sample[11]``) and the clock report the latest ``clk_smp`` register at 3.513 ns against 3.5 ns. The slew stage stopped (FLW-0086): after its own buffers and routes, two resampler nets, ``u_farrow._02438_`` and ``_04155_``, read 0.4596 and 0.4584 ns against the 0.45 ns guard.
     - clock stage trials on run 1's placement
   * - trials
     - leaves of at most 32, 28 and 24 registers on run 1's placement
     - 32: nine levels, 3.202 ns before the branches. 28: the same tree, 3.203 ns. 24: eight levels, 320 leaves, 2.937 ns, with the sample clock's gate branch 0.019 ns after the main tree's mean with no stage, which the clock stage refused (FLW-0047).
     - leaves of 24; the gate branch accepted within its tolerance
   * - 2
     - leaves of at most 24; output lead 0.11 ns, aimed no later than 3.02 ns; the sample clock's gate branch may come up to 0.15 ns after the main tree's mean; the slew stage mends in up to three rounds
     - Main tree 3.060 ns at ss with the branches on the clock stage's estimate, output registers 2.943 ns; the gate branch came 0.014 ns after the mean. The slew stage needed one round. Every sign-off check passed but the record check (``excepted_endpoints`` 360 against the recorded 356, for a new netlist). Output hold against the mean +0.104 ns at tt and +0.034 ns at ff. The dry run of the choice of spares left two connections of the ``BEAM_FLAGS`` OR 62 um from their driver (reach 60 um), where 48 starts and 16,000 annealing moves found a choice within reach at a lower cost.
     - the dry run's wider search; release layout

The scan clock's balance took out two buffers on run 2 (``clkbuf_2_0_0_scan_clk``, ``clkbuf_3_0_0_scan_clk``), and the sample tree's mean arrival in shift moved with them from 4.294 to 4.572 ns on the clock stage's estimate, while the ingress and ring trees came to 4.274 and 4.227 ns. The balance judges the two trees against the sample tree as it stands after each removal and does not hold the sample tree in place, and why that tree moved was not traced. At sign-off the ingress and ring trees arrive in shift 0.315 and 0.127 ns before the sample tree at ss, where they came after it before. Shift hold passes at every corner (+0.100 ns at ff), and the earlier trees pull the mean arrival that the outputs' shift hold counts from earlier, which helps that figure.

Against the release layout of 2dab236
--------------------------------------

Both from ``make signoff`` in the main tree; the clean-checkout run of the release commit is in ``signoff_12.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - 2dab236
     - this layout
   * - power at tt on the workload (estimate)
     - 119.56 mW
     - 119.37 mW (clock 12.47 mW)
   * - standard-cell area, spares included
     - 545,638 um2
     - 542,639 um2
   * - setup at ss: outputs; inside
     - +0.043; +0.438 ns
     - +0.163; +0.457 ns
   * - setup at tt, ff
     - +2.018, +2.778 ns
     - +2.069, +2.813 ns
   * - hold func; shift (ss, tt, ff)
     - +0.477, +0.210, +0.095; +0.318, +0.172, +0.082 ns
     - +0.509, +0.229, +0.115; +0.509, +0.210, +0.100 ns
   * - outputs' shift hold against the mean, tt and ff
     - +0.037, -0.008 ns
     - +0.104, +0.034 ns
   * - ``clk_smp`` at ss: mean, latest, skew; output registers
     - 3.323, 3.439, 0.424; 3.024 ns
     - 3.130, 3.208, 0.322; 2.889 ns
   * - ``clk_ing`` and ``clk_ring`` at ss: latest, skew
     - 2.307, 0.430; 1.873, 0.365 ns
     - 2.331, 0.447; 2.054, 0.279 ns
   * - ``scan_clk`` skew over all registers at ss
     - 0.795 ns
     - 0.492 ns
   * - hold buffers, largest share of a corner
     - 0.01%
     - 0.02%
   * - slew at ss; clock-pin slew at tt
     - 0.429 ns; 129.0 ps
     - 0.401 ns (a memory's address pin); 121.1 ps
   * - IR drop, VPWR and VGND (estimate)
     - 0.284%, 0.249%
     - 0.281%, 0.259%
   * - wire
     - 2,263,812 um
     - 2,261,552 um
   * - spares
     - 85 islands, 8,083 um2
     - 72 islands, 6,847 um2
   * - hand-off constraint check, output setup at ss
     - -0.011 ns
     - +0.088 ns

The spare plan placed 49 islands for the reach groups (63 before) and 72 in all, because the registers of the groups stand otherwise on this placement. The spare check and the reach check pass, and the dry run takes 27 spares with every connection in reach.

Not checked
-----------

The slew stage's further rounds were not needed on run 2, so they have run on no layout, and run 1 was not taken on to a final layout with them. The clock power of the release layout of 2dab236 was not recorded, so the 117 more leaf buffers of this tree are not set against it; the total fell by 0.19 mW.
