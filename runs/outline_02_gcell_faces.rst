Outline at 46%, routed
======================

The outline of ``outline_01_compact.rst`` was rebuilt from the memories. The rows now stand from the south with their top edges 0.8 um above a routing cell boundary, which gives read channels of 38.9 um, a middle channel of 80.3 um and a die 1863.1 um high. The width is what the cell area needs at 46% on that height, 1969.0 um, so the die is 3,668,444 um2 and the start utilization on the remaining rows 48.8%. The pipeline clock gate became ``sdlclkp_4``. Every run below started from the floorplan with the same synthesized netlist.

Global route
------------

The first run left one track of overflow after the routing stage's repair, on the west edge of the spine where the middle channel opens into it. The router reported one gcell edge one track over its adjusted capacity, with free tracks left. Its congestion report:

.. code-block:: text

   violation type: Vertical congestion
   	comment: capacity:19 usage:20 congestion:1
   	bbox = (724.5000, 883.2000) - (731.4000, 890.1000) on Layer -

The 20 nets there were the ingress bus on its way from the middle channel to the FIFO registers below it, the writer's registers for beam 1, and state-loop symbol registers fed from 500 um further north. The spine's west edge carries the read data of beams 0 to 3 from the read channels' mouths, the write data of beams 0 and 3 to the edge gaps, and the ingress bus, so its vertical tracks are the scarcest on the die. The placement-stage route, at 107% in the same spot, showed the same.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at placement
     - overflow after the routing stage's repair
   * - outline_02a
     - the new outline
     - 2, (703.8, 855.6) to (731.4, 883.2)
     - 1, as above
   * - outline_02b
     - 100 rounds of congestion repair in the final global route
     - 2
     - 1; the router ended after round 6 as before
   * - outline_02c
     - routability-driven global placement
     - 2, the same placement
     - not run
   * - outline_02d
     - soft blockages 30 um deep at the middle channel's mouths in the spine
     - 1, at the west read channel's mouth (703.8, 469.2)
     - not run
   * - outline_02e
     - the same at the read channels' mouths
     - 2, at (690.0, 855.6)
     - not run
   * - outline_02f
     - middle channel of 74 um, die 1976.8 by 1856.2 um
     - 3, at (703.8, 855.6)
     - not run
   * - outline_02g
     - placer's routing target at 0.9 of capacity
     - 3, at (703.8, 828.0)
     - not run
   * - outline_02h
     - columns' faces to the spine on routing cell boundaries
     - 2; the cell on the column's face went from 14 to 17 tracks
     - 1, at (703.8, 869.4)
   * - outline_02i
     - 02h with a site of padding on each side of the FIFO's and the writer's cells
     - 1, at (703.8, 469.2)
     - 1 at the first global route of the stage, at (1200.6, 441.6); stopped
   * - outline_02j
     - 02h with every second met4 strap removed
     - 1
     - 0, and 0 at the guides' route; detailed routing ended with no violation

Each local change moved a single track of overflow along the same edge, so the fix had to add vertical tracks there. met4 is half of the spine's vertical tracks, and its straps stood every 27.2 um, taking about 8% of them, while the static drop of ``signoff_04.rst`` was 0.25% of the 3% budget. With a strap every 54.4 um (one net every 108.8 um) the global router's capacity rose from 927,499 to 949,868 and the routes closed. The column faces on cell boundaries (02h) stay, since they gave the spine's edge its tracks back. The mouth blockages, the padding and the routing target were taken back.

Clock stage
-----------

.. list-table:: clk_smp at ss on the clock stage's estimate (ns)
   :header-rows: 1

   * - run
     - most
     - mean
     - latest late arrival
   * - outline_02a
     - 3.307
     - 3.260
     - 3.473
   * - outline_02j
     - 3.226
     - 3.204
     - 3.387

