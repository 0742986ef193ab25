Integration notes
=================

The switchover aligner is handed to the modulator's top level as a hard block with its GDS, an abstract LEF, a netlist, Liberty timing views for the slow, typical and fast corners, extracted SPEF, the constraints of both modes and the hold report. The views are built by ``make handoff`` from the routed database and checked by ``make handoff-check``.

Version 1.5 keeps the outline, the pin shapes and the obstructions of version 1.4's abstract, so a top level placed with version 1.4 keeps its placement and routes. The antenna figures of 190 pins follow the new routes, so the top level's antenna check must read version 1.5's abstract. The hand-off constraint check reads the channelizer outputs' setup at ss as +0.088 ns, against +0.110 ns on version 1.4's views. The Liberty views, netlist and SPEF are new, since the whole layout is. Software tells the versions apart by ``ID`` bits 7:0 (0x01 for versions 1.0 to 1.4, 0x02 for metal revision 1.4.1, 0x03 for version 1.5), and from version 1.5 ``STATUS`` bits 3 and 4 carry ``BEAM_FLAGS`` and ``HOLD_OFF`` (interface specification, Registers). Version 1.5 applies a segment that comes into the slew controller's registers after its strobe as soon as it is in, where earlier versions held it until the next strobe (interface specification, Epoch and segments). ``ID`` does not tell it from the first hand-off of version 1.5, built from commit 2dab236 without that repair, whose views must not be used.

Placement at the top level
--------------------------

The block is a rectangle. The ingress ports, ``clk_ing`` and ``rst_ing_n`` are on the west edge, the channelizer ports, ``clk_smp`` and ``rst_smp_n`` on the east edge, the epoch and ring ports, ``clk_ring`` and ``rst_ring_n`` on the north edge and the scan ports on the south edge. The channelizer sits across the die, so the block's east edge should face the channelizer's route. Signals inside the block use met1 to met4, and met5 carries the block's power straps. The abstract LEF closes every layer from met1 to met5 over the whole block, the 12 um gaps between the met5 straps included, so the top level routes around the block.

Power
-----

The supply pins ``VPWR`` and ``VGND`` are met5 straps that end at the west and east edges. The top-level grid must join them there. The block's static IR drop target of 3% (54 mV) is its own drop, measured from these pins with the workload's activity and each SRAM at 2.5 mW. Version 1.5 measures 0.28% on ``VPWR`` and 0.26% on ``VGND``, estimates that rest on the memories' figure. The drop in the top-level grid up to the pins comes on top of it within one limit, so the top level must budget its own drop against these figures, not against the 3% target.

Clocks and resets
-----------------

``clk_smp`` must be delivered to the east pin with the channelizer's clock, because the channelizer ports are timed against ``clk_smp`` at the pin: 8.7 ns of the 13.333 ns period is taken outside the block in each direction, and the output hold is 0.8 ns. ``clk_ing`` and ``clk_ring`` are asynchronous to ``clk_smp`` and to each other. Every reset must be held low for at least 200 ns with all three clocks running.

Test
----

In shift mode (``scan_mode`` and ``scan_en`` high) ``scan_clk`` drives all three clock trees. There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The SRAM macros are not in the chains and need their own test.

Version 1.5's netlist holds 72 islands of spare cells (``spare_NN_*``), each tied by its own ``conb_1`` with its outputs open. The 72 spare flops (``spare_NN_sdfxtp_1_0``) have their clock pins tied low, so a top level that times the block flat finds them unclocked; they are the only unclocked registers, and the block's own checks count them apart by name and tie net. They are in no scan chain.

Hand-off views
--------------

