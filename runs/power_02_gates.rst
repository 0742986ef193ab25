Clock gates and their trees
===========================

``power_01_load_share.rst`` chose the register groups to gate. Synthesis infers the gates itself with ``CLOCK_GATES=1``, the default since version 1.2: an sdlclkp_4 on every enable of two bits or more, at most 32 bits a gate, the synchronizer stages and the groups that load in every cycle left out. Its test enable comes out tied low, and the scan swap joins it to ``scan_en``, as the pipeline gate's is. The RTL is unchanged.

Until the layout at the end of this record, the gates were off by default, because no tree built for them met the clock targets, and ``make`` built the layout of version 1.1. The first trees tried are below, each judged at the clock tree stage on the estimate of the placed wires, where version 1.1 reads as follows.

.. code-block:: text

   clock      scene       sinks   least    most    mean    skew  latest   port least  port most
   clk_ing    ss            627   1.632   1.642   1.636   0.010   1.724            -          -
   clk_smp    ss           7988   2.821   3.221   3.195   0.400   3.382        2.983      2.984

In the routed layout of version 1.1 the most of clk_smp is 3.489 ns against the limit of 3.5, so the routing adds about 0.27 ns to the figure here. A tree for the gates has to come out no later than version 1.1's at this stage.

Attempt 1, the tree builder's own
---------------------------------

Synthesis gave 220 gates of up to 16 bits (2,952 bits, 2,959 fewer cells than without gates, the multiplexers gone). The tree builder took each gate as a sink of the main tree and built a tree behind it. A gated register then lies two stages behind its leaf, the gate (resized to sdlclkp_1) and a clkbuf_8, and the builder balanced the free registers to it with chains of three clkbuf_1.

.. code-block:: text

   clk_ing    ss            627   2.018   2.096   2.048   0.078   2.201            -          -
   clk_smp    ss           7988   3.204   3.609   3.482   0.405   3.790        3.249      3.251

Skew held, but every register came 0.29 ns later, the output registers moved over their 3.0 ns budget, and the tree had 1,069 cells against 981. The builder balances by delaying the free branches. It never feeds a gate from a higher level.

Attempt 2, the gate in place of a leaf buffer
---------------------------------------------

With 32 bits a gate (143 gates), the gates stood aside while the main tree was built with their registers as plain sinks. Each gate then took its registers back and was fed from the net above their leaf, so that its delay would stand in for the leaf buffer's.

This fails because a group is spread out. A beam's held word runs from the FIFO to the beam's memory, and a beam's next-segment words from the schedule memory's read register to the state loop. The registers behind one gate spanned 700 to 1,100 um (half the perimeter of their box), so a lone gate drove them with slews of 1.0 to 1.3 ns, and the groups came up to 0.9 ns late.

.. code-block:: text

   clk_smp    ss           7988   2.931   4.164   3.283   1.233   4.372        3.032      3.035

A copy of the gate for each leaf that holds its registers made 888 gates, some leaf buffers' parents then drove 93 pins (0.99 ns of slew), and skew stayed at 1.0 ns.

Attempt 3, compact copies on branches of their own
--------------------------------------------------

Each group is cut in two across its longer side until every part spans at most 150 um and 32 registers, and each part gets a copy of the gate in its middle. Synthesis gave 118 gates on 2,616 bits (without the state loop, below), which became 360 copies. The copies stand aside while the main trees are built. Each tree's copies then get a branch from the tree's source, beside its driver, built by the tree builder down to the copies and aimed by delay stages at the mean of the tree's registers, as the memories' write clocks already are.

.. code-block:: text

   clk_ing    ss            627   1.350   2.149   2.005   0.798   2.256            -          -
   clk_ring   ss            211   1.167   1.830   1.677   0.663   1.922            -          -
   clk_smp    ss           7988   2.971   3.432   3.346   0.461   3.604        3.134      3.135

* clk_smp skew held, but the main tree's mean rose from 3.229 to 3.351 ns once the branches joined. The gate branch was early and took five delay stages at the sample clock's mux, which loaded its net. The output registers followed the mean to 3.134 ns, over their 3.0 ns budget.
* On clk_ing the gated FIFO words came 0.1 ns after the free registers with no delay stage at all, and the free registers spread, so skew reached 0.798 ns against 0.6.
* Global routing then left an overflow of one track, which the flow does not accept.
* The state loop's groups (beam counts and read addresses, 200 bits), which the pipeline gate already clocks, need their branch behind that gate. The branch came 0.6 ns late, and no net of the pipeline's tree was early enough to take it, so synthesis leaves these groups out (0.57 mW of the estimate).

