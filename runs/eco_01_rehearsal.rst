ECO rehearsal on the spare cells
================================

A fault found after the base masks are made can be fixed in metal and vias alone, with the spare cells of version 1.4 (``doc/specification.rst``, Spare cells). This rehearsal proves the scripts that such a fix will use, on a copy of the final layout of version 1.4 (``build/swa/final/swa.def``, the same by checksum as that of commit 3256a98 in ``signoff_09.rst``). The change leaves the function as it is. It is not a release.

Change and scripts
------------------

The change list (``eco/rehearsal/changes.tsv``) asks for an inverter pair on one net in each of two units and for one spare flop clocked from its nearest leaf:

* ``u_state_loop._03356_``, in the state loop in the spine, ahead of one load;
* ``u_ring_node.in_data[3]``, the ring interface's input register bit, ahead of one load;
* the spare flop nearest the middle of the spine, its clock pin on the nearest leaf net, its data inputs tied as before and its output open.

Both signal nets have nanoseconds of setup slack and over 0.3 ns of hold at ff, so the pairs' delay costs nothing. ``make eco-rehearsal`` runs three scripts:

* ``flow/eco_edit.tcl`` picks, for each change, the nearest free spare of the type asked for (all inputs on its own island's tie nets, no output connected), reconnects its pins, and removes the wires of every net whose pins changed, the tie nets that lost pins among them. No cell is placed, moved, added or removed.
* ``flow/eco_route.tcl`` reads the patched layout in a scratch session, holds every other net as special wiring (55,437 nets, 786,319 shapes), and routes the touched nets globally and in detail on met1 to met4. The router moves neighbours and clock trunks whatever their wire type, so only the held wiring keeps them in place.
* ``flow/eco_splice.py`` takes the touched nets' routing from the scratch session into the patched layout. It fails if any other component, pin or net differs from the start, or if a touched net has no routing (``make eco-splice-cases``, two faulty layouts).

The whole build took about 20 s. The GDS is streamed as the final layout's is, and ``signoff/eco_rehearsal.toml`` signs it off with the limits of ``signoff/swa.toml`` and a ``[frozen]`` table: the base layers, pins and outline kept, and every wiring and via layer compared with the start except on the ten touched nets.

Cells changed and nets routed again
-----------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - spare
     - island
     - pins
   * - pair on ``u_state_loop._03356_``
     - ``spare_20_inv_2_1``, ``spare_20_inv_2_0``
     - 20
     - A from ``spare_20_lo``; first output ``eco_state_loop_inverted``, second ``eco_state_loop_restored`` to the load
   * - pair on ``u_ring_node.in_data[3]``
     - ``spare_53_inv_2_0``, ``spare_53_inv_2_1``
     - 53
     - A from ``spare_53_lo``; ``eco_ring_input_inverted``, ``eco_ring_input_restored`` to the load
   * - clocked spare flop
     - ``spare_28_sdfxtp_1_0``
     - 28
     - CLK from ``spare_28_lo`` to ``clknet_leaf_112__2509_``

The ten nets routed again: the two signal nets, the four new nets, the three tie nets and the clock leaf (33 pins, 238 um). The router reported no violation.

Timing against version 1.4
--------------------------

``make eco-rehearsal-timing`` times both layouts alike in the functional mode, on the router's extraction with the kit's rules (ns):

.. code-block:: text

   item                      scene measure         before     after   change
   u_state_loop._03356_      ss    setup            5.498     5.367   -0.131
   u_state_loop._03356_      ff    hold             0.475     0.514   +0.039
   u_state_loop._03356_      tt    hold             0.808     0.863   +0.054
   u_ring_node.in_data[3]    ss    setup           45.213    44.974   -0.239
   u_ring_node.in_data[3]    ff    hold             0.366     0.455   +0.090
   u_ring_node.in_data[3]    tt    hold             0.622     0.759   +0.137
   clknet_leaf_112__2509_    ss    sinks               32        33       +1
   clknet_leaf_112__2509_    ss    mean arrival     3.178     3.196   +0.018
   clknet_leaf_112__2509_    ss    spare arrival        -     3.196
   clknet_leaf_112__2509_    ff    mean arrival     1.154     1.162   +0.008

The new sink and the leaf's new route make its 32 registers 18 ps later at ss and 8 ps later at ff, within 1 ps of each other. The spare flop itself arrives with them.

Sign-off
--------

``signoff run signoff/eco_rehearsal.toml -D stage=eco_rehearsal --only frozen,drc,lvs,equiv,slack,electrical -j 6 --out build/signoff/eco_rehearsal`` took 705 s. The start layout is the final DEF of the main build, whose checksum equals that of the clean-checkout release build of ``signoff_09.rst``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 66 s
   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        36 of 36 items passed, 74 s
   PASS  frozen       15 of 15 items passed, 100 s
         note: layer/met4: frozen.except allows 4 changes
   PASS  lvs          11 of 11 items passed, 399 s
   PASS  drc          3 of 3 items passed, 699 s
   SIGNOFF PARTIAL eco_rehearsal (not signed off): 6 passed; not run: lock, design, bench, ...

The frozen check found no change to the base layers, the pins or the outline, and none on any wiring or via layer outside the ten touched nets (cells added, removed, resized and moved: 0; nets routed again: 10). The equivalence check proved the patched netlist, with its clocked spare flop that drives nothing, equal to the synthesized one. Setup at ss stays +0.160 ns and hold +0.061 ns, both at the channelizer outputs as in version 1.4. Nothing failed. The other checks of the sign-off (clocks, routing, antenna, power and the rest) were not run on the rehearsal, and neither were the project's clock, hold and spare reports.

The ``[frozen]`` table lists every wiring and via layer, because the check compares the layers it names with the start, and names the touched nets under ``except``. A first form that named only the layers allowed to change failed with ``layer/met1: 10 changes``.

Weaknesses
----------

* The clock leaf is routed again whole, not only a stub to the new sink, so its arrival moves (18 ps at ss here). The ``clocks`` check was not run on the rehearsal.
* The global router in the scratch session does not count the held wiring as used capacity. The ten nets here routed without a violation, but a larger change may meet congestion that it does not foresee.
* A spare is chosen by Manhattan distance alone, without regard to congestion.
* The ``[frozen]`` exceptions name this layout's touched nets; a change list for another layout needs them written again from ``build/swa/eco_rehearsal/work/touched_nets.tsv``.
* The spare check is written for the release layout and would report the used spares as off their plan.