The views of version 1.5 come from the layout built from commit ed73d4b, whose clean-checkout sign-off, release run and hand-off checks are in ``runs/signoff_12.rst``. ``make handoff`` writes the views into ``build/swa/handoff/`` once the final layout is built. The abstract, the timing models and the constraints are written by the router from the database of the routed layout after antenna repair, and the parasitics are that layout's extraction at each corner. The views are rebuilt when the content of the layout, the flow scripts or the constraints changes. The hold report is copied from ``build/swa/reports/`` and must be newer than the layout's database, so ``make hold-report`` must have run on that database first (``make signoff`` runs it ahead of the hand-off). The folder ``work/`` beside the views holds the logs, the input stamp, the constraints that the models are written from and the results of the checks, and is not part of the hand-off.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
     - use at the top level
   * - ``swa.gds``
     - layout with the standard cells and SRAM macros merged in
     - copy of ``final/swa.gds``, the GDS that sign-off reads
     - chip GDS, DRC and LVS
   * - ``swa.lef``
     - abstract: outline, pins with their antenna areas, met1 to met5 closed over the block
     - the router, from the routed database
     - floorplan and routing
   * - ``swa.v``
     - routed netlist without fill and tap cells
     - copy of ``final/swa.v``
     - flat timing and gate-level simulation
   * - ``swa_ss_100C_1v60.spef``, ``swa_tt_025C_1v80.spef``, ``swa_ff_n40C_1v95.spef``
     - extracted parasitics of ``swa.v``
     - copies of the antenna stage's extraction
     - flat timing
   * - ``swa_ss_100C_1v60.lib``, ``swa_tt_025C_1v80.lib``, ``swa_ff_n40C_1v95.lib``
     - timing model of the functional mode, library ``swa_<corner>``, cell ``swa``
     - the router, one session a corner
     - timing with the block as one cell
   * - ``swa_func_<corner>.sdc``, ``swa_shift_<corner>.sdc``
     - constraints of each mode at one corner as the block was timed, with every value resolved
     - the router, one session a mode and corner, from the routed database with that corner's parasitics
     - flat timing and the port budgets at that corner
   * - ``hold_report.txt``, ``hold_report.tsv``
     - hold-buffer share by corner and domain pair (``.txt``) and its listing by buffer (``.tsv``)
     - copies of the output of ``make hold-report``
     - hold review of the block

Signal pins are on met3 at the west and east edges and on met2 at the north and south edges. ``VPWR`` and ``VGND`` are 1.6 um met5 squares where each strap meets the west and east edges, 27.2 um apart for each net.

Each Liberty model is written in a session of its own corner from the block's standard-cell library at that corner (``sky130_fd_sc_hd``, corners ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95). The models cover the functional mode only. ``clk_smp``, ``clk_ing`` and ``clk_ring`` have their clock tree delays in the model, and ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low, so these four ports have no arcs. The shift mode is timed flat, from ``swa.v`` with the SPEF and ``swa_shift_<corner>.sdc`` of each corner. The models are written from constraints without driving cells, so the top level adds its own drivers.

The clock-to-output arcs of the models are nominal, so the top level must derate the block's instance by the same 5% for on-chip variation as its own cells (0.95 early, 1.05 late). With that derate the models agree with flat timing of the block within 7.6 ps at ss and 3.3 ps at ff on every port of the channelizer, ingress, epoch and ring interfaces (see the results below). At an input port the model's hold slack can be up to 6.8 ps better than flat timing, so the top level should not spend its hold uncertainty below that. The models keep the arcs from the functional clocks to ``scan_out``, which the functional constraints declare false, and the top level should not time them in the functional mode.

The SRAM macros have only a typical timing view, which the block uses at every corner. The block's constraints derate them by 20% early and by 25% late at ss and 20% late at tt and ff. Every figure that rests on them is an estimate, and so are the arcs of the Liberty models through the memories. A top level that times the block flat needs the same typical views under a library of each corner, as ``build/swa/macros/`` holds them.