Power
-----

To put a figure on the third tree, it was taken on to the routed ECO stage in a scratch copy of the flow that accepted the one track of overflow, and ``signoff run --only power -D stage=eco`` ran the workload on that netlist. This layout does not meet the clock targets above, and the slew stage stopped on it (a net with no row near the middle of its route), so it is a trial, not a candidate. The workload ran on it, and the gated netlist was proved equal to the RTL at placement (``doc/specification.rst``, Clock gating).

.. code-block:: text

   figure (tt, workload, mW)      1.1      gates, trial
   power_mw                    130.144    121.837
   sequential_power_mw          31.491     24.725
   clock_power_mw               14.273     14.003
   combinational_power_mw       25.678     24.411
   macro_power_mw               58.701     58.697

   flops by unit (total power of the sdfxtp cells)
   u_slew_ctrl                   3.495      0.653
   u_writer                      3.111      1.240
   u_ingress_fifo                2.043      0.701
   u_regs                        0.988      0.720
   u_ring_node                   0.458      0.086
   u_state_loop                 13.035     13.035
   u_farrow, u_cordic, u_output  8.349      8.277

   clock cells
   tree buffers                 14.237     12.988
   gate copies (360)                 -      0.941

The flops behind the gates saved 6.8 mW, close to the estimate for their clock pins. The clock network saved only 0.27 mW. Its buffers gave up 1.25 mW, but the 360 gate copies took 0.94 mW (2.6 uW each), and the tree grew from 981 to 1,061 cells with the branches and their delay stages. The estimate had counted 140 gates and the leaf buffers' whole share. At 121.8 mW the trial misses the goal by 1.8 mW.

Later trees
-----------

Four more variants followed the trial. None meets the insertion limit, which now binds.

* **Attempt 3, revised.** The sample clock's gate branch starts at the end of the trunk, where the write clocks' branch starts, and one delay stage aims it. A slower tree whose gated registers still come late is delayed ahead of its first buffer to meet them. clk_ing skew fell to 0.141 ns and clk_ring skew to 0.066 ns. This is the flow as committed.

  .. code-block:: text

     clk_ing    ss            627   1.975   2.116   2.060   0.141   2.222            -          -
     clk_ring   ss            211   1.750   1.816   1.787   0.066   1.906            -          -
     clk_smp    ss           7988   2.990   3.411   3.333   0.421   3.582         3.12      3.121

  The main tree's registers came at 3.229 ns before the branches and 3.374 ns after them, because the trunk's last buffer, a clkbuf_2, took the gate branch as one more load. The output registers followed to 3.12 ns.

* **Attempt 4, copies at the nets above the leaves.** Each copy was fed from the input net of the nearest leaf buffer of its own tree, as in attempt 2 but with compact copies. The tree builder had put only 8 nets above the leaves of the free clk_smp registers, and one of them would have taken 95 copies, so the run was stopped there.

* **Attempt 5, leaf buffers for every register.** The free registers were cut into compact parts like the gated groups, each behind a clkbuf_4 leaf, and the tree builder built the upper tree over 360 leaf buffers and 360 gate copies. It added its own levels behind both, and the registers' mean came to 3.815 ns.

* **A stronger trunk.** With attempt 3 revised, the two trunk buffers above the pipeline gate took clkbuf_16. The mean with the branches fell only from 3.374 to 3.324 ns, and the latest register stayed at 3.443 ns, so the change was not kept.

In version 1.1 the latest register (the column most) reads 3.221 ns at this stage and 3.489 ns at sign-off. A gated tree therefore needs its latest register near 3.18 ns here to keep the 50 ps margin, which is 0.23 ns earlier than the best of these (3.411 ns). The registers of the main tree come 0.1 ns later than in version 1.1 even before any branch joins, and each branch adds load to the trunk.

Strong buffers in the main trees
--------------------------------

