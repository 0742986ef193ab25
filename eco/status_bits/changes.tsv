change	name	cell	connections

# spares left out of the choice
# The router left one met1 spacing fault between the B1 and Y wires of this o21ai in three calls,
# with every other wire held.
avoid	spare_44_o21ai_1_0	-	-

# STATUS.BEAM_FLAGS, an OR of the 16 overflow and underflow bits
# An island has two NOR2 and two NAND2 cells, so its o21ai_1 and a21oi_1 stand in for either, with
# their third input left on the tie (o21ai_1's B1 high or A2 low, a21oi_1's A2 high or B1 low).
net	eco_flags_l1_0	-	-
net	eco_flags_l1_1	-	-
net	eco_flags_l1_2	-	-
net	eco_flags_l1_3	-	-
net	eco_flags_l1_4	-	-
net	eco_flags_l1_5	-	-
net	eco_flags_l1_6	-	-
net	eco_flags_l1_7	-	-
net	eco_flags_l2_0	-	-
net	eco_flags_l2_1	-	-
net	eco_flags_l2_2	-	-
net	eco_flags_l2_3	-	-
net	eco_flags_l3_0	-	-
net	eco_flags_l3_1	-	-
net	eco_flags	-	-
spare	flags_l1_0	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.overflow\[0\] B=u_regs.overflow\[1\] Y=eco_flags_l1_0
spare	flags_l1_1	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.overflow\[2\] B=u_regs.overflow\[3\] Y=eco_flags_l1_1
spare	flags_l1_2	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.overflow\[4\] B=u_regs.overflow\[5\] Y=eco_flags_l1_2
spare	flags_l1_3	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.overflow\[6\] B=u_regs.overflow\[7\] Y=eco_flags_l1_3
spare	flags_l1_4	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.underflow\[0\] B=u_regs.underflow\[1\] Y=eco_flags_l1_4
spare	flags_l1_5	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.underflow\[2\] B=u_regs.underflow\[3\] Y=eco_flags_l1_5
spare	flags_l1_6	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.underflow\[4\] B=u_regs.underflow\[5\] Y=eco_flags_l1_6
spare	flags_l1_7	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=u_regs.underflow\[6\] B=u_regs.underflow\[7\] Y=eco_flags_l1_7
spare	flags_l2_0	sky130_fd_sc_hd__nand2_1|sky130_fd_sc_hd__a21oi_1(A=A1,B=A2)|sky130_fd_sc_hd__o21ai_1(A=A1,B=B1)	A=eco_flags_l1_0 B=eco_flags_l1_1 Y=eco_flags_l2_0
spare	flags_l2_1	sky130_fd_sc_hd__nand2_1|sky130_fd_sc_hd__a21oi_1(A=A1,B=A2)|sky130_fd_sc_hd__o21ai_1(A=A1,B=B1)	A=eco_flags_l1_2 B=eco_flags_l1_3 Y=eco_flags_l2_1
spare	flags_l2_2	sky130_fd_sc_hd__nand2_1|sky130_fd_sc_hd__a21oi_1(A=A1,B=A2)|sky130_fd_sc_hd__o21ai_1(A=A1,B=B1)	A=eco_flags_l1_4 B=eco_flags_l1_5 Y=eco_flags_l2_2
spare	flags_l2_3	sky130_fd_sc_hd__nand2_1|sky130_fd_sc_hd__a21oi_1(A=A1,B=A2)|sky130_fd_sc_hd__o21ai_1(A=A1,B=B1)	A=eco_flags_l1_6 B=eco_flags_l1_7 Y=eco_flags_l2_3
spare	flags_l3_0	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=eco_flags_l2_0 B=eco_flags_l2_1 Y=eco_flags_l3_0
spare	flags_l3_1	sky130_fd_sc_hd__nor2_1|sky130_fd_sc_hd__o21ai_1(A=A1,B=A2)|sky130_fd_sc_hd__a21oi_1(A=A1,B=B1)	A=eco_flags_l2_2 B=eco_flags_l2_3 Y=eco_flags_l3_1
spare	flags_l4	sky130_fd_sc_hd__nand2_1|sky130_fd_sc_hd__a21oi_1(A=A1,B=A2)|sky130_fd_sc_hd__o21ai_1(A=A1,B=B1)	A=eco_flags_l3_0 B=eco_flags_l3_1 Y=eco_flags