The SDC files carry no procedures and need no other file. There is one file for each mode and corner, named after the corner as the SPEF and Liberty files are (``swa_func_ss_100C_1v60.sdc`` and so on). The port delays of the epoch, ingress and ring ports in the functional files, and of every port but the resets in the shift files, are referenced to a register clock pin inside the block near the mean arrival of their clock (``-reference_pin``). The sign-off times one corner at a time and chooses that register from the arrivals of that corner alone, so the register can differ from corner to corner. Each file is therefore written in a session that holds only its own corner, because a session with every corner loaded chooses one register for all of them. The registers are chosen on the parasitics of the SPEF files, and the sign-off, which extracts the layout again, can choose a neighbouring register of nearly the same arrival. These budgets follow the block's clock tree and hold only in flat timing with ``swa.v`` and the SPEF of the same corner. Library cells are named without their library, so any copy of the views matches. The memories' late derate in each file is that of its corner, 25% at ss and 20% at tt and ff.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the views as the top level would, each time in a new router session that holds the kit's libraries of one corner alone, because with several corners loaded a fast view took the slow corner's clock-to-output. It writes the sessions' logs into ``work/check/`` and a short report into ``work/handoff_check.txt``. The target fails when a check fails or cannot run: a missing file, a line that cannot be read, a session that stops without a verdict or an interface with no port compared. ``make handoff-check-cases`` runs the checks on copies of the views with one fault each, made by ``tests/cases/handoff_*.tcl``, and passes only when each copy fails with its own message.

.. list-table::
   :header-rows: 1

   * - check
     - what is read
     - passes when
   * - abstract
     - the technology LEF and ``swa.lef`` alone, the die of ``final/swa.def`` and the ports of ``swa.v``
     - the LEF holds the one macro ``swa``, of the die's size; every port bit of ``swa.v`` is a pin of the same direction and the only other pins are ``VPWR`` and ``VGND``; each shape of a signal pin lies on one die edge, the edge that ``pin_edges`` in ``flow/settings.tcl`` plans for the port, on met3 at the west and east edges and on met2 at the north and south edges; each supply shape lies on met5 at the west or east edge, and both nets have shapes at both edges
   * - constraints
     - ``swa.v`` with the SPEF and the SDC of each mode at each corner, in six sessions
     - reading prints no warning (an object that matches nothing, a parasitic net that the timer passes by) and ``check_setup`` prints nothing but the spare flops' clock pins, which are counted; every ``-reference_pin`` is the register that the sign-off's mean-arrival rule (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``) picks for its clock in that session, and a file that names another is reported with the difference of their clock arrivals in ps; the worst setup and hold slack are reported, not judged
   * - timing models
     - at ss and at ff, ``swa.v`` with its SPEF, and the model as the one cell of a wrapper over ``swa.lef``, both with the functional SDC of that corner
     - every port of the channelizer, ingress, epoch and ring interfaces is timed in both views with the same clocks, and the worst setup and hold slack at the port differ by at most 10 ps

The model has no register clock pin inside, so both views of the model check read the functional SDC of their corner with every ``-reference_pin`` taken out, and the port delays then refer to the clock at the port. With the same delays, drivers and loads in both views, a difference of slack is a difference of arrival at an output port or of required time at an input port. The constraints' 5% derate applies to the model's instance as it would at the top level. The 10 ps tolerance covers what the model leaves out: it lumps the wire behind each port into the pin capacitance, where flat timing drives the wire's resistance, and it interpolates between characterized slews. It is a fifth of the 50 ps hold uncertainty.

The checks do not read the GDS, the hold report or the typical model, and they do not judge slack, antenna areas or pin spacing. The GDS is the file that sign-off's DRC and LVS read, and the hold report applies its own targets.

Results
~~~~~~~

The figures below are those of the views of version 1.1, from ``make signoff`` on a clean checkout of commit 6975631 and ``make handoff-check`` after its release run (``runs/signoff_06.rst``). The checks of the views of versions 1.3, 1.4 and 1.5, with the constraints of each corner, are recorded in ``runs/signoff_08.rst``, ``runs/signoff_09.rst`` and ``runs/signoff_12.rst``.

The abstract check found the macro ``swa`` of 1969.000 um by 1863.100 um as the die, 199 signal pins for the 199 port bits of the netlist on their planned edges, and 68 ``VPWR`` and 68 ``VGND`` shapes on met5 at each of the west and east edges.

Every constraint session read without a warning, and ``check_setup`` printed nothing. The slacks are on the router's extraction, which the SPEF files hold; the sign-off's own extraction gave +0.107 ns of setup at ss.

