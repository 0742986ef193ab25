Version 1.5: status bits in the RTL, spares by reach, output lead
=================================================================

Version 1.5 takes metal revision 1.4.1's change into the RTL (``STATUS.BEAM_FLAGS``, ``STATUS.HOLD_OFF``, ``ID`` 0x5357_4103), redraws the spare islands by the reach of weak outputs and lowers the channelizer output registers' clock lead. The whole flow ran again from synthesis on version 1.4's floorplan. Eight flow runs decided something. Run 7 was signed off from a clean checkout and released first; run 8 adds the clock stage's balance of the scan clock's branches in shift and was the release layout until the slew controller's repair, whose layout replaces it (``version_15_refill.rst``).

RTL and testbench
-----------------

The RTL change is metal revision 1.4.1's patch with the new revision byte, and the testbench takes that revision's checks. ``signoff run signoff/swa.toml --only lock,design,bench,coverage,mutants``: bench 18 of 18, coverage passes, mutants 28 of 30 (general) and 18 of 20 (control), the same four survivors as version 1.4, each shown in ``tb/README.rst`` to change nothing at the ports.

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - run
     - settings
     - result
     - what followed
   * - 1
     - output lead 0.11 ns; reach islands first (28), lattice of 195 um, 62 islands, 6,439 um2
     - The sample tree came out with nine levels and 265 leaf buffers (version 1.4: eight and 251), its mean at ss 3.215 ns on the clock stage's estimate (3.138 ns). The output registers arrived 0.175 ns later than in version 1.4 and the repair read output setup at ss at -0.09 ns (+0.12 ns in version 1.4). Global routing stopped on one met2 gcell edge one track over at (703.8, 869.4) um, the middle channel's west mouth, beside five writer gate copies.
     - lead 0.18 ns; route guides with 0.05 of met2 in hand
   * - 2
     - lead 0.18 ns; reach margin 7 um, two islands for each output control, columns held in the plan, 58 islands, 6,023 um2
     - The output registers at 3.042 ns (lead 0.173 ns), repair read output setup at -0.02 ns. Global routing stopped on the same edge (the guide setting came with run 3).
     - 
   * - 3
     - met2 guides 0.05
     - Routing passed. The slew stage stopped (FLW-0090): ``u_writer.clockgate$_26_copy_4/GATE`` read 0.506 ns in OpenROAD's timer on a net of six gate enables, one 950 um from the ``clkinv_16`` that drives them, under the guard in the place-and-route tool's own timer.
     - the slew stage splits nets of several loads too
   * - 4
     - islands of each reach group joined into one chain of links under 60 um (46 reach islands, 68 in all, 7,062 um2); recovery guard 0
     - SIGNOFF FAIL on the goals alone: power 120.005 mW, cell area 549,670 um2. Setup +0.039 ns, hold +0.061 ns. Outputs' shift hold against the mean +0.005 ns at tt, -0.030 ns at ff. Against version 1.4, logic drew 0.53 mW more (the resampler 0.17 mW), repair buffers 0.15 mW more and the clock tree 0.56 mW less.
     - the synthesis draws below
   * - 5
     - synthesis with ``-tries 4`` (seed 3)
     - The clock stage stopped (FLW-0048): the ring clock had no first tree buffer. The sample tree had ten levels, 3.275 ns at ss before the branches.
     - back to the single build
   * - 6
     - single build; recovery guard 0, slew 0.35 ns, span 250 um; no chains; ``xnor2_1`` out of the mix; lattice 250 um, 55 islands, 5,230 um2
     - SIGNOFF PASS in the main tree (30 checks, the lock and record checks among them): power 119.45 mW, cell area 543,700 um2, setup +0.048 ns, hold +0.056 ns; recovery took 4,242 steps and 7,781 um2. Outputs' shift hold against the mean -0.005 ns at tt and -0.035 ns at ff. The dry run of the choice left 3 connections beyond reach (the OR's output to the read logic, 116 um from a drive-1 gate).
     - chains held to the straight way
   * - 7
     - chains of at most 55 um, no longer than the straight way plus one link between islands up to 137.5 um apart (63 reach islands), lattice 280 um, 85 islands, 8,083 um2
     - SIGNOFF PASS in the main tree (30 checks, the lock and record checks among them): power 119.66 mW, cell area 545,479 um2, setup +0.029 ns at the outputs, hold +0.066 ns; recovery took 4,570 steps and 7,567 um2. The spare check passed, and the dry run took 27 spares from 18 islands with every connection in reach. Three project checks failed on it: the clock report's 3.0 ns budget at the output registers (3.024 ns), the reach case that removes one island (others were in reach), and the abstract comparison on the pins' antenna figures; each was mended as told below and run again.
     - first release layout (final DEF 19bfcc25...); signed off from a clean checkout of fe6c036 with every project script passing. Its shift clock report showed the ingress and ring trees 0.50 and 0.43 ns after the sample tree at ss, which the scan branch balance of run 8 answers
   * - 8
     - run 7 with ``scan_clk``'s branches to the ingress and ring muxes balanced in shift by the clock stage (``flow/scan_balance.tcl``); beside it, the lead at 0.16 and 0.17 ns on the same change
     - SIGNOFF PASS from a clean checkout of 2dab236 (28 checks; 29 in the release run): power 119.56 mW, cell area 545,638 um2, setup +0.043 ns at the outputs, hold +0.082 ns; recovery took 4,677 steps and 7,888 um2. The balance took out two buffers (``clkbuf_4_0_0_scan_clk``, ``clkbuf_leaf_1_scan_clk``); at sign-off the ingress and ring trees arrive in shift 0.095 and 0.229 ns after the sample tree at ss. Outputs' shift hold against the mean +0.037 ns at tt and -0.008 ns at ff. The dry run took 27 spares from 17 islands with every connection in reach.
     - release layout