# read bit 3 gets BEAM_FLAGS at offset 3 (u_regs._0212_), where it read 0, and the response
# register's other input qualifies the access
net	eco_read3	-	-
net	eco_read3_n	-	-
spare	read3_inv	sky130_fd_sc_hd__inv_2	A=net14482 Y=eco_read3
spare	read3_or	sky130_fd_sc_hd__a21oi_1	A1=u_regs._0212_ A2=eco_flags B1=eco_read3 Y=eco_read3_n
pin	u_regs._1807_/A1_N	-	eco_read3_n

# hold-off from the pin register, taken behind its buffer and sent inverted to the register unit
net	eco_holdoff_n	-	-
spare	holdoff_inv	sky130_fd_sc_hd__inv_2	A=net24205 Y=eco_holdoff_n
net	eco_holdoff_n_mid	-	-
spare	holdoff_buf_0	sky130_fd_sc_hd__buf_4	A=eco_holdoff_n X=eco_holdoff_n_mid
net	eco_holdoff_n_far	-	-
spare	holdoff_buf_1	sky130_fd_sc_hd__buf_4	A=eco_holdoff_n_mid X=eco_holdoff_n_far

# STATUS.HOLD_OFF, built as the other sticky bits are: u_regs._1286_ is the inverted write mask
# bit 4, u_regs._0213_ the inverted offset 3 and net16379 the reset. The flop joins the chain
# between overflow[3] and overflow[4] and takes overflow[4]'s clock leaf.
net	eco_hold_off	-	-
net	eco_hold_off_keep_n	-	-
net	eco_hold_off_next	-	-
spare	hold_off_keep	sky130_fd_sc_hd__o21ai_1	A1=u_regs._0213_ A2=u_regs._1286_ B1=eco_hold_off Y=eco_hold_off_keep_n
spare	hold_off_next	sky130_fd_sc_hd__a21oi_1	A1=eco_hold_off_keep_n A2=eco_holdoff_n_far B1=net16379 Y=eco_hold_off_next
spare	hold_off	sky130_fd_sc_hd__sdfxtp_1	D=eco_hold_off_next CLK=clknet_leaf_9__2508_ SCD=u_regs.overflow\[3\] SCE=net561 Q=eco_hold_off
pin	u_regs.overflow\[4\]$_SDFF_PP0_/SCD	-	eco_hold_off

# read bit 4 gets HOLD_OFF at the STATUS offset
net	eco_hold_off_n	-	-
net	eco_read4_n	-	-
spare	read4_inv	sky130_fd_sc_hd__inv_2	A=eco_hold_off Y=eco_hold_off_n
spare	read4_mux	sky130_fd_sc_hd__mux2_1	A0=net17347 A1=eco_hold_off_n S=u_regs._0212_ X=eco_read4_n
pin	u_regs._1839_/A1_N	-	eco_read4_n

# ID bits 1:0 read 10 in place of 01 at address 0x0100 (u_regs._0753_), each through a mux whose
# other input stays tied low
net	eco_read0	-	-
net	eco_read1_n	-	-
spare	id_bit0	sky130_fd_sc_hd__mux2_1	A0=u_regs._0217_ S=u_regs._0753_ X=eco_read0
pin	u_regs._1702_/A1	-	eco_read0
spare	id_bit1	sky130_fd_sc_hd__mux2_1	A0=net13414 S=u_regs._0753_ X=eco_read1_n
pin	u_regs._1733_/A1	-	eco_read1_n
