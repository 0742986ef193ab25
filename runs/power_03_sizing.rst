Power and area recovery by sizing
=================================

Version 1.2 draws 120.62 mW at tt on the workload and has 548,273 um2 of cells. Its gates, trees and repairs were chosen for timing, and no cell had been sized for power. This record measures the cells of that layout by class, chooses the classes to size, and gives each attempt with its figures. The RTL and the testbench are those of version 1.2. Every power figure rests on the memories' typical-only models and is an estimate.

Measurement of version 1.2
--------------------------

``make power-classes`` joins four sources on the layout of version 1.2 (commit fef5761, sign-off output of the release run of ``signoff_07.rst``):

* the sign-off's power of each cell at tt on the workload (``power/instances.tsv``);
* the worst setup slack of any path through each cell at ss, from ``scripts/cell_slack.tcl`` in OpenROAD's timer on the sign-off's ss parasitics and the functional constraints; for a clock cell this is the worst path that it clocks;
* the stage that first holds each cell, from the DEF of every layout stage, and each cell's size against the synthesized netlist;
* the hold buffers recorded by the repair stages.

The per-cell table holds 98.12 mW. The remaining 22.50 mW of the sign-off's 120.62 mW is the memories' share that the configuration adds (``power.macro_mw``).

.. code-block:: text

   class                                         cells  area (um2)  internal  switching  total (mW)  setup slack at ss (ns): min / 10% / 50% / 90%
   clock gate copies (sdlclkp_4)                   360       8,108     0.815      0.047     0.862    1.144 / 4.096 / 5.736 / 11.072
   buffers behind the gates (clkbuf_16)            360       9,009     0.270      0.135     0.404    1.144 / 4.246 / 10.246 / 11.246
   main trees' buffers                             374       8,060     3.784      7.585    11.370    0.177 / 1.086 / 2.077 / 10.707
   repair buffers                               14,077      82,238     2.410      8.576    10.986    0.177 / 1.561 / 4.638 / 10.660
   logic cells larger than synthesis made them   4,094      50,822     3.219      1.785     5.004    0.177 / 1.492 / 3.286 / 8.368
   hold buffers                                    350       1,728     0.027      0.013     0.040    1.969 / 11.034 / 11.380 / 11.572
   memories                                          9           -    36.014      0.035    36.200    -
   rest: registers as synthesized                7,738     203,563    19.197      1.759    20.956    0.893 / 1.994 / 8.702 / 11.715
   rest: logic as synthesized                   21,984     159,567     4.598      5.520    10.118    0.893 / 1.410 / 2.385 / 7.613
   rest: logic smaller than synthesis made it    1,693      16,926     1.057      0.578     1.634    0.893 / 1.275 / 2.163 / 7.224
   rest: logic rebuilt by repair                 1,242       8,090     0.262      0.283     0.545    0.893 / 1.164 / 1.682 / 4.912

The main trees' buffers, by size and by level below the clock mux (the largest rows):

.. code-block:: text

   clkbuf_16     237 cells  5,931 um2   8.677 mW      level 7 (the leaves)  189 cells  6.467 mW
   clkinv_16      19           571      0.782         level 6                39 cells  1.334 mW
   clkbuf_8       40           551      0.676         level 8                50 cells  1.655 mW
   inv_16         14           280      0.475         levels 0 to 5          74 cells  1.135 mW

The repair buffers by the stage that added them:

.. code-block:: text

   global placement   10,450 cells  57,747 um2  8.063 mW   slack 0.893 / 1.567 / 4.396 / 10.588
   placement             928         6,918      0.833
   clock trees            49           397      0.022
   repair              2,146        13,084      1.967
   route                 379         2,624      0.061
   ECO                   125         1,469      0.040

Of the cells larger than synthesis made them, 800 are sdfxtp_2 flops where synthesis and the scan swap gave sdfxtp_1 (22,021 um2, 2.70 mW, median slack 4.72 ns).

What to size, and why
---------------------

* **The buffers behind the gates.** Each drives a part of at most 32 registers within 150 um, and many parts are smaller. A clkbuf_16 is chosen for the largest part, so most of them can step down.
* **The gate copies.** Each drives only the input of its buffer, about 10 fF.
* **The repair's cells.** The timing-driven global placement buffered the design at an overflow of 0.3, when nets were still long, and added 85,293 um2 (19.5% of the cell area). Its 10,450 buffers and the 4,094 enlarged cells have a median slack of 4.4 and 3.3 ns at ss. They are the largest share of area that sizing can reach.
* **The main trees' buffers.** Their leaves draw the most power of any buffer class, but clk_smp insertion at ss is 3.392 ns against the 3.45 ns kept in hand, so a slower leaf can only be one whose registers come before the mean.
* Not sized: the hold buffers (0.04 mW), the registers and the memories, whose power does not depend on a drive strength.

Each attempt below was judged at its stage's own estimate and then routed to GDS in a scratch copy from the same synthesized netlist, with ``signoff run --only parasitics,clocks,power,slack,electrical,placement`` on the result.

Repair cells
------------

**The placement's repair.** Global placement keeps the repair passes that run at overflows of 0.3 and 0.18. With none kept (``-keep_resize_below_overflow 0``) the placed cells took 437,617 um2 against 517,904, but the placement stage then added 6,258 buffers, clk_smp setup read -2.450 ns after the repair stage (58 endpoints) where version 1.2 read -0.021 ns, and the design area there was 5,251 um2 larger. With the limit at 0.2 the first pass was still kept (+18.9%), and the area at the route stage was 2,904 um2 larger than version 1.2's. Neither was kept.

