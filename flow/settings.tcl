# floorplan
set target_utilization 0.46
set macro_halo 8.0
set edge_gap 20.0
set side_gap 22.0
set read_channel 41.0
set middle_channel 80.0
set min_channel 20.0
set min_edge_gap 18.0
# Port 0 of the schedule memory (the ring's reads and writes, 70 pins) faces the spine and its read
# port (34 pins) the north edge, so the smaller group takes the side channels.
set sched_orientation R0
set sched_east_channel 30.0
# The read port's data pins allow 27.6 fF, about 150 um of wire, and the routes go round the memory
# to the spine. The memory stands this far below the top row, so that rows with their rails are left
# above it for a buffer at each pin.
set sched_top_band 25.0
set min_sched_side_channel 20.0
set gap_logic_reach 0.0
set port_logic_reach 100.0
# the routes out of the side channels beside the schedule memory enter the spine below it
set mouth_depth 30.0
set core_margin 5.0
set gcell_pitch 6.9
set macro_top_offset 0.8
set die_size {1969.0 1863.1}

# pins
set pin_pitch_tracks {W 1 E 2 N 2 S 2}
set pin_edges {W {clk_ing rst_ing_n ing_*} E {clk_smp rst_smp_n chn_*} N {epoch_* clk_ring rst_ring_n ring_*} S {scan_*}}

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# power
set power_net VPWR
set ground_net VGND
set power_pins {VPWR VPB vccd1}
set ground_pins {VGND VNB vssd1}
set rail_layer met1
set strap_layers {met4 met5}
set supply_pin_layer met5

# routing
set min_routing_layer met1
set max_routing_layer met4
set route_adjustments {met1 0.1 met2 0.2 met3 0.1 met4 0.1}
# The route stage's global routes make the guides for detailed routing. With the clock gates, single
# gcell edges at the middle channel's mouth and beside the schedule memory stayed one track over with
# 0.2 on met2, which leaves 12 of a gcell's 15 met2 tracks, and in version 1.5 one edge at the middle
# channel's west mouth stayed one track over with 0.1, beside five of the writer's gate copies.
# 0.05 leaves 14. The detailed router's check and the sign-off's DRC judge the result.
set guide_route_adjustments {met1 0.1 met2 0.05 met3 0.1 met4 0.1}

# scan
set scan_enable_port scan_en
set scan_chains {clk_smp 14 clk_ing 1 clk_ring 1}
set sync_first_stages {*sync_meta* *reset_meta*}
set clock_roots {u_clk_mux_smp clk_smp u_pipe_gate clk_smp u_clk_mux_ing clk_ing u_clk_mux_ring clk_ring}

