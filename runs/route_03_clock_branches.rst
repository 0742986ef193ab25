Clock branches for the far memory pins and the output registers
===============================================================

The second full sign-off (``signoff_02.rst``) left the channelizer outputs 0.13 ns short at ss, the port skew 1.85 ns over its limit, the clock skew at 1.69 ns, 562 pins over the slew limit, nine antenna nets, 106 cells far from a tap, 13 npc.2 markers and two scan inputs without a port buffer. This record covers the runs that closed them. Each was judged by the flow's report after the clock stage and by ``signoff run --only slack,electrical,clocks,placement,antenna`` on the routed layout.

Tree latency
------------

With the early leaf gone, the sample clock's tree reached its registers at 3.6 ns (midway between early and late) at ss in sign-off's extraction. The path to a state-loop register 270 um from the pipeline clock gate went through five buffer levels, and the latest sinks were the write clocks of the beam memories on the die's outer edges.

.. code-block:: text

   gen_beam[0].u_beam_mem.u_sram/clk0 3.979 late at ss
     clkbuf_leaf_1__2508_/X    (  22.5  386.2) 3.974
     clkbuf_5_0__f__2508_/X    (   9.7  924.8) 3.494
     clkbuf_4_0_0__2508_/X     ( 125.1  957.4) 2.980
     clkbuf_3_0_0__2508_/X     ( 598.0  992.8) 2.457
     clkbuf_2_0_0__2508_/X     (1036.8  943.8) 1.924
     clkbuf_leaf_0__2508_/X    (1034.5  892.2) 1.380
   u_state_loop.symbol[2][20]$_DFF_P_/CLK 3.787 late at ss, 5 levels below the gate at 1.812

Settings of the tree builder alone did not shorten the tree. The table gives the mean register arrival at ss after the clock stage, on placement estimates, for each trial.

.. list-table::
   :header-rows: 1

   * - trial
     - mean arrival at ss (ns)
   * - the stage's settings
     - 3.19
   * - clusters of 64 sinks, 250 um across
     - 3.40
   * - slew aim 0.35 ns
     - 3.29
   * - 500 um between buffers
     - 4.01
   * - 200 um between buffers
     - 4.76
   * - clkbuf_16 and clkbuf_8 only
     - 3.31
   * - output registers given -0.35 ns of latency, built as skew
     - 4.15
   * - the nine memory write clocks out of the tree
     - 2.92

Taking the write clocks out saved 0.27 ns for every register. They now get a tree of their own below the trunk. Its root is delayed by clock buffers, one at a time, until the memories' mean arrival comes within half a buffer of the registers' mean, and then the buffers' sizes are trimmed to within 20 ps. The channelizer output registers get the same kind of chain from the trunk's start at the east edge, aimed ahead of the registers' mean. Without a copy of the clock gate (which the RTL comparison cannot pair), the main tree stood at 3.2 ns after the clock stage.

Output budget and port skew
---------------------------

The first layout with the branches met the output budget by 0.058 ns at ss, but port skew missed by 7 ps (0.507 ns). A shift-mode hold buffer of 0.20 ns sat between an output register and its port buffer, added by the 0.15 ns hold margin of the repair stage. Shift hold is now repaired with a 0.05 ns margin. The output registers are placed beside their port buffers, the port buffers are buf_8, and the scan link from each output register moves behind a buf_1, which took the register's load from 20 fF to that of the port buffer alone.

.. code-block:: text

   before: 3.32 ^ u_output.chn_sample[6]$_SDFF_PP0_/CLK (sdfxtp_4)   0.85  4.17 ^ /Q
                                                  output24397 (buf_8) 0.22  4.39 ^ chn_sample[6]   slack -0.155
   after:  sign-off's worst output, chn_sample[21]                                            slack +0.153

The main tree grows by about 0.2 ns from the clock stage's estimate to the routed extraction, and the output branch does not, so a lead of 0.28 ns at the clock stage became a gap of 0.494 ns at sign-off, 6 ps inside the port skew limit. A lead of 0.21 ns gave +0.035 ns of output slack and 0.377 ns of port skew. Both move by about 17 ps for every 10 ps of lead, so the lead is now 0.24 ns, which leaves about 70 ps to each limit.

Slew, antennas, taps and npc.2
------------------------------

The 621 pins over the slew limit were scan enable pins of the resampler's registers, behind one inverter at the south edge with 80 loads. Case analysis holds ``scan_en`` constant in both modes, so no repair after placement saw those nets. The route stage now frees ``scan_en`` for one slew pass on the global routes, which left 2 pins, the ``clk_ing`` port's wire to its clock mux. Each clock mux now stands beside its port.

The router's antenna check passed nets that sign-off's check failed by up to 4.6 times the ratio. The kit's cell view gives ``sky130_fd_sc_hd__diode_2`` its diffusion as gate area too, so the router counted each diode as a gate, which divides the ratio. A trial with diodes alone (no metal bridges) made it worse, 74 nets. The router now reads a run-time copy of the cell view without the diode's gate area, and its repair found 253 violations where it had found none, and mended them. An antenna stage after the ECO lists what OpenROAD's check still finds and adds diodes there. On the routed layout with its 55 diodes removed, that check listed 14 gate pins, one round added 28 diodes, and the check then listed none.

The taps in the full rows above the memories had been deleted with those of the cleared channels beside the schedule memory, because the deletion matched instances by area. It now deletes only the instances inside the removed rows. Every npc.2 marker lay at the edge of an ``and2_0``, beside ``o21ai_0``, ``buf_1``, ``nand2_1`` or ``inv_1``, so ``and2_0`` is padded like ``conb_1``. The scan inputs are freed from case analysis for the port buffering.

Results
-------

.. list-table:: Sign-off checks on the routed layout (``--only`` runs)
   :header-rows: 1

   * - item
     - ``signoff_02``
     - first branches
     - commit 738a2b8
   * - output setup at ss
     - -0.129 ns
     - +0.058 ns
     - +0.153 ns
   * - port skew at ss
     - 1.848 ns
     - 0.507 ns
     - 0.494 ns
   * - pins over the slew limit at ss
     - 562
     - 621
     - 0
   * - antenna nets
     - 9
     - 11
     - 0
   * - cells too far from a tap
     - 106
     - 0
     - 0
   * - npc.2 markers
     - 13
     - not run
     - 0
   * - worst hold
     - 0.000 ns
     - 0.048 ns
     - 0.037 ns (shift, ff)

On the layout of commit 738a2b8 the routing and LVS checks passed too, and the project's clock report read 3.42 ns of insertion at ss over all sample clock sinks (target 3.5 ns), 2.95 ns at the output registers (budget 3.1 ns), and a skew of 0.48 ns (target 0.6 ns). The hold buffers took 0.25% of the standard-cell area at tt. The lead of 0.24 ns is judged in the full run from a clean checkout (``signoff_03.rst``).
