Design review
=============

The plan was reviewed by readers who had no part in it, working concrete cases through it. Each finding below changed the plan or was answered, and each is covered by a testbench run or a flow run. The testbench runs are listed in the testbench's own README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Hold-off gates the output unit's clock, so the hold-off flop never sees the input fall, a reset cannot act behind the closed gate, and a gated ``chn_valid`` repeats the last sample.
     - high
     - Port flops, hold-off and slot flops, the stop counter and the gate enable run on the free clock; ``chn_valid`` is low in every stopped cycle; the synchronized reset opens the gate.
     - run ``holdoff``: hold-offs of 1 to 20 cycles, a realignment and a reset during hold-off, every sample checked once and in order
   * - R2
     - A strobe followed by hold-off delays the last beam's first new sample beyond the limit, and a one-cycle apply pulse can fall in a stopped cycle.
     - high
     - The strobe is registered on the free clock and sets a pending bit per beam, cleared when the loop applies it; latency is counted in advancing cycles, at most 29.
     - run ``workload`` (``FIGURE epoch_latency_max`` over every slot phase); run ``boundary`` (strobes during stops)
   * - R3
     - A first segment asking for a large delay cannot be reached by a pointer that advances by at most two, so the beam underflows for milliseconds.
     - high
     - Each beam primes after reset and enable; its start is defined by the first segment's boundary and its target delay (see S3 below).
     - run ``workload`` (near-empty and near-full starts); run ``priming``; run ``resets`` (re-prime after ``rst_smp_n``)
   * - R4
     - A schedule write frame followed at once by a read frame returns stale data.
     - medium
     - The frame places the read data 10 bytes behind the address; the interface specification derives the gap for a read after a write, and a ``LATE`` bit marks data that came late.
     - run ``ring``: write then read frames back to back at the maximum frame rate
   * - R5
     - A rewritten or torn segment is applied from a stale copy, and an index wrap meets a slot that was not refilled.
     - medium
     - Valid bit written last and cleared on apply, refetch on a write to a prefetched segment, stated write order.
     - run ``segments``: rewrite, torn write, wrap
   * - R6
     - All beams switching at one strobe need 24 words in eight cycles, and an equality compare misses a late start for good.
     - high
     - Next-segment registers for every beam, minimum strobe spacing of 48 cycles with ``REFILL_LATE``, signed 32-bit compare.
     - run ``segments``: strobes at 48 cycles, closer, and in the first cycle after reset
   * - R7
     - A full-scale symbol rotated by 45 degrees wraps to a negative value.
     - medium
     - Two guard bits through the resampler and the CORDIC, saturation at the port with a sticky bit; the model saturates the same way.
     - run ``saturation``: full-scale symbols at phases of 45 degrees against the model
   * - R8
     - The schedule memory turned upright in a narrow spine leaves no room for its data nets and the neighbouring logic.
     - high
     - Spine of about 560 um, schedule memory unturned with 40 um channels, ring node and slew controller south of it.
     - floorplan script and its channel-width check; global route overflow at the first placement
   * - R9
     - Reset on every flop and missing multipliers put the cell estimate far off.
     - medium
     - Reset only control state; multipliers counted; ``N_TAPS`` set from the first synthesis.
     - first synthesis count and the choice of ``N_TAPS`` in the run records
   * - R10
     - A six-tap sub-filter in one cycle misses 13.33 ns at ss.
     - medium
     - Two cycles for the sub-filters; ``L_SEG`` of 22, worst latency 29.
     - placed timing at ss with the worst paths in the run records
   * - R11
     - The channelizer output budget is missed by 0.05 ns with 3.0 ns of insertion.
     - medium
     - Output flops at the east edge driving their pins through one buffer, on a leaf of their own that leads the registers' mean by 0.24 ns at ss at the clock stage (about 0.43 ns at sign-off); the memories' write clocks on a branch of their own, so that the main tree is not padded to the die's outer edges. With the measured clock-to-output, the output flops' insertion may reach 3.0 ns.
     - sign-off setup at ss on the ``chn_`` outputs; the clock insertion and skew report
   * - R12
     - The block takes the whole 3% IR budget, while the modulator's grid adds its own drop.
     - medium
     - No change: the 3% target is this block's own drop from its supply pins, and the integration notes say so.
     - sign-off ``ir`` check, fed at the block's supply pins only

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Hold-off stops the readers while the framer keeps sending, so after about 2,000 stopped cycles every buffer is full and accepted words are dropped, which the framer cannot see.
     - high
     - A word for an enabled beam whose buffer is full waits at the head of the FIFO, so ``ing_ready`` falls. Only words for disabled beams are discarded.
     - run ``long_holdoff``: tens of thousands of stopped cycles, no accepted word lost; run ``flow_control``
   * - S2
     - Segment valid bits in the schedule memory are random after power-up and cannot be cleared by reset or by the controller's read port.
     - high
     - The 64 valid bits are flops in the slew controller, set by the host's write of word 3, cleared on apply and by reset; the host's write wins when both meet.
     - run ``segments``; gate-level runs start from random state
   * - S3
     - A beam that starts on its fill level can start one pass later in one gateway than in the other, a lasting offset of one symbol.
     - high
     - A beam starts at its first segment's boundary, reading symbol 0 after a preroll given by the target delay; ``START_SHORT`` marks a start with fewer than ``N_TAPS`` symbols buffered.
     - run ``priming``
   * - S4
     - Hold-off between the two reads of a double advance lets the free-running memory replace the first word before the loop takes it.
     - high
     - Port 1 of every beam memory is clocked from the pipeline's clock gate.
     - run ``holdoff``: a stop in each cycle around double advances
   * - S5
     - With the pipeline stopped when a strobe arrives, the boundary moves by up to two slots, since the strobe's own cycles run on the free clock.
     - medium
     - The boundary is defined by the apply stage: pending bits are visible from the third cycle after the strobe, and after that only advancing cycles count.
     - run ``boundary``: strobes in every cycle around a stop

