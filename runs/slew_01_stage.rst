Slew stage on the routed layout
===============================

The clean-checkout sign-off of 949670a (``signoff_05.rst``) failed ``electrical`` on two pins at ss, in both modes. Both nets were read on the sign-off's parasitics of that layout, loaded into the place-and-route tool's timer, which gave the sign-off's slews to within 0.5 ps.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst gen_beam[7].u_beam_mem.u_sram/din0[11] 0.5093 ns (at most 0.5),
        load_slew38670/A 0.5038 ns (at most 0.5)

Causes
------

``load_slew38670/A`` lies on beam 3's write data bit 2. The chain runs ``load_slew38668`` (buf_8 at 730, 1845) to ``load_slew38669`` (buf_4 at 9.7, 1847) and back to ``load_slew38670`` (buf_1 at 713, 1833), 1,435 um of wire for a gap of 35 um. The repair had put ``load_slew38669`` on its route in the north edge gap above beam 3, which has no rows, and legalization moved it to the nearest row, the column at the die's west edge. Bit 3 of the same bus has the same detour through ``load_slew38616`` and stood at 0.4966 ns, 0.7% inside the limit.

``gen_beam[7]`` ``din0[11]`` is driven by ``rebuffer26247`` (buf_16 at 1252, 1411) in the read channel of beams 6 and 7. The route climbs the rowless channel east of the schedule memory and runs along the north edge gap to the pin at 1766, 1843, 940 um and 0.154 pF. The resistance of that much wire, not the driver, sets the far end's slew.

The ECO stage's repair had seen neither net. Its extraction read 0.433 ns at ``din0[11]`` and 0.467 ns at ``load_slew38670/A``, against 0.510 and 0.503 ns on the sign-off's extraction of the same layout. Resistance agreed within 0.3%. The sign-off's extraction gave 7% more capacitance, more of it as coupling, in a coarser RC network (9 resistors against 37 on ``din0[11]``). No option of the tool's own extraction (``-exact``, ``-max_res 50``, ``-coupling_threshold 0.1``) moved its figure.

Fix
---

A slew stage now follows the ECO stage (``flow/slew.tcl``). It takes the slow corner's parasitics from the open extractor with the kit's largest rules, as the sign-off extracts (``flow/extract.tcl``), and mends each signal net with a pin over 90% of the limit:

* A buffer whose driver and load lie closer to each other than half of the route through it is removed, so the driver feeds the load directly.
* Otherwise a buf_8 is placed at the row site that best halves the route round the memories. The stage walks a 5 um grid of the die with the memories taken out, and picks the site whose longer half is shortest.

The edited nets are placed and routed incrementally. The stage fails if a clock net's wire changes, or if a pin stays over the guard.

.. code-block:: text

   slew ECO: 4 nets with a pin over 0.450 ns
   slew ECO: gen_beam\[7\].u_beam_mem.u_sram/din0[11] 0.5098 ns, slew_split38711 from rebuffer26247 at (1258.7 1413.0),
             route 940 um split at (1248.0 1844.0), longer part 510 um
   slew ECO: load_slew34939/A 0.4635 ns, slew_split38712 from input23702 at (997.1 34.0), route 260 um split at (1127.5 29.0),
             longer part 130 um
   slew ECO: load_slew38670/A 0.5026 ns, load_slew38669 at (11.2 1848.2) removed, 1435 um of wire become 35
   slew ECO: load_slew38702/A 0.4966 ns, load_slew38616 at (11.2 1851.0) removed, 1470 um of wire become 40
   edits routed: overflow 0.0 edges 0 violations 0
   slew ECO: 989 clock nets kept their wires

The split buffer of ``din0[11]`` stands at the east end of the band above the schedule memory, where the route turns from the channel into the north edge gap. ``load_slew34939/A`` was over the guard on the ECO stage's layout only: the antenna rounds of 949670a rerouted that input net, and its pin read 0.40 ns or less at sign-off.

Result
------

``signoff run --only parasitics,slack,clocks,electrical`` on the layout of 414d58c (run ``quick15``) passed ``electrical`` with the slew row still pending, so the row was removed. Slack and clock figures moved by less than 0.1 ps. The slew report (``make slew-report``) lists the pins within 15% of the limit on the sign-off's parasitics.

.. list-table:: Slew at ss_100C_1v60 on the sign-off's extraction (ns)
   :header-rows: 1

   * - pin
     - 949670a
     - 414d58c
   * - ``gen_beam[7]`` ``din0[11]``
     - 0.5098
     - below 0.425
   * - ``load_slew38670/A`` (removed driver)
     - 0.5026
     - below 0.425
   * - ``load_slew38702/A`` (removed driver)
     - 0.4966
     - below 0.425
   * - worst pin
     - 0.5098
     - 0.4285 (``u_farrow`` logic, unchanged)
   * - pins within 5% of the limit
     - 3
     - 0
   * - pins within 15% of the limit
     - 6
     - 3
   * - setup WNS func ss, hold WNS shift ff
     - +0.107, +0.095
     - +0.107, +0.095
   * - ``clk_smp`` insertion and skew at ss (clock report)
     - 3.489, 0.539
     - 3.489, 0.539