# placement
set place_density 0.65
set sched_memory u_sched_mem.u_sram
set sched_read_buffer sky130_fd_sc_hd__buf_4
# the nitride poly cut of these cells breaks npc.2 beside some neighbours, so they keep a free site on each side
set padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# clock trees
set tree_max_skew 0.3
# Leaves of at most 24 registers: with 32 the tree builder drove about 30 from each leaf buffer and
# built the sample tree a level deeper, 0.27 ns later at ss, on the same placement.
set tree_cluster_size 24
# widest spread of the registers behind one leaf buffer, as half the perimeter of their box: with
# the strong buffers the tree builder gave one leaf three registers 700 um apart, a reset
# synchronizer at the east edge and two output controls, with 168 ps of slew at tt
set leaf_span_um 300
# buffers of the main trees where the design has inferred clock gates, else the tree builder's own
# choice; clkbuf_8 and clkbuf_16 alone took 0.04 ns off the latest register and 0.1 ns off the output registers
set gated_tree_buffer_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set output_ports {chn_sample[*] chn_beam[*] chn_valid}
set pipeline_gate u_pipe_gate.u_gate
set pipeline_gate_cell sky130_fd_sc_hd__sdlclkp_4
# every clock gate, the pipeline gate and those that synthesis infers
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
# most registers behind one inferred gate, which drives them as a leaf buffer would
set gate_group_max 32
# widest spread of the registers behind one gate, as half the perimeter of their box
set gate_group_span_um 150
# buffer between each gate and its registers, for the clock pins' edge
set gate_leaf_cell sky130_fd_sc_hd__clkbuf_16
# Each gate copy drives only the input of its leaf buffer, so the sample clock's copies take the
# smallest gate. The ingress and ring trees wait for their gated registers with delay stages ahead
# of the whole tree, so a slower gate there makes every register later: the ring's input registers
# then missed shift hold by 0.04 ns at ss.
set gate_copy_cell sky130_fd_sc_hd__sdlclkp_1
set gate_copy_cell_clocks {clk_smp}
# The leaf buffers behind the gates take the weakest of these cells that keeps the estimated slew
# at their clock pins within the target at tt, which leaves the sign-off's limit of 0.15 ns room
# for the routed wires.
set gate_leaf_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_leaf_slew_ns 0.10
set sample_clock_mux u_clk_mux_smp.u_mux
set clock_muxes {clk_smp u_clk_mux_smp.u_mux clk_ing u_clk_mux_ing.u_mux clk_ring u_clk_mux_ring.u_mux}
set free_memory_clocks {gen_beam*.u_beam_mem.u_sram/clk0 u_sched_mem.u_sram/clk0}
set free_memory_clock_count 9
# The outputs' shift hold counts from the mean arrival that the port budgets count from, and their
# setup at ss from the clock's source, so each 0.01 ns of lead costs about 0.004 ns of that hold at
# ff and gives about 0.012 ns of setup at ss.
set output_clock_lead_ns 0.11
# The output registers' setup at ss counts from the clock's source, so they are aimed no later than
# this on the clock stage's estimate, whatever the main tree's mean, for their budget of 3.05 ns at
# sign-off (specification, Budgets).
set output_clock_latest_ns 3.02
# The scan clock's branches to the ingress and ring muxes lose buffers that lie on them alone until
# those trees' mean arrival in shift meets the sample tree's (flow/scan_balance.tcl). A removal keeps
# the slew at the pins of the net it lengthens within this figure at ss, and must gain this much of
# the error, the sum over both trees of registers times the square of the distance (ns2).
set scan_clock_port scan_clk
set scan_branch_slew_ns 0.35
set scan_branch_gain 0.5
# The nine write clock pins spread about 0.4 ns among themselves, so their mean leads the registers'
# to keep the latest inside the insertion limit. The writer's paths into them have nanoseconds of setup.
# With the clock gates, sign-off read the east column's write clocks up to 0.44 ns after the west's,
# the latest at 3.523 ns (mean of early and late), and the output registers at 2.803 ns, 0.72 ns of
# skew; the branch is aimed earlier for them.
set write_clock_lead_ns 0.35
# a leaf that reaches a memory clock pin alone, round the memory's faces
set memory_leaf_cell sky130_fd_sc_hd__clkbuf_8
set output_buffer_cell sky130_fd_sc_hd__buf_8
set output_link_cell sky130_fd_sc_hd__buf_1
set output_path_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4}
set branch_root_cell sky130_fd_sc_hd__clkbuf_16
set delay_stage_cell sky130_fd_sc_hd__clkbuf_4
set delay_stage_ns 0.25
set delay_stages_max 12
set delay_trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delay_trim_ns 0.02
# first stage of a delayed tree, beside its clock mux, which drives the way to the tree's first buffer
set mux_stage_cell sky130_fd_sc_hd__clkbuf_16
# a clock mux whose main tree's first buffer stands farther than this gets such a stage too
set mux_stage_distance_um 300
# cells that may take the place of a branch's first stage, on the trunk: none loads it more than
# the stage cell does
set delay_trunk_trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
# The memories' write clocks then missed their aim by 0.046 ns after the branches were aimed again;
# their paths have nanoseconds of slack, and the output registers stay within the port skew limit.
set delay_tolerance_ns 0.06
# a gate branch may end later than its target, up to this, where even no stage is too late
set gate_branch_tolerance_ns 0.15
# The branches are aimed again until the main tree's mean stays within this of the mean they were
# aimed at. With the smaller gate cells the branches moved the mean by 0.057 ns, within the stage
# tolerance above, and the output registers then led the mean by 0.06 ns more than planned, which
# cost their shift hold.
set branch_mean_tolerance_ns 0.02

