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
set tree_cluster_size 32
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
set sample_clock_mux u_clk_mux_smp.u_mux
set clock_muxes {clk_smp u_clk_mux_smp.u_mux clk_ing u_clk_mux_ing.u_mux clk_ring u_clk_mux_ring.u_mux}
set free_memory_clocks {gen_beam*.u_beam_mem.u_sram/clk0 u_sched_mem.u_sram/clk0}
set free_memory_clock_count 9
set output_clock_lead_ns 0.24
# The nine write clock pins spread about 0.4 ns among themselves, so their mean leads the registers'
# to keep the latest inside the insertion limit. The writer's paths into them have nanoseconds of setup.
set write_clock_lead_ns 0.2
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
# The memories' write clocks then missed their aim by 0.046 ns after the branches were aimed again;
# their paths have nanoseconds of slack, and the output registers stay within the port skew limit.
set delay_tolerance_ns 0.06
# a gate branch may end later than its target, up to this, where even no stage is too late
set gate_branch_tolerance_ns 0.15

# timing repair
set setup_margin 0.2
set hold_margin 0.15
# Shift hold is repaired with less margin, because the channelizer output registers lead the tree:
# a buffer for shift hold at their ports costs the functional output budget.
set shift_hold_margin 0.05
set route_hold_margin 0.05
set eco_setup_margin 0.1
set eco_hold_margin 0.03

# antennas and fill
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set antenna_diodes_per_pin 2
set antenna_rounds 3
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