Review of the clock branches
----------------------------

The clock plan changed after the first routed layouts: the memories' free-clock pins and the channelizer output registers got branches of their own. The change was reviewed in the same way, on a routed layout timed with the sign-off's own parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - On the sign-off's parasitics the schedule memory's read clock arrives at 3.52 ns at ss, over the 3.5 ns insertion target, while the clock report, run on the flow's own extraction (about 0.1 ns lighter), passes.
     - high
     - The clock report in ``make signoff`` reads the sign-off's extraction. Moving the read clock to the free-clock memory branch cost the output budget (``runs/signoff_03.rst``), so it stays in the main tree, and the insertion is judged as measured.
     - clock report of ``make signoff``, ``runs/signoff_04.rst``
   * - C2
     - The output registers' insertion budget of 3.1 ns assumed 0.75 ns from clock to output, while the routed path takes 0.83 ns with the scan link and 0.21 ns in the port buffer, so registers at 3.07 ns pass the report and miss the output budget by 0.037 ns.
     - medium
     - The budget is derived from the measured, derated delays: (4.23 - 1.04) / 1.05 = 3.0 ns.
     - clock report; sign-off output setup at ss
   * - C3
     - The delay chains of the branches are never checked after the trim: the write branch ended 33 ps from its aim with a 20 ps trim step, and the output chain used 11 of its 12 stages, so a longer tree would leave the output registers early without an error.
     - medium
     - The clock stage stops (FLW-0042) when a branch ends more than 40 ps from its aim, which also covers a chain at its stage limit.
     - clock stage log of every build
   * - C4
     - The lead of 0.24 ns that the documents quoted had not been built; its figures were interpolated from leads of 0.21 and 0.28 ns.
     - medium
     - Built and signed off from a clean checkout.
     - ``runs/signoff_03.rst``, ``runs/signoff_04.rst``

Review of the compact outline
-----------------------------

The outline at 46%, the halved met4 straps, the schedule memory's read buffers and the re-aimed clock branches changed the plan again. A reader who had no part in them worked the specification's channel, pin, utilization and clock figures through the placed layout, the LEFs, the settings and the clock stage's log.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The output lead of 0.24 ns at the clock stage had no run behind it: the log showed 0.365 ns, because the branches were aimed at the mean measured before they loaded the trunk (0.116 ns later after). With the routing growth of earlier runs, port skew would reach about 0.57 ns.
     - high
     - The clock stage measures the mean again with both branches in place and builds them anew until it moves by less than 0.04 ns. The stage on the trunk stays a ``clkbuf_4``, and the trim legalizes each trial.
     - ``runs/outline_02_gcell_faces.rst`` and the sign-off clocks check of ``runs/signoff_05.rst``
   * - O2
     - The 46% holds on the core less the macros and their halos (46.4%), not on the rows, which the halos cut: 47.9% of the rows, 48.8% of those left beside the schedule memory. 46% on the rows needs a die of 3.71 mm2, over the area limit.
     - medium
     - No change to the outline, which the area limit fixes. The specification gives all three figures, and the floorplan check holds the row figure within 4 points above 46%.
     - floorplan check of ``make signoff``
   * - O3
     - In shift the sample tree reaches 4.3 ns at ss, over the functional 3.5 ns, because ``scan_clk`` enters at the south edge, 1.9 mm from the sample clock's mux.
     - medium
     - No change: the insertion limits bound the functional clocks against their port budgets, and no port is timed against ``scan_clk`` at speed. The clock report now gives each tree in shift, and the specification states why ``scan_clk`` has no target.
     - clock report of ``make signoff``; sign-off hold in shift at every corner
   * - O4
     - The scan links out of the channelizer output registers start on a branch that leads the main tree by about 0.36 ns at ss in shift, a hold hazard that the statement "no link crosses a tree" hides.
     - medium
     - Stated in the specification's hold section. Sign-off times these links in shift at every corner like every other path.
     - sign-off hold in shift
   * - O5
     - The channel table counted no met1 rails in the rowed channels and no met4 straps in the side gaps, and a fall-back route for beam 7's write data through the east side gap would need 60 of its 57 tracks.
     - low
     - Counts taken less the rails and straps, and the fall-back named through the read channel of beams 6 and 7.
     - global route of ``runs/signoff_05.rst`` (no overflow)
   * - O6
     - Pin faces and counts: ``addr1[8:7]`` lie on the south face, and the read port's 34 pins include ``clk1``.
     - low
     - Text corrected.
     - the floorplan check's orientation rule
   * - O7
     - The west column's face is 0.53 um inside a routing cell, not on its boundary, and the read channels are placed at 38.4 and 39.1 um for a setting of 41 um.
     - low
     - Stated as placed. The macro placement's snap to the pins' tracks moves the column, and the global route closed with it.
     - global route of ``runs/signoff_05.rst``
   * - O8
     - Power-grid pitches were misread (met5 straps every 13.6 um) and met4 was called half of the vertical tracks (36%).
     - low
     - Text corrected.
     - sign-off ``grid`` and ``ir`` checks of ``runs/signoff_05.rst``
   * - O9
     - The output budget quoted 0.83 and 0.21 ns where the cited record gives 0.85 and 0.22 ns, the input budgets left out the clock uncertainty, and the macros with halos take 2.624 mm2.
     - low
     - Figures corrected: (4.23 - 1.07) / 1.05 = 3.0 ns, input budgets 6.9 and 28.5 ns.
     - sign-off output setup at ss
   * - O10
     - The text said the last chain buffer is trimmed, put ``clk_ing``'s tree in the middle channel and promised per-tree shift figures that the clock stage does not print.
     - low
     - Text corrected; the per-tree figures are in the clock report, not in the clock stage's log.
     - clock report of ``make signoff``

