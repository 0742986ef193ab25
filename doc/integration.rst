Integration notes
=================

The switchover aligner is handed to the modulator's top level as a hard block with its GDS, an abstract LEF, a netlist, Liberty timing views for the slow, typical and fast corners, extracted SPEF and the constraints of both modes. The views are built by ``make handoff`` from the routed database.

Placement at the top level
--------------------------

The block is a rectangle. Its ingress ports are on the west edge, the channelizer ports and ``clk_smp`` on the east edge, the epoch and ring ports on the north edge and the scan ports on the south edge. The channelizer sits across the die, so the block's east edge should face the channelizer's route. Signals inside the block use met1 to met4, and met5 carries the block's power straps. The abstract LEF closes every layer from met1 to met5 over the whole block, the 12 um gaps between the met5 straps included, so the top level routes around the block.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are met5 straps that end at the west and east edges. The top-level grid must join them there. The block's static IR drop target of 3% (54 mV) is its own drop, measured from these pins with the workload's activity and each SRAM at 2.5 mW. The drop in the top-level grid up to the pins comes on top of it and must be budgeted by the top level.

Clocks and resets
-----------------

``clk_smp`` must be delivered to the east pin with the channelizer's clock, because the channelizer ports are timed against ``clk_smp`` at the pin: 8.7 ns of the 13.333 ns period is taken outside the block in each direction, and the output hold is 0.8 ns. ``clk_ing`` and ``clk_ring`` are asynchronous to ``clk_smp`` and to each other. Every reset must be held low for at least 200 ns with all three clocks running.

Test
----

In shift mode (``scan_mode`` and ``scan_en`` high) ``scan_clk`` drives all three clock trees. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The SRAM macros are not in the chains and need their own test.

Hand-off views
--------------

``make handoff`` writes the views into ``build/swa/handoff/`` once the final layout is built. The abstract, the timing models and the constraints are written by the router from the database of the routed layout after antenna repair, and the parasitics are that layout's extraction at each corner. The views are rebuilt when the content of the layout, the flow scripts or the constraints changes. The folder ``work/`` beside them holds the logs, the input stamp and the constraints that the models are written from, and is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use at the top level
   * - ``swa.gds``
     - layout with the standard cells and SRAM macros merged in
     - chip GDS, DRC and LVS
   * - ``swa.lef``
     - abstract: outline, pins with their antenna areas, met1 to met5 closed over the block
     - floorplan and routing
   * - ``swa.v``
     - routed netlist without fill and tap cells
     - flat timing and gate-level simulation
   * - ``swa_ss_100C_1v60.spef``, ``swa_tt_025C_1v80.spef``, ``swa_ff_n40C_1v95.spef``
     - extracted parasitics of ``swa.v``
     - flat timing
   * - ``swa_ss_100C_1v60.lib``, ``swa_tt_025C_1v80.lib``, ``swa_ff_n40C_1v95.lib``
     - timing model of the functional mode, library ``swa_<corner>``, cell ``swa``
     - timing with the block as one cell
   * - ``swa_func.sdc``, ``swa_shift.sdc``
     - constraints of each mode as the block was timed, with every value resolved
     - flat timing and the port budgets

Signal pins are on met3 at the west and east edges and on met2 at the north and south edges. ``VPWR`` and ``VGND`` are 1.6 um met5 squares where each strap meets the west and east edges, 27.2 um apart for each net.

Each Liberty model is written in a session of its own corner from the block's standard-cell library at that corner (``sky130_fd_sc_hd``, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95). The models cover the functional mode only. ``clk_smp``, ``clk_ing`` and ``clk_ring`` have their clock tree delays in the model, and ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low, so these four ports have no arcs. The shift mode is timed flat, from ``swa.v``, the SPEF and ``swa_shift.sdc``. The models are written from constraints without driving cells, so the top level adds its own drivers.

The clock-to-output arcs of the models are nominal, so the top level must derate the block's instance by the same 5% for on-chip variation as its own cells (0.95 early, 1.05 late). With that derate the models agreed with the block's own timing at ``chn_sample[0]`` and ``chn_slot`` to within 3 ps at ss and ff. The models keep the arcs from the functional clocks to ``scan_out``, which the functional constraints declare false, and the top level should not time them in the functional mode.

The SRAM macros have only a typical timing view, which the block uses at every corner. The block's constraints derate them by 20% early and by 25% late at ss and 20% late at tt and ff. Every figure that rests on them is an estimate, and so are the arcs of the Liberty models through the memories.

The SDC files carry no procedures and need no other file. The port delays of the epoch, ingress and ring ports in ``swa_func.sdc``, and of every port but the resets in ``swa_shift.sdc``, are referenced to a register clock pin inside the block near the mean arrival of their clock (``-reference_pin``). These budgets follow the block's clock tree and hold only in flat timing with ``swa.v``. Library cells are named without their library, so any copy of the views matches. One file serves every corner, so the memories' late derate in it is the 25% of ss.
