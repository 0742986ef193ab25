First full sign-off
===================

The first full run of ``signoff run signoff/swa.toml`` on the routed layout with its GDS (port registers on the early leaf, before the tie-cell padding) passed function, coverage, mutants, equivalence, structure, placement legality, grid, macros, routing, power, IR drop, LVS, constraints and exceptions. It was stopped while the ``rtl`` check was still running, because the layout had been rebuilt under it, so ``rtl``, ``goals``, ``faults`` and ``record`` have no verdict from this run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 30 s
   PASS  bench        18 of 18 items passed, 36 s
   PASS  grid         7 of 7 items passed, 61 s
   FAIL  antenna      0 of 1 items passed, 74 s
           fail nets: 3 nets break an antenna rule: net28228 on met4 at u_farrow.sum_q[15]$_DFF_P_/D (ratio 3257.86, at most 3203.96), net2971 on met4 at load_slew24886/A (ratio 3412.21, at most 3308.48), net5790 on met4 at u_state_loop.symbol[6][17]$_DFF_P_/D (ratio 3675.07, at most 3486.68); see build/signoff/swa/antenna/antenna.rpt
   FAIL  placement    3 of 4 items passed, 80 s
           fail taps: 27.37 um (at most 15), from input24382 at (750.26, 1947.52) to a tap; 117 cells are too far
   FAIL  crossings    9 of 10 items passed, 91 s
           fail unlisted/func: 2 crossings with no [[crossing]] entry: u_ingress_fifo.storage[2][65] (clk_ing) to scan_out[14] (clk_smp), u_rst_ring.reset_sync_n (clk_ring) to scan_out[15] (clk_smp). Mend the design, or list them (drafts in build/signoff/swa/crossings/unlisted.toml)
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 130 s
   FAIL  electrical   12 of 19 items passed, 131 s
           fail slew/func/ss_100C_1v60: 477 pins over; worst rebuffer721/A 1.322 ns (at most 0.5), rebuffer664/A 1.317 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 80 pins over; worst rebuffer721/A 0.797 ns (at most 0.5), rebuffer664/A 0.7919 ns (at most 0.5)
           fail slew/func/ff_n40C_1v95: 9 pins over; worst rebuffer721/A 0.5678 ns (at most 0.5), rebuffer664/A 0.5636 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 477 pins over; worst rebuffer721/A 1.322 ns (at most 0.5), rebuffer664/A 1.317 ns (at most 0.5)
           fail slew/shift/tt_025C_1v80: 80 pins over; worst rebuffer721/A 0.797 ns (at most 0.5), rebuffer664/A 0.7919 ns (at most 0.5)
           fail slew/shift/ff_n40C_1v95: 9 pins over; worst rebuffer721/A 0.5678 ns (at most 0.5), rebuffer664/A 0.5636 ns (at most 0.5)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   PASS  corners      12 of 12 items passed, 132 s
   FAIL  slack        33 of 36 items passed, 135 s
           fail output_setup/func/ss_100C_1v60: -0.021867 ns (at least 0), u_output.chn_sample[2]$_SDFF_PP0_/Q to chn_sample[2]; 6 of 46 endpoints miss, by 0.09174 ns in all
           fail output_hold/shift/tt_025C_1v80: -0.022177 ns (at least 0), u_output.chn_sample[22]$_SDFF_PP0_/Q to chn_sample[22]; 3 of 62 endpoints miss, by 0.05704 ns in all
           fail output_hold/shift/ff_n40C_1v95: -0.043034 ns (at least 0), u_output.chn_sample[22]$_SDFF_PP0_/Q to chn_sample[22]; 21 of 62 endpoints miss, by 0.3293 ns in all
   PASS  macros       11 of 11 items passed, 161 s
   PASS  constrained  19 of 19 items passed, 233 s
   FAIL  clocks       12 of 16 items passed, 233 s
           fail port_skew/func/ss_100C_1v60/clk_smp: 1.572 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 2.159, mean 3.731; 36 of 71 port registers over
           fail port_skew/func/tt_025C_1v80/clk_smp: 0.86696 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 1.199, mean 2.066; 36 of 71 port registers over
           fail port_skew/func/ff_n40C_1v95/clk_smp: 0.57109 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 0.793, mean 1.364; 36 of 71 port registers over
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.5602 ns (at most 1.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 3.353, mean 4.913; 36 of 190 port registers over
   PASS  exceptions   3 of 3 items passed, 234 s
   PASS  sdc          23 of 23 items passed, 235 s
   PASS  gatesim      24 of 24 items passed, 278 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 332 s
   PASS  power        5 of 5 items passed, 333 s
   PASS  ir           2 of 2 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 424 s
   PASS  lvs          11 of 11 items passed, 490 s
   FAIL  drc          3 of 4 items passed, 764 s
           fail rule/npc.2: 15 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (762.14, 1372.50) in swa, (1216.62, 25.58) in swa, (1138.12, 512.96) in swa and 12 more

The npc.2 markers sat beside tie cells that the clock, repair and ECO stages had legalized without the padding that the placement stage gives them; every stage now sets it. The two unlisted crossings were the ends of the clk_ing and clk_ring chains at ``scan_out``, which now have an entry. The slew misses are on nets that the ECO's repair left; the taps miss comes from port buffers placed in short rows by the die's north edge; the port skew and channelizer output misses are described in ``route_02_port_leaf.rst``.