# spare cells
# Islands of spare cells in the base layers, for a late fix made in metal and vias alone. Each island
# holds this mix (cell and count), chosen from what a fix to a control or datapath bit needs and from
# the cells the netlist uses most: scan flops, which a used spare can join a chain with, two-input
# NAND and NOR, an AND-OR-invert and an OR-AND-invert, a 2:1 mux, XOR and XNOR, inverters and buffers.
set spare_prefix spare_
set spare_cells {sky130_fd_sc_hd__sdfxtp_1 1 sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2 sky130_fd_sc_hd__a21oi_1 1 sky130_fd_sc_hd__o21ai_1 1 sky130_fd_sc_hd__mux2_1 1 sky130_fd_sc_hd__xor2_1 1 sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__buf_2 1 sky130_fd_sc_hd__buf_4 1}
# each island's own tie cell, whose outputs hold every spare input
set spare_tie_cell sky130_fd_sc_hd__conb_1
# Inputs tied high, by cell and pin; the rest are tied low. Each input so holds the value that lets
# the others through, so a gate used with an input to spare keeps that input as it stands.
set spare_tie_high {nand2_1 {A B} a21oi_1 {A1 A2} o21ai_1 B1}
# Every cell with a logic function lies within this Manhattan distance of an island that holds every
# type. The datapath seldom changes function, so its islands moved to the reach groups below and
# the lattice is coarser than version 1.4's 150 um.
set spare_distance_um 295
# Row segments at least this wide hold islands: the spine, the channels between the memories and the
# rows above the schedule memory. The columns beside the memories, 7.8 and 9.6 um wide, take no
# scan flop (9.66 um), so their cells are held to the longer distance below, from islands at the
# channels' ends.
set spare_region_min_width_um 20
set spare_column_distance_um 650
# The plan covers the rows of those regions with islands on lattices of this radius, then holds every
# row point to the distance above, counted to the island's farthest spare, and adds islands where it
# is not met.
set spare_plan_radius_um 280
set spare_plan_step_um 10
set spare_island_rows 3
# spare area in um2, 0.8% to 1.5% of the cell area of version 1.3
set spare_area_um2 {4322 8102}
# Where changes of function land, every register has an island's farthest spare within this reach,
# because a new load on a drive-1 register's net keeps the slew limit at ss only over so much wire.
# The plan places these islands first, and the lattice above covers the rest.
set spare_reach_um 55
set spare_reach_margin_um 7
# longest link between the centres of two islands of a reach group, within a drive-1 output's reach
set spare_link_um 55
set spare_reach_groups {register_unit ring_sample_side slew_flags output_controls}
set spare_reach_register_unit {u_regs.*}
set spare_reach_ring_sample_side {u_ring_node.stretch* u_ring_node.cross_reset* u_ring_node.request_seen* u_ring_node.request_valid* u_ring_node.request_write* u_ring_node.request_address* u_ring_node.busy* u_ring_node.ack_toggle* u_ring_node.response_q* u_ring_node.u_request_sync.*}
set spare_reach_slew_flags {u_slew_ctrl.strobe_q* u_slew_ctrl.hit_q* u_slew_ctrl.refill_late*}
set spare_reach_output_controls {u_output.holdoff_q* u_output.slot_q*}
# islands within reach of each register of a group, where one island's single flop would not do
set spare_reach_depth {output_controls 2}

# timing repair
set setup_margin 0.2
set hold_margin 0.15
# Shift hold is repaired with less margin, because the channelizer output registers lead the tree:
# a buffer for shift hold at their ports costs the functional output budget.
set shift_hold_margin 0.05
set route_hold_margin 0.05
# Power recovery on the route stage's global routes: a cell steps down a drive strength where its
# worst path keeps the setup margin, up to three steps. Its outputs stay under 0.35 ns of slew, 70%
# of the constraints' limit, and drivers of nets that spread over 250 um keep their sizes: the
# estimates read slews on long routes along the memories up to 0.17 ns lower than the slew stage's
# extraction. Version 1.5's synthesis came out 0.5 mW over version 1.4's for unchanged units, so
# the guards of 0.1 ns, 0.3 ns and 150 um were eased, since the slew stage now splits nets of
# several loads as well.
set recover_guard_ns 0.0
set recover_rounds 3
set recover_slew_ns 0.35
set recover_span_um 250
set eco_setup_margin 0.1
set eco_hold_margin 0.03
# Slew and load kept in hand by the ECO's repair, in percent, where the design has inferred gates.
# Their enables run to copies up to a millimetre apart, and the sign-off's extraction read 0.4835 ns
# on one against the slew stage's guard of 0.45 ns after a repair that kept 5%.
set gated_eco_design_margin 12

# antennas and fill
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_diodes_per_pin 2
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