**The router's recovery pass.** ``repair_timing -recover_power 100 -setup_margin 0.2`` after the route stage's setup repair resized nothing. On the global routes the channelizer outputs read 0.136 ns, under the 0.2 ns margin, because the clock tree sets their slack and no cell on their paths can change it. The pass then runs as a setup repair of these 36 endpoints and takes every step back. With the output ports set aside for the pass (worst slack then 0.527 ns), and again with the area price of slack lowered to 0.1 and spare slack given to area, it still took every step back and resized no cell.

**Recovery by the flow (``flow/recover.tcl``).** The route stage now recovers after its setup repair, on the global routes. Each cell whose own worst path has 0.1 ns beyond the 0.2 ns setup margin steps down one drive strength, all such cells at once. A cell whose worst path then falls under the margin goes back, and the check repeats until none does, over three rounds of steps. The output ports keep their cells and hold back no other path, because each cell is judged by its own slack. ``repair_design`` with the stage's 15% margins follows, then hold repair. The rules that limit it came from the routed trials:

.. list-table::
   :header-rows: 1

   * - trial
     - cells stepped down
     - cell area at the stage
     - result
   * - no slew rule
     - 17,215
     - -32,001 um2
     - ``repair_design`` then found 5,531 slew and 151 load violations and added 2,339 buffers (net -7,918 um2); the slew stage stopped on a 475 um net with no row near its middle
   * - outputs under 0.4 ns
     - 9,869
     - -22,365 um2
     - the slew stage had 24 nets to mend and stopped on one
   * - outputs under 0.3 ns
     - 3,723
     - -8,170 um2
     - the slew stage stopped on a 425 um net along a memory, whose driver had gone from clkbuf_8 to clkbuf_4; its slew read 0.47 ns at the slew stage against 0.30 on the global routes
   * - 0.3 ns, drivers of memory pins and of nets over 150 um kept
     - 2,063
     - -2,970 um2
     - routed: 120.26 mW, 544,080 um2, setup +0.173 ns, hold +0.053 ns
   * - the same with nets up to 300 um
     - 1,938
     - -3,266 um2
     - the slew stage left a net over its guard; not kept

The classes moved as expected: the enlarged cells fell from 4,094 to 3,339 (5.00 to 4.01 mW), and the logic smaller than synthesis made it rose by 0.39 mW.

**The ECO's 12% slew and load margin.** The slew report of version 1.2 has no pin at 85% of the 0.5 ns limit or above on the sign-off's parasitics, and the ECO stage's repair cells are 125 buffers, 1,469 um2 and 0.04 mW. The margin was set after the sign-off read 0.4835 ns on a net that a 5% margin had left. It costs under 0.3% of the area and 0.04 mW, and it stays.

Clock cells
-----------

**The buffers behind the gates** now start at clkbuf_4 and grow a size at a time while a register behind them sees more than 0.10 ns of slew at tt on the estimate (``gate_leaf_cells``, ``clock_leaf_slew_ns``). At the clock stage 154 took clkbuf_4, 141 clkbuf_8 and 65 clkbuf_16, with 0.111 ns the worst. They fell from 0.404 to 0.255 mW and from 9,009 to 4,723 um2. The worst clock-pin slew at tt stays 132.3 ps against 150.

**The gate copies.** Three steps were needed before the smaller gate held:

* Swapped to sdlclkp_1 as each copy is made, the gates changed how the tree builder clustered the main tree, although they stand aside while it is built. It made 363 leaves of mostly clkbuf_8 and nine levels, and the registers' mean came to 3.430 ns at ss on the clock stage's estimate against 3.135 ns.
* Swapped once the main trees stand, the gates were resized back to sdlclkp_4 by the tree builder when it built their branches, without a message. A count of the cells after each step showed it.
* Swapped once their branches are built, the gates hold their size, and the branches are aimed with them.

The ingress and ring trees wait for their gated registers with delay stages ahead of the whole tree. With smaller gates there, the ring tree took a fourth stage, and its input registers missed shift hold at ss by 0.040 ns (``ring_in_data[7]``). Only the sample clock's 276 copies take the smaller gate (``gate_copy_cell_clocks``). Their power fell less than the cell's output tables suggest, from 0.661 to 0.627 mW, because a gate's latch is clocked in every cycle whatever it drives.

**The branches' aim.** With the smaller cells the branches moved the main tree's mean by 0.057 ns, inside the 0.06 ns tolerance with which the branches were built again, so the output registers kept their first aim. They then led the registers' mean by 0.444 ns at sign-off, the route stage put hold buffers on the channelizer outputs for shift, and output setup at ss fell to +0.059 ns. The branches are now aimed again until the mean stays within 0.02 ns (``branch_mean_tolerance_ns``).

**The main trees' leaves.** A leaf whose registers come before the mean could step down without making the tree later. On the clock stage's estimate only 13 of the 216 leaves of version 1.2 came before the mean, and 4 of them could step down within it and the slew target. It was not kept.

Result
------

The layout of the final flow, routed in a scratch copy from the floorplan, read as follows. The clean checkout of ``signoff_08.rst`` built the same layout (the final DEFs have the same checksum) and gave SIGNOFF PASS.

.. code-block:: text

   figure (tt, workload)           1.2        1.3 flow
   power_mw                     120.619     119.975
   clock_power_mw                12.639      12.382
   sequential_power_mw           24.716      24.668
   combinational_power_mw        24.564      24.225
   cell_area_um2                548,273     540,148
   setup at ss (ns)              +0.177      +0.159
   hold, worst (ns)              +0.051      +0.062

The recovery of the repair's cells gave 0.36 mW and the buffers behind the gates 0.15 mW. The margin under the goal is 0.025 mW, which a change of layout can take back. The layout at the flow's limits, once the placement's repair has been run, has little room left for sizing: what is left is the clock tree's leaves, which the insertion limit holds, and the registers, whose clock pins draw 19.5 mW.