The paths of the revised third tree showed a trunk that ends on a clkbuf_2 and a pipeline tree whose levels mix clkbuf_2 to clkbuf_16. With the tree builder given clkbuf_8 and clkbuf_16 alone (``gated_tree_buffer_cells``, used where the design has inferred gates), the same gates and branches gave the best tree so far. A larger leaf cluster (48 sinks), alone or with the strong buffers, made the registers later and was not kept.

.. code-block:: text

   clock stage      clock      scene       sinks   least    most    mean    skew  latest   port least  port most
   attempt 3 rev.   clk_smp    ss           7988   2.990   3.411   3.333   0.421   3.582         3.12      3.121
   strong buffers   clk_smp    ss           7988   2.904   3.241   3.143   0.337   3.403        2.904      2.906

   ECO stage
   version 1.1      clk_smp    ss           7988   2.931   3.344   3.260   0.413   3.511        2.997      3.001
   strong buffers   clk_smp    ss           7988   2.898   3.304   3.198   0.406   3.469        2.898      2.905
   strong buffers   clk_ing    ss            627   2.078   2.202   2.156   0.125   2.312            -          -
   strong buffers   clk_ring   ss            211   1.966   2.051   2.013   0.086   2.154            -          -

At the ECO stage, on the flow's extraction, the latest clk_smp register is 0.04 ns earlier than in version 1.1 and the output registers 0.1 ns earlier. If routing and the sign-off's extraction add what they added to version 1.1, the latest register would come near 3.45 ns at sign-off. The tree has 508 cells against 981.

The workload on this ECO-stage layout (``signoff run --only power -D stage=eco``) gave 120.97 mW at tt: sequential 24.70 mW, clock network 13.21 mW (tree buffers 12.20, 361 gates 0.95), combinational 24.37 mW. That is 0.97 mW over the goal.

The layout stops at two of the flow's own checks. Both were passed over in the scratch copy that made these figures.

* Global routing leaves two tracks of vertical overflow in two gcells at x 704 to 731 um, y 883 to 890 um. These gcells were also the hotspot of the first trial. The nets there include the ingress clock, the write-clock branch and data nets at a memory's edge.
* The slew stage stops on two nets. One is the enable of ``u_writer.clockgate$_9``, which now runs to its copies, with 0.4835 ns at one of them on the sign-off's extraction. The other is the ring clock's mux net, which now drives the delayed ring tree and the ring gates' branch, with 0.4574 ns. Both are under the 0.5 ns limit and over the stage's guard of 0.45 ns. The stage mends only nets of one load, and never clock nets.

Full sign-off of the strong-buffer layout
-----------------------------------------

The scratch copy was taken on through the slew stage and the antenna rounds to GDS. There its slew stage passed over the one enable net that it cannot mend (0.4835 ns, under the 0.5 ns limit). ``make signoff CLOCK_GATES=1`` then ran on it. The sign-off gave SIGNOFF FAIL, with 26 checks passed and three failed. The power goal stood open at 120.97 mW.

.. code-block:: text

   FAIL  crossings    9 of 11 items passed
         fail unlisted/func: u_ingress_fifo.u_read_pointer_sync.sync_q[1] (clk_ing) to scan_out[14] (clk_smp)
         fail other/u_ingress_fifo.storage: matches no crossing that an earlier entry has not taken
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 250.47 ps (at most 150), u_writer.gen_beam[7].hold_data[20]$_DFFE_PP_/CLK; 675 of 8808 pins over
   FAIL  record       18 of 21 items passed (cell area, power and synthesized cells moved, as they must)
   PASS  slack, equiv, rtl, structure, gatesim, electrical, power, ir, routing, antenna, drc, lvs and the rest

