Second full sign-off
====================

The second full run of ``signoff run signoff/swa.toml`` (12 cores) read the layout built with the tie-cell padding in every stage and the ``scan_out`` crossing entry. All checks but ``rtl`` finished within 14 minutes. ``rtl``, which compares the final netlist with the RTL by proof and random cycles, was still in its proof after 36 minutes and the run was stopped to land the work, so ``rtl``, ``goals``, ``faults`` and ``record`` have no verdict, and the run gives no overall verdict. The equivalence of the final netlist with the synthesized one (``equiv``) passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  bench        18 of 18 items passed, 30 s
   PASS  grid         7 of 7 items passed, 36 s
   FAIL  antenna      0 of 1 items passed, 66 s
           fail nets: 9 nets break an antenna rule: scan_in[10] on met4 at load_slew35312/A (ratio 3887.80, at most 2773.88), gen_beam[2].u_beam_mem._033_ on met3 at gen_beam[2].u_beam_mem.u_sram/csb1 (ratio 4887.73, at most 2773.88), net21133 on met4 at u_state_loop.symbol[2][20]$_DFF_P_/D (ratio 3545.16, at most 3486.68) and 6 more; see build/signoff/swa/antenna/antenna.rpt
   FAIL  placement    3 of 4 items passed, 71 s
           fail taps: 27.37 um (at most 15), from load_slew24707 at (1259.48, 1942.08) to a tap; 106 cells are too far
   PASS  macros       11 of 11 items passed, 87 s
   PASS  parasitics   3 of 3 items passed, 103 s
   PASS  crossings    11 of 11 items passed, 104 s
   FAIL  electrical   14 of 19 items passed, 104 s
           fail slew/func/ss_100C_1v60: 562 pins over; worst rebuffer721/A 1.142 ns (at most 0.5), rebuffer664/A 1.138 ns (at most 0.5)
           fail slew/func/tt_025C_1v80: 56 pins over; worst rebuffer721/A 0.6849 ns (at most 0.5), rebuffer664/A 0.6812 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 562 pins over; worst rebuffer721/A 1.142 ns (at most 0.5), rebuffer664/A 1.138 ns (at most 0.5)
           fail slew/shift/tt_025C_1v80: 56 pins over; worst rebuffer721/A 0.6849 ns (at most 0.5), rebuffer664/A 0.6812 ns (at most 0.5)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[13]
   PASS  corners      12 of 12 items passed, 106 s
   FAIL  slack        35 of 36 items passed, 107 s
           fail output_setup/func/ss_100C_1v60: -0.1294 ns (at least 0), u_output.chn_sample[0]$_SDFF_PP0_/Q to chn_sample[0]; 34 of 46 endpoints miss, by 2.667 ns in all
   PASS  coverage     3 of 3 items passed, 114 s
   FAIL  clocks       12 of 16 items passed, 215 s
           fail port_skew/func/ss_100C_1v60/clk_smp: 1.8479 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 1.763, mean 3.611; 36 of 71 port registers over
           fail port_skew/func/tt_025C_1v80/clk_smp: 1.0277 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 0.984, mean 2.012; 36 of 71 port registers over
           fail port_skew/func/ff_n40C_1v95/clk_smp: 0.68349 ns (at most 0.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 0.6494, mean 1.333; 36 of 71 port registers over
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.8296 ns (at most 1.5), u_output.chn_sample[6]$_SDFF_PP0_/CLK at 3.037, mean 4.867; 36 of 190 port registers over
   PASS  constrained  19 of 19 items passed, 215 s
   PASS  sdc          23 of 23 items passed, 216 s
   PASS  exceptions   3 of 3 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 259 s
   PASS  routing      6 of 6 items passed, 290 s
   PASS  power        5 of 5 items passed, 304 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  mutants      2 of 2 items passed, 341 s
   PASS  ir           2 of 2 items passed, 366 s
   PASS  lvs          11 of 11 items passed, 515 s
   FAIL  drc          3 of 4 items passed, 804 s
           fail rule/npc.2: 13 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (903.06, 232.30) in swa, (1065.90, 638.10) in swa, (921.00, 9.26) in swa and 10 more

Static IR drop was 0.25% (4.5 mV) on each rail at tt with the workload's activity and each memory at 2.5 mW, fed at the supply pins on the west and east edges; this figure rests on the memories' assumed power and is an estimate.

Compared with the first run, the crossings are complete and the shift-mode hold misses are gone, while the channelizer output setup worsened from -0.022 to -0.129 ns. The early leaf of the output registers (``route_02_port_leaf.rst``) brings their insertion to 1.45 ns, far inside R11's 2.7 ns, but the wire and buffer from them to the east pins now set the path, and the port skew check fails by 1.8 ns. The npc.2 markers are no longer beside tie cells: each lies where an ``o21ai_0`` abuts an ``and2_0``, a pair that the padding does not cover. Every miss stands in ``signoff/pending``.