Synthesis draws
---------------

The single build of version 1.5 came out 37,878 cells and 2,852,516 um2 (macros included), met by 0.25 ns on its estimate, where version 1.4's was 37,274 cells and 2,849,522 um2, met by 0.03 ns. Units the change did not touch grew: the resampler by 1,630 um2, the CORDIC by 658, the state loop by 633. Other draws, each at the same inputs:

.. list-table::
   :header-rows: 1

   * - build
     - cells, area (um2)
     - sample tree after placement
   * - single (seed 0)
     - 37,878, 2,852,516
     - nine levels, 3.115 ns at ss before the branches
   * - ``-tries 4`` (keeps seed 3)
     - 37,191, 2,849,118; proved equal to the RTL in 84 s
     - ten levels, 3.275 ns; the clock stage stops on the ring clock
   * - seed 1
     - 37,464, 2,850,294
     - nine levels, 3.240 ns; the clock stage stops on the ring clock
   * - seed 2
     - 37,357, 2,849,786
     - ten levels, 3.335 ns with the branches
   * - ``-like`` with version 1.4's choices
     - 37,878, 2,852,516 (174 of 174 operators alike, the same cells as seed 0)
     - not placed

The single build stands. Its tree was the earliest, and the power recovery of run 6 took back more than the other draws saved.

Clock tree trials
-----------------

On run 1's placement the tree builder was given a sink cluster diameter of 50, 90, 150 and 250 um: ten levels each, 3.30 to 3.40 ns at ss before the branches. Clusters of 40 and 48 sinks kept nine levels at 3.256 and 3.330 ns with the branches. The default tree (3.215 ns) stands, and the deeper tree is why the output lead could not buy the outputs' shift hold (Output hold).

Spare plan trials
-----------------

Each on run 1's placed design, the plan alone:

.. list-table::
   :header-rows: 1

   * - plan
     - reach islands, all islands, area
   * - reach islands only, lattice 195 um
     - 30, 63, 6,543 um2
   * - plus one chain per group, links of 48, 60, 90 um
     - 51, 46, 33 reach islands; 80, 74, 62 islands
   * - chains no longer than the straight way plus one link, all pairs, 55 um
     - 68 reach islands, 90 islands, 9,347 um2
   * - the same for pairs up to 2.5 links apart, lattice 250 um
     - 63, 87, 8,273 um2 (over 1.5%); its spare stage in a scratch run and the dry run on it: no connection beyond reach
   * - the same, lattice 280 um
     - 63, 85, 8,083 um2 (run 7)
   * - islands laid round the registers' and clock cells' sites
     - stretched along their rows; not finished in 15 minutes

Output hold
-----------

``make output-hold`` on each sign-off's parasitics, the outputs' shift hold against the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - layout
     - lead (setting)
     - output setup at ss
     - against the mean, tt and ff
   * - version 1.4
     - 0.21 ns
     - +0.160 ns
     - +0.004, -0.027 ns
   * - run 4
     - 0.18 ns
     - +0.039 ns
     - +0.005, -0.030 ns
   * - run 6
     - 0.18 ns
     - +0.048 ns
     - -0.005, -0.035 ns
   * - run 7 (first release)
     - 0.18 ns
     - +0.029 ns
     - +0.012, -0.024 ns
   * - run 8, scan branches balanced (release)
     - 0.18 ns
     - +0.043 ns
     - +0.037, -0.008 ns
   * - run 8 with the lead at 0.17 ns (trial)
     - 0.17 ns
     - +0.027 ns
     - +0.020, -0.023 ns
   * - run 8 with the lead at 0.16 ns (trial)
     - 0.16 ns
     - +0.026 ns
     - +0.014, -0.027 ns

Three attempts decided it on run 7: the lead at 0.11 ns (run 1), which left output setup at -0.09 ns at the repair; the lead at 0.18 ns on the nine-level tree (runs 4, 6 and 7); and the other synthesis draws and clustering settings, whose trees came out as deep or deeper. At about 0.03 ns of setup at ss for each 0.01 ns at ff, a figure of 0 at ff would have taken output setup to about -0.04 ns.

A fourth attempt found a cause outside the lead. The tester's reference is the register at the mean arrival of every ``scan_clk`` register, and on run 7 the ingress and ring trees (838 registers) arrived in shift 0.20 and 0.16 ns after the sample tree at ff, since the tree builder had balanced ``scan_clk``'s branches to their muxes before the clock stage delayed those trees; the mean sat 0.018 ns after the sample tree's own. Run 8 balances the branches after the delay (``flow/scan_balance.tcl``), which took the sign-off's mean arrival in shift at ff from 1.812 to 1.795 ns and the figure from -0.024 to -0.008 ns, with output setup at +0.043 ns. At the clock stage the balance met the sample tree within 0.03 ns at ss, but the sign-off reads the ring tree 0.229 ns late: the placement's estimate reads its long branch short. A perfect balance would add about 0.006 ns at ff. The lead at 0.17 and 0.16 ns on the same change gave no gain: the output branch's aim and the main tree's mean moved by about 0.015 ns at ss between layouts, and both trial layouts came out with less hold and less setup than run 8. The miss stands in ``signoff/pending`` at -0.008 ns. The reference registers' early and late arrivals (1.706 and 1.885 ns at ff on run 8) spread by 5% either way, so the figure against the mean is 0.090 ns below the sign-off's.

The output registers' insertion came to 3.024 ns, over the 3.0 ns of the Budgets section, whose derivation took 0.85 ns from clock to output and 0.22 ns for the port buffer. On run 7 the sign-off's path from ``u_output.chn_sample[12]`` takes 0.804 ns from clock to output (an ``sdfxtp_2``) and 0.226 ns through the ``buf_8``, both derated, so the budget is (4.233 - 1.030) / 1.05 = 3.05 ns, and the sign-off's output setup of +0.029 ns agrees with it.

Against version 1.4
-------------------

Release layout (run 8) against ``runs/signoff_09.rst``, on the sign-off's figures and the project's reports:

.. list-table::
   :header-rows: 1

   * - figure
     - version 1.4
     - version 1.5
     - change and cause
   * - power at tt (estimate)
     - 119.83 mW
     - 119.56 mW
     - -0.27 mW, the eased power recovery (4,677 steps) against the larger synthesis (+0.53 mW of logic in run 4)
   * - cell area, spares included
     - 546,806 um2
     - 545,638 um2
     - -1,168 um2, the same; spares 8,083 um2 against 6,231
   * - setup WNS at ss (outputs)
     - +0.160 ns
     - +0.043 ns
     - -117 ps: output registers at 3.024 ns against 2.910 ns, the deeper sample tree and the lead of 0.18 ns
   * - hold WNS (shift at ff)
     - +0.061 ns
     - +0.082 ns
     - +21 ps
   * - hold WNS func at ss, tt, ff
     - +0.456, +0.212, +0.118 ns
     - +0.477, +0.210, +0.095 ns
     - -23 ps at ff, on the scan link from ``u_ring_node.data_high[22]`` into ``u_ring_node.in_data[0]``, the ring tree's latest register, a port register at the north edge (1.873 ns at ss); the ring tree's skew rose as the next rows tell
   * - ``clk_smp`` mean and latest at ss; skew
     - 3.249, 3.343 ns; 0.517 ns
     - 3.323, 3.439 ns; 0.424 ns
     - the tree a level deeper (+74 ps mean), skew 93 ps less
   * - ``clk_ing``, ``clk_ring`` latest; skew
     - 2.128, 1.896 ns; 0.120, 0.258 ns
     - 2.307, 1.873 ns; 0.430, 0.365 ns
     - latest +179 ps and skew +310 and +107 ps, the gate branches from the muxes (Not run or open)
   * - port skew ``clk_smp`` at ss
     - 0.345 ns
     - 0.309 ns
     - -36 ps
   * - ``scan_clk`` skew over all registers at ss
     - not recorded (1.128 ns on run 7)
     - 0.795 ns
     - the scan branch balance; the ingress and ring trees 0.095 and 0.229 ns after the sample tree in shift
   * - worst slew at ss; clock-pin slew at tt
     - 0.4266 ns; 123.2 ps
     - 0.429 ns; 129.0 ps
     - +2 ps; +6 ps
   * - IR drop at tt
     - 0.29%
     - 0.28%
     -
   * - outputs' shift hold against the mean, tt and ff
     - +0.004, -0.027 ns
     - +0.037, -0.008 ns
     - +33 and +19 ps, most of it the scan branch balance
   * - wire length
     - 2,254,040 um
     - 2,263,812 um
     - +0.4%, 25 more spare islands in the north of the spine

Not run or open
---------------

- The outputs' shift hold against the mean stays -0.008 ns at ff (pending).
- The hand-off constraint check's timer reads the outputs' setup at ss at -0.011 ns (the sign-off +0.043 ns); version 1.4's views read +0.110 ns. The check reports it and does not fail on it.
- The abstract's pin shapes, obstructions and size equal version 1.4's; the antenna figures of 192 pins differ, as the routes to them are new, and the top level's antenna check must read version 1.5's abstract.
- ``clk_ing`` skew rose from 0.120 to 0.430 ns and ``clk_ring``'s from 0.258 to 0.365 ns at ss, within 0.6 ns. In version 1.5 the clock stage started their gate copies' branches at the clock muxes (nets ``_2511_`` and ``_2508_``), where version 1.4's ingress branch started at the tree's entry, and the latest ingress sinks are the port registers at the west edge (2.307 ns, port skew 0.333 ns).
- The scan branch balance works on the placement's estimate, which read the ring branch 0.2 ns short against the sign-off; a balance on the routed layout was not built.
- A layout from the ``-tries`` and seed draws was not finished, since the clock stage stopped on them; its power and area are not known.
- The plan's occupancy model (islands laid round registers and clock cells) was not finished; the reach on the final layout is measured by the spare check instead.