* **Equivalence, comparison with the RTL and simulation.** The sign-off's equivalence check, its comparison with the RTL, the structure check and the testbench on both netlists all pass with the gates and their copies.
* **Timing.** Setup and hold pass in both modes at every corner, the clock gates' own checks among them.
* **Clock report.** The project's clock report passes every target. clk_smp insertion is 3.416 ns at ss (84 ps inside the limit, against 11 ps in version 1.1). The output registers are at 2.860 ns and skew is 0.563 ns. clk_ing is at 2.309 and 0.126 ns, clk_ring at 2.148 and 0.069 ns.
* **Clock-pin slew.** The sign-off's clock check limits clock-pin slew to 150 ps at tt. A gate copy drives up to 32 flops over 150 um, and 675 clock pins behind the copies read up to 250 ps. The copies need smaller parts or a buffer behind them, and either costs power.
* **Project scripts.** The scan shift simulation passed through all 16 chains of the gated final netlist, the workload figures passed, and the hold report had no negative row, no scan link across trees and no clock gate enable timed across trees in shift (hold buffers 0.09% at tt). The floorplan check failed because it did not trace a chain's clock through a gate, and it has since been mended. It now passes on this layout.
* **Crossings.** The scan chains are stitched by location. On the new layout the clk_ing chain ends on another flop, which the ``[[crossing]]`` entry for ``scan_out`` does not name. The FIFO words no longer end a chain there.

Open after the strong-buffer layout
-----------------------------------

With strong buffers the tree meets the clock report's targets with more margin than version 1.1, and the power is 0.97 mW over the goal. What remains, in order:

* The clock pins behind the gate copies need a sharper edge (150 ps at tt). Parts of at most 16 flops were tried. The 150 um span had already cut most groups that far, so they made only 368 copies against 361. 545 pins stayed over, at up to 225 ps, and power was 121.37 mW (``signoff run --only parasitics,clocks,power`` on that scratch layout). The wire within a part, not its count of flops, sets the edge. A smaller span or a buffer behind each copy is the next step, and either costs power.
* The crossing entry for the scan outputs must name the chain ends of the gated layout.
* The global-route hotspot at the corner of the middle channel and the spine needs relief. In a further scratch run, an ECO margin of 12% with the gates and the delayed trees' stages beside their mux cleared the slew stage. Global routing still stayed one track over in the same gcell. A soft band of 20 um at the channel's corners then moved the write-clock branch 0.08 ns off its aim, and that run stopped at the clock tree stage.
* The power reserves are fewer copies, the state loop's groups behind the pipeline gate (0.57 mW) and the branch's delay stage. A finer cut of the groups for the slew costs power, so the goal of 120 mW stays doubtful with this gate cell.

With the first form of attempt 3, a span of 300 um gave 205 copies, and the main tree's mean with the branches fell from 3.351 to 3.262 ns. That run stopped at the clock tree stage, where the memories' write-clock branch missed its re-aimed target by 0.052 ns against the 0.04 ns tolerance, so it has no power figure.

A buffer behind each gate
-------------------------

The clock-pin slew behind the gate copies (up to 250 ps at tt against 150) came from the copy itself: an ``sdlclkp_4`` drives its part of up to 32 flops and 150 um of wire, and parts of 16 flops left nearly as many pins over. Each copy now drives its part through a ``clkbuf_16`` beside it (``gate_leaf_cell``). The buffer switches only in the cycles that its gate lets through, so it adds little power, and the copy itself drives one pin. Its delay falls on the gate branch, which the branches' delay stages take up: the sample clock's gate branch still needed two stages. On the first layout with these buffers, 3 of 8,808 clock pins stayed over 150 ps at tt, none of them behind a gate.

The runs that followed each stopped on a check of the flow or the sign-off, and each change below answers one of them.