Review of the spare plan of version 1.5
---------------------------------------

Version 1.5 redraws the spare islands around the reach of weak outputs and lowers the output registers' clock lead. A reader who had no part in the change got the requirements and the redrawn plan, with the islands and register places of a trial plan on version 1.4's placed design, before the flow ran.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan's figures for the output lead disagree: a 0.10 ns cut could lift the outputs' shift hold at ff by 0.004 to 0.023 ns, and if the lead at ss moves by twice the setting, output setup at ss falls below zero.
     - high
     - Measured on a first layout of version 1.5: the clock stage met its aim, but the sample tree came out one level deeper and 0.08 ns later than in version 1.4, and the repair read output setup at ss at -0.09 ns with a lead of 0.11 ns. The lead is 0.18 ns, which keeps output setup, and the hold against the mean at ff stays negative and is listed as open (Hold).
     - sign-off setup at ss; ``make output-hold``
   * - S2
     - The spare stage moves a spare off a register's site by up to 19.5 um, more than the 5 um that the plan keeps in hand, so a register can end beyond 55 um.
     - medium
     - The plan keeps 7 um in hand, and the spare check measures the reach on the final layout. A plan that lays islands round the registers' sites was tried and dropped: it stretched the islands along their rows and took 15 minutes.
     - spare check on the final layout, with a case that removes the register unit's nearest island
   * - S3
     - The reach of a ``buf_4`` is not given, and the reach islands are not evenly spaced: joining the 16 sticky bits needs a third island, whose root lies 131.6 um from a register, beyond a drive-1 output's reach.
     - medium
     - The reach is measured (``make spare-reach``: ``buf_4`` 495 um). The islands of each reach group are joined into chains with at most 55 um between centres, and between two islands up to 137.5 um apart the chain is at most one link longer than the straight way, so that a result passes from island to island on drive-1 outputs.
     - dry run of the choice (``make eco-dry-run``) with metal revision 1.4.1's change list
   * - S4
     - The output controls have one island within reach, so a change that adds a register to both the hold-off and the slot strobe has one spare flop, and a spare flop on the output registers' leaf would delay it by about 18 ps.
     - medium
     - Each output control has two islands within reach (``spare_reach_depth``). A spare flop takes a leaf of the main tree, never the output registers' branch (Spare cells).
     - spare check (depth of the output controls)
   * - S5
     - At the lattice's distance a datapath fix that taps a drive-1 register's net is out of reach.
     - medium
     - Stated in the specification as the plan's limit. The spare check reports the share of all registers within the reach.
     - spare check (share of registers within reach)
   * - S6
     - The rows in the gaps along the north and south edges are neither channels nor columns, and a buffer there could lie 526 um from an island.
     - low
     - No change. The plan covers every row segment at least 20 um wide, the edge rows included, and islands stand in them.
     - spare check (distance in the regions)
   * - S7
     - The area band's lower end, 4,300 um2, is below 0.8% of 540,148 um2.
     - low
     - Set to 4,322 to 8,102 um2.
     - spare check (area)
   * - S8
     - The spare flops are not kept, and the stated reason, that a kept flop stops the tree builder, no longer applies once the spares come after the trees.
     - low
     - No change. The later stages leave the unclocked flops as they stand, and the spare check counts every spare of every island on the final layout.
     - spare check (mix)
