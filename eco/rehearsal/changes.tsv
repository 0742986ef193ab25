change	net	cell	point	label
# Nets with ample slack on the final layout, timed on its own extraction: u_state_loop._03356_ in the
# state loop of the spine (setup +5.74 ns at ss, hold +0.48 ns at ff and +0.81 ns at tt, 0.3 um from
# island 20) and the ring input register bit u_ring_node.in_data\[3\] (setup +44.6 ns, hold +0.51 and
# +0.83 ns, 12 um from island 53). Neither is a clock, scan enable, reset or memory pin net, and an
# inverter pair only adds delay, which hold can take. The spare flop is the one nearest island 28 in
# the middle of the spine.
inverter_pair	u_state_loop._03356_	sky130_fd_sc_hd__inv_2	pins	eco_state_loop
inverter_pair	u_ring_node.in_data\[3\]	sky130_fd_sc_hd__inv_2	pins	eco_ring_input
clock_flop	-	sky130_fd_sc_hd__sdfxtp_1	1012.7,790.2	-