* **The ingress clock's gate branch** starts at the far end of the net that the tree's first buffer drives from the west edge through the middle channel, beside the tree's entry buffer in the spine. A branch from the mux ran a second trunk through the channel, and global routing stayed one to three tracks over at the channel's mouth in every gated layout. Where the gated registers come late, the stages that delay the rest of the tree stand ahead of that entry buffer.
* **The ring clock's delayed tree.** Its first stage stands beside the mux, where the gate branch's root also stands, and takes a ``clkbuf_16``, since the tree's first buffer stands 700 um away; the further stages stand at that buffer. Placed at the buffer, the stages left the mux a long net (0.457 ns of slew). With every stage beside the mux, a further stage only took the long net off the one before it, and a ``clkbuf_4`` there read 0.66 ns of slew. These trees are aimed within the gate branches' tolerance of 0.15 ns, since they have 0.8 ns of insertion in hand, and the ring tree came 0.085 ns short with no finer step.
* **The trunk stage of a branch** may be trimmed to a weaker cell (``clkbuf_1`` or ``clkbuf_2``), which loads the trunk less. The write clocks' branch had missed its aim by 0.076 ns with only the later stage trimmed.
* **The sample clock's mux.** With the strong buffers, the tree builder put the main tree's first buffer at the trunk, 1,215 um from the mux at the east edge. The mux drove that wire with 0.626 ns of slew at ss on the sign-off's extraction (limit 0.5), and the output registers' branch, fed from the same net, came late enough to miss output setup by 0.11 ns. A ``clkbuf_16`` beside the mux now drives the wire where the first buffer stands more than 300 um away.
* **A wide leaf.** The tree builder gave one leaf three registers 700 um apart (a reset synchronizer at the east edge and two output controls), 168 ps at tt. A leaf whose registers spread over more than 300 um is cut into compact parts, and each further part gets a copy of the leaf buffer beside it. One leaf was cut.
* **Global routing.** The route stage's global routes, which make the guides for detailed routing, leave met2 the same reserve as the other layers (0.1, which leaves 13 of a gcell's 15 tracks, against 12 with 0.2). Single gcell edges at the middle channel's mouth and beside the schedule memory stayed one or two tracks over with 0.2 in every gated layout, with free tracks left, as the router reported. The place stage keeps 0.2. With 0.1 alone, one gated layout still stayed one track over at the channel's mouth, which the ingress branch above then cleared.
* **The ECO's repair** keeps 12% of each slew and load limit in hand where the design has inferred gates, since the gates' enables run to copies up to a millimetre apart.
* **The slew stage** now also takes the pins that OpenROAD's timer lists on the same parasitics (``flow/slew_select.tcl``). The router's timer read under 0.425 ns on a repair buffer's input where OpenROAD's timer and the sign-off's read 0.524 ns (a ``buf_2`` driving 66 fF at ss). Nets of one load are split; a net of several loads over the guard stops the flow only over the limit, and is listed below it.
* **The memories' write clocks** are aimed 0.35 ns ahead of the registers' mean, not 0.2 ns. On the layout with all the changes above, sign-off read the east column's write clocks up to 0.44 ns after the west's, the latest at 3.523 ns (mean of the early and late arrival) against the limit of 3.5, while the output registers stood at 2.803 ns, so the sample clock's skew came to 0.721 ns against 0.6. A branch for each side of the die, each aimed on its own, was tried beside it; that layout stopped at global routing, one track over.

Changes tried and not kept:

* *No non-default rule on the clock nets* took one to three tracks off the clock nets that cross the channel's mouth, but the registers came 0.07 to 0.1 ns later on the routed layout (``clk_smp`` latest 3.580 ns at the ECO stage), and one gcell edge still stayed over.
* *A soft band of 20 um beside each column's face at the channel* did not clear that edge either.
* *More rounds of the global router* (100) ended with the same overflow after eight.
* *The tree builder without regard to the data paths* put the first buffer of every tree at its sinks, so that the sample clock's mux drove 1,200 um (0.67 ns at ss); a memory's chip select read 0.79 ns and output setup missed by 0.19 ns. The builder stays timing-driven.
* *Parts of up to 300 um behind the buffers* (205 copies against 360, about 0.4 mW less for the copies): the tree builder kept back 0.27 ns of its skew limit for skew on purpose, built a deeper main tree, and the registers came 0.2 ns later (3.354 ns mean with the branches, against 3.131); global routing stayed one track over, and the slew stage stopped on an enable net of five copies.
* *A leaf cluster diameter of 300 um* for the tree builder, in place of cutting the wide leaf, made the main tree 0.1 ns faster but left the sample clock's gate branch 0.326 ns after its registers, with no stage that could make it earlier.
* *Moving a far register to the nearest other leaf* gave that leaf 11 pins at 164 ps at tt.

The gated layout of version 1.2
-------------------------------

With these changes the flow passes all its own checks on the gated design, and the gates are on by default. ``runs/signoff_07.rst`` records the sign-off of this layout from a clean checkout; the figures below come from the sign-off's power check on it (``power/instances.tsv``, summed by ``scripts/power_by_unit.py``, which was seen to stop on the bad total in ``tests/cases/power_by_unit_bad_number.tsv``), at tt on the workload, against the rebuilt layout of version 1.1. Power rests on the memories' typical-only views and 2.5 mW for each memory, so every figure here is an estimate.

