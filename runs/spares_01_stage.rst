Spare cells: where the stage runs
=================================

Version 1.4 adds 60 islands of spare cells (6,231 um2) to the layout of version 1.3 (``doc/specification.rst``, Spare cells). The first layout with them, with the spare stage right after scan stitching, failed the sign-off on output setup at ss and missed the insertion target. This record gives the cause and the stage order that followed. The RTL, constraints and testbench are those of version 1.3.

First layout
------------

The spare stage ran after scan stitching, on the globally placed design, and fixed each island on the sites that the plan gives it. The placement stage then legalized the design around the islands. Power and area held, but the sample clock came later and the output registers with it (``signoff run``, THREADS=8, on that layout):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 134 s
         fail output_setup/func/ss_100C_1v60: -0.069619 ns (at least 0), u_output.chn_sample[1]$_SDFF_PP0_/Q to chn_sample[1]; 36 of 46 endpoints miss, by 1.114 ns in all
   port_skew/func/ss_100C_1v60/clk_smp: 0.35786 ns (at most 0.5), u_output.chn_sample[12]$_SDFF_PP0_/CLK at 3.115, mean 3.473
   figures: cell_area_um2=5.4771e+05 power_mw=119.98 setup_slack_ns=-0.069619 hold_slack_ns=0.050062

The output registers' clock reached them at 3.275 ns against 3.048 ns in version 1.3, and the sample clock's mean arrival at the sign-off was 3.473 ns against 3.253 ns in version 1.3, so even its mean lay beyond the 3.45 ns of insertion kept in hand. The output budget counts from the clock at the pin, so every picosecond of the registers' insertion comes off output setup, and the lead of the output registers over the mean (0.358 ns, 0.355 ns in version 1.3) could not grow without costing their hold in shift.

Cause
-----

The tree builder made a different sample tree. Its own summary for ``clk_smp`` at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - layout at the tree stage
     - leaf buffers
     - path depth
     - latency (ps)
   * - version 1.3
     - 208
     - 7 to 8
     - 3018 to 3128
   * - spares before the placement's legalization
     - 294
     - 9 to 10
     - 3216 to 3310
   * - spares after placement, on free sites, nothing else moved
     - 355
     - 8 to 9
     - 3140 to 3228
   * - the same, spare flops taken out at the tree stage's start
     - 210
     - 8 to 9
     - 3066 to 3213
   * - the same, logic spares and ties taken out instead
     - 202
     - 9 to 10
     - 3157 to 3316
   * - the same, every spare taken out at the tree stage's start
     - 208
     - 7 to 8
     - 3018 to 3128

Legalizing around islands fixed before placement moved 6,825 of the 8,808 flops (median 1.8 um, 90% within 7.3 um). Putting the spares on free sites after placement moved nothing, and still changed the tree, as did taking out either half of them. Only with every spare gone did the builder make version 1.3's tree again. The tree builder places its leaf buffers where rows have room, so any spare in the free sites changes its clusters and levels. Two limits on the clusters' span (150 and 300 um, on the first layout) gave 366 and 221 leaf buffers and the same depth, and were not kept.

The free-site placement also spread the islands: one cell stood 41.7 um from its planned place, and the spare check read 161.0 um at the farthest against 150 um.

Stage order
-----------

The spare stage now runs after the clock trees. The tree builder therefore sees the placed design of version 1.3 and builds its tree. The islands go on their planned sites, and a spare whose site holds a register or a clock cell takes the nearest site clear of them. The logic is legalized around the islands with every cell on a clock net held in place (9,915 cells), so the trees stay as built. The farthest spare stood 16.3 um from its planned place, and the spare check read 144.8 um at the farthest on the spare stage's layout. The repair, route, ECO and slew stages see the spares as fixed cells. The tree stage does not, and a spare flop that an ECO clocks joins a leaf as the ECO rehearsal does (``runs/eco_01_rehearsal.rst``).

Two routed layouts then needed changes to the slew stage, because their nets differ from version 1.3's. A 480 um route along the schedule memory's east side, which has no rows, could not be split at its middle, so its buf_4 driver now takes the split buffer's size (buf_8). A net of five clock gate enables, one of them 760 um west of the driver, read 0.4707 ns at the far gate, and the stage now gives the worst load of a net with several loads its own buffer halfway, where it stopped before.

Result
------

With the stage after the trees, the clock tree stage's summary is version 1.3's to the picosecond (208 leaf buffers, depth 7 to 8, latency 3018 to 3128 ps), and the sign-off of the clean-checkout build (``signoff_09.rst``) reads:

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.3
     - first layout
     - version 1.4
   * - output setup at ss
     - +0.159 ns
     - -0.070 ns
     - +0.160 ns
   * - ``clk_smp`` mean arrival at ss (sign-off)
     - 3.253 ns
     - 3.473 ns
     - 3.247 ns
   * - hold WNS
     - +0.062 ns
     - +0.050 ns
     - +0.061 ns
   * - power at tt
     - 119.98 mW
     - 119.98 mW
     - 119.83 mW
   * - cell area
     - 540,148 um2
     - 547,710 um2
     - 546,806 um2
   * - ``clk_smp`` latest arrival at ss (clock report)
     - 3.342 ns
     - not run
     - 3.343 ns
   * - spare check, farthest in the regions
     - -
     - 142.0 um
     - 144.7 um

The first layout's area grew by 1,331 um2 beyond the spares themselves, where the final one grew by 427 um2.