In 02j the output registers stood 0.364 ns ahead of the registers' mean on the estimate, not 0.24 ns. Both branches were aimed at the mean measured before they hung on the trunk, and their load on it made the main tree 0.116 ns later. The clock stage now measures the mean again after both branches and aims them anew until it stays within 0.04 ns.

Sign-off checks between layouts
-------------------------------

Each layout below went through the full flow and ``signoff run --only parasitics,slack,clocks,electrical``, and the clock report ran on that extraction.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup ss (ns)
     - hold (ns)
     - clk_smp insertion, output registers, skew at ss (ns)
     - failed
   * - outline_02k
     - 02j, branches aimed at the mean before loading
     - +0.048
     - +0.054
     - 3.492, 2.816, 0.679
     - port skew 0.539 ns; 32 read data pins of the schedule memory at 133 fF against 27.6 fF
   * - outline_02l
     - schedule memory 25 um below the top row with a fixed buffer at each read data pin above it; branches built again for the mean with both in place
     - +0.126
     - +0.094
     - 3.501 at the write clocks of beams 5 and 6, from a timing session on the extraction; the clock report did not run, and the sign-off's clocks check passed
     - slew 0.564 ns at a ring input register
   * - outline_02m
     - leaves of one memory clock pin take ``clkbuf_8``, write clocks lead by 0.2 ns, repair on the global routes keeps 15% of the slew and load limits
     - +0.107
     - +0.095
     - 3.489, 2.953, 0.539
     - slew 0.509 ns at ``din0[11]`` of beam 7

In 02k the schedule memory's read data pins, which face the north edge, drove the routes round the memory to buffers 400 um away, because no row with rails was left above the memory or in its side channels. In 02l the latest sinks were the schedule memory's read clock (3.481 ns) and the east column's write clocks (3.500 and 3.501 ns). The read clock's leaf was a ``buf_2`` that took 0.36 ns to drive the route round the memory:

.. code-block:: text

   u_sched_mem.u_sram/clk1 3.481
     clkbuf_leaf_171__2508_/X  sky130_fd_sc_hd__buf_2   (1177.6 1827.8) 3.481
     clkbuf_6_16__f__2508_/X   sky130_fd_sc_hd__buf_12  (1100.8 1357.3) 3.122
     clkbuf_5_6_0__2508_/X     sky130_fd_sc_hd__buf_6   (1049.7 1351.8) 2.668

The single-pin leaves now take ``clkbuf_8`` and the write clocks lead by 0.2 ns, which brought the latest sink to 3.489 ns in 02m.

Slew at two pins
----------------

Two nets stayed over the slew limit at ss by at most 9 ps. Three attempts were made on them:

* Repair on the global routes with 15% of each slew and load limit in hand (02m) cleared the ring input of 02l but not these.
* Repair on the routed layout with 5% in hand (02n, the layout of ``signoff_05.rst``) left both unchanged, and the router reported the slew limit, less the margin, still not met at one driver.
* Rows and taps kept in the channels beside the schedule memory, so that repair could place a buffer halfway (02o), left 158 tracks of overflow at the global route, and the run stopped there.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst gen_beam[7].u_beam_mem.u_sram/din0[11] 0.5093 ns (at most 0.5),
        load_slew38670/A 0.5038 ns (at most 0.5)
   gen_beam[7].u_beam_mem.u_sram/din0[11]  driven by rebuffer26247 (buf_16) at (1252, 1411)
   load_slew38670/A                        driven by load_slew38669 (buf_4) at (9, 1846), load at (713, 1833)

The first net climbs the channel east of the schedule memory, which has no rows, to the write data pins of beam 7 on its north face, behind the largest buffer. The second runs 700 um along the north edge gap from a ``buf_4`` in the west side gap, and the repair left it as it was. Both stand in ``signoff/pending``.

The clock structure stays the tree builder's, with the two branches. A designed trunk along the spine was not built, because the tree reached the insertion limit without it. The margin is about 10 ps at ss.