.. code-block:: text

   figure (tt, workload, mW)          1.1       1.2
   power_mw                        130.144   120.619
   sequential_power_mw              31.491    24.716
   clock_power_mw                   14.273    12.639
   combinational_power_mw           25.678    24.564
   macro_power_mw                   58.701    58.700

   by unit                  all cells          sdfxtp flops
                           1.1      1.2       1.1      1.2
   u_state_loop          14.669   14.673    13.035   13.046
   u_farrow              13.782   13.679     5.774    5.686
   u_cordic               5.175    5.156     2.353    2.337
   u_slew_ctrl            3.603    1.005     3.495    0.651
   u_writer               3.319    1.753     3.111    1.241
   u_ingress_fifo         2.210    1.032     2.043    0.714
   u_regs                 1.001    0.755     0.988    0.720
   u_ring_node            0.469    0.118     0.458    0.087
   u_output               0.263    0.264     0.222    0.223
   memories (Liberty)    36.216   36.209         -        -
   cells of layout       26.891   23.421         -        -

   clock cells
   tree buffers          14.237   11.329
   buffers behind gates       -    0.404
   clock gates            0.007    0.878

The clock cells of each unit in version 1.2, the gates by their names and the buffers behind them by the gate that drives each (read from the final DEF). The tree buffers serve every unit and are not split by unit; in version 1.1 each unit's clock power lies wholly in them and in its flops' clock pins, which the sdfxtp column counts.

.. code-block:: text

   unit              gates   buffers behind them (mW)
   u_writer          0.366   0.216
   u_slew_ctrl       0.240   0.001
   u_ingress_fifo    0.211   0.185
   u_regs            0.025   0.001
   u_ring_node       0.020   0.003
   u_pipe_gate       0.016   -      (the pipeline gate, also in version 1.1)

The "all cells" column sums every cell whose name starts with the unit's; cells that layout added (tree, repair and hold buffers) are under "cells of layout", and the 2.5 mW for each memory comes on top of the memories' Liberty figure. The flops of the five gated units fell from 10.10 to 3.41 mW. The clock network fell by 1.63 mW: its tree buffers draw 2.91 mW less, and the gates with the buffers behind them take 1.28 mW of that back.

The goal
--------

The goal of 120 mW is missed by 0.62 mW. Three plans for the gates and their trees reached a routed layout, each changing the tree plan or the gates' placement rather than a setting:

.. list-table::
   :header-rows: 1

   * - plan
     - power at tt
     - what it changed
   * - copies of each gate, on branches of their own, main trees in ``clkbuf_8`` and ``clkbuf_16``
     - 120.97 mW
     - the tree plan (the main trees' buffers)
   * - parts of at most 16 flops
     - 121.37 mW
     - the gates' placement (more, smaller parts)
   * - a ``clkbuf_16`` behind each copy, the ingress branch from the tree's entry, the further changes above
     - 120.62 mW
     - the tree plan at the leaves and at the ingress clock
   * - parts of up to 300 um behind the buffers (205 copies)
     - not reached
     - the gates' placement (fewer copies); the main tree came 0.2 ns later and global routing overflowed

What limits the figure:

* The state loop's flops draw 13.05 mW, more than half of the sequential power. They load in every advancing cycle behind the pipeline gate, so the gates reach only its load-enable groups (beam counts and read addresses, about 0.57 mW by the estimate of ``power_01_load_share.rst``). Their gates would need a branch inside the pipeline gate's tree, and no net of that tree was early enough for it.
* The 360 gate copies and their buffers take 1.28 mW. Fewer, larger parts would give some of it back, but the one try at that (300 um) lost the insertion limit.
* The trees' own buffers draw 11.33 mW.
* The repair buffers and resized cells that timing repair added draw about 10.7 mW. A power recovery pass after the route stage's setup repair (giving spare setup slack to smaller cells, with the 0.2 ns setup margin kept) was tried on this layout in a scratch copy: it resized no cell, because the channelizer outputs bound the slack at 0.136 ns on the global routes, and power read 120.59 mW. It was not kept.

The goal stays in ``signoff/swa.toml``, and ``tb/pending`` lists it with the best figure.
