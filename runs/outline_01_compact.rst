Compact outline, first layouts
==============================

The layout of ``signoff_04.rst`` stood on a die of 2007.98 by 1965.90 um, whose 40 um edge gaps, 60 um read channels, 100 um middle channel and 40 um side channels beside the schedule memory counted as free rows while soft blockages kept them empty. Its starting utilization was 37.4%. These runs took the channels down to what they carry on a die of 1954.0 by 1876.9 um, sized by the cell area at 46%, and judged each change by the global route of the routing stage. Each ran ``make final THREADS=8`` from the floorplan. Only the figures below were kept from their logs, so the congestion maps are not available.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - where
     - clk_smp most at ss, clock stage (ns)
   * - outline_01a
     - edge gaps 20 um, read channels 48 um, middle channel 80 um, schedule memory mirrored (MX) and centred in the spine, logic allowed 100 um into the edge gaps beside the middle channel
     - 38
     - mouths of the west and east edge gaps at the middle channel, the schedule memory's west side channel, the west half of the middle channel
     - 3.469
   * - outline_01b
     - no logic in the edge gaps
     - 29
     - west side channel beside the schedule memory (its write port and the epoch ports), middle channel near x = 300 and 628 um
     - not kept
   * - outline_01c
     - epoch pins moved east, soft blockage over the west half of the middle channel beside the column
     - 25
     - east side channel beside the schedule memory
     - not kept
   * - outline_01d
     - schedule memory off the spine's centre (side channels 40 and 22 um), epoch pins back on the west, write clocks led by 0.1 ns
     - 8
     - east half of the middle channel near the spine, where CORDIC cells spilled, and the mouths of the side channels
     - 2.930
   * - outline_01e
     - soft blockage over the east half of the middle channel and over the mouths of the side channels
     - 9
     - foot of the east side channel
     - 3.293
   * - outline_01f
     - band above the schedule memory blocked as well
     - 9
     - unchanged
     - not kept
   * - outline_01g
     - schedule memory unturned (R0)
     - 1
     - corner of the west column at the middle channel (ingress routes to the FIFO)
     - 3.353
   * - outline_01h
     - the synthesized netlist with the renamed array registers
     - 3
     - east side channel (write data of beam 7 routed through it beside the ring ports)
     - 3.244

The limit that the clock stage's estimate has to meet is lower than 3.5 ns, because the main tree gained about 0.2 ns from the clock stage to sign-off's extraction in ``route_03_clock_branches.rst``.

Mirrored schedule memory
------------------------

Mirroring the schedule memory about the x axis was meant to turn its read port and ``clk1`` towards the slew controller. It also turns port 0 to the north edge. Port 0 is the ring's read and write port (``din0``, ``dout0``, ``addr0`` and ``wmask0``, 70 pins on the south face), while the read port has 34 pins on the north face. In outlines 01a to 01f the 70 routes of port 0 went round the memory through the side channels, which were then the most crowded places on the die. Unturned, port 0 faces the spine, and only the read port's 34 routes and the 13 pins on the memory's west and east faces take the side channels, which removed all overflow there (01g). The read clock then lies at the north end of the spine, so the schedule memory stays unturned, and its read clock is one of the latest sinks of the tree.

What did not close
------------------

No run of this outline ended without overflow, so none went on to detailed routing, and no sign-off ran on it. The outline was replaced by the one in ``outline_02_gcell_faces.rst``, whose height comes from the memory rows snapped to the routing cells and whose width gives 46% exactly.