.. list-table:: Constraint check, worst slack (ns)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - at
     - hold
     - at
   * - func
     - ss_100C_1v60
     - 0.040
     - ``chn_sample[14]``
     - 0.571
     - ``u_output.slot_q$_DFF_P_/D``
   * - func
     - tt_025C_1v80
     - 2.027
     - ``chn_sample[14]``
     - 0.255
     - ``u_state_loop.state[0][328]$_DFF_P_/SCD``
   * - func
     - ff_n40C_1v95
     - 2.792
     - ``chn_sample[14]``
     - 0.127
     - ``u_cordic.beam[5][0]$_SDFF_PP0_/SCD``
   * - shift
     - ss_100C_1v60
     - 20.862
     - ``u_state_loop.symbol[7][21]$_DFF_P_/D``
     - 0.270
     - ``chn_sample[30]``
   * - shift
     - tt_025C_1v80
     - 21.831
     - ``u_state_loop.symbol[7][21]$_DFF_P_/D``
     - 0.104
     - ``chn_sample[12]``
   * - shift
     - ff_n40C_1v95
     - 22.229
     - ``u_state_loop.symbol[7][21]$_DFF_P_/D``
     - 0.050
     - ``chn_sample[12]``

The model check compared 632 port checks (158 ports, setup and hold, at two corners). The table gives the largest difference of each interface, model slack minus flat slack.

.. list-table:: Model check, largest difference (ps)
   :header-rows: 1

   * - interface
     - ports
     - setup at ss
     - hold at ss
     - setup at ff
     - hold at ff
   * - channelizer (``chn_*``)
     - 38
     - -3.5 (``chn_sample[8]``)
     - -2.1 (``chn_sample[9]``)
     - -1.0 (``chn_sample[14]``)
     - -0.8 (``chn_sample[9]``)
   * - ingress (``ing_*``)
     - 69
     - -1.9 (``ing_data[15]``)
     - +2.1 (``ing_data[15]``)
     - -1.0 (``ing_ready``)
     - +0.8 (``ing_data[15]``)
   * - epoch (``epoch_*``)
     - 33
     - -0.9 (``epoch_count[23]``)
     - +1.3 (``epoch_count[21]``)
     - -0.8 (``epoch_count[21]``)
     - +0.6 (``epoch_count[21]``)
   * - ring (``ring_*``)
     - 18
     - -3.1 (``ring_out_data[2]``)
     - +0.6 (``ring_in_data[1]``)
     - -1.1 (``ring_out_data[3]``)
     - -0.1 (``ring_in_data[0]``)

The faulty views below were made from the views of the layout of version 1.1 and checked by ``make handoff-check-cases`` on the same build.

.. list-table:: Faulty views of ``make handoff-check-cases``
   :header-rows: 1

   * - case
     - fault
     - first failing line
   * - ``handoff_pin_off_edge``
     - ``chn_beam[0]`` moved 2 um in from the east edge in ``swa.lef``
     - ``lef check: chn_beam[0] at (1966.200 907.310) is not on one die edge``
   * - ``handoff_unmatched_port``
     - the load of ``chn_valid`` set on ``chn_valid_q`` in ``swa_func_ss_100C_1v60.sdc``
     - ``sdc check: [WARNING STA-0366] port 'chn_valid_q' not found. Near it: chn_valid.``
   * - ``handoff_changed_arc``
     - both clock-to-output rise tables of ``chn_sample[0]`` 20 ps longer in ``swa_ss_100C_1v60.lib``
     - ``model check: ss_100C_1v60 chn_sample[0] setup: model slack 0.0345 ns, flat 0.0572 ns, -22.7 ps``
   * - ``handoff_wrong_corner_reference``
     - the shift constraints of ss handed as ``swa_shift_ff_n40C_1v95.sdc``
     - ``sdc check: shift at ff_n40C_1v95: scan_clk refers to u_regs.sched_read_q[24]$_DFFE_PP_/CLK in 252 port delays, where the mean-arrival rule picks u_writer.gen_beam[6].consumed_seen[9]$_SDFFE_PP0P_/CLK, and the clock reaches the file's pin 8.4 ps later than that one``

The case ``handoff_wrong_corner_reference`` came with the constraints of each corner and ran on the views of version 1.2.
