# The change list of metal revision 1.4.1 names nets and cells of version 1.4's netlist. For a dry run
# of the choice on a later layout, each is taken by its role to the pin of a register that keeps its
# name from the RTL: the read logic of a response bit to that bit's data input, the HOLD_OFF terms to
# the new register's data input, and the hold-off, scan enable and clock leaf to the pins that carry them.
name	layout	reason
net14482	u_regs.response_read_data\[3\]$_DFFE_PP_/D	read logic of response bit 3
u_regs._1807_	u_regs.response_read_data\[3\]$_DFFE_PP_	cell of response bit 3 whose input moved
u_regs._0212_	u_regs.response_read_data\[3\]$_DFFE_PP_/D	offset 3 decode, which selects STATUS onto bits 3 and 4
net17347	u_regs.response_read_data\[4\]$_DFFE_PP_/D	read logic of response bit 4
u_regs._1839_	u_regs.response_read_data\[4\]$_DFFE_PP_	cell of response bit 4 whose input moved
u_regs._0753_	u_regs.response_read_data\[0\]$_DFFE_PP_/D	decode of address 0x0100, which selects ID onto bits 1 and 0
u_regs._0217_	u_regs.response_read_data\[0\]$_DFFE_PP_/D	read logic of response bit 0
u_regs._1702_	u_regs.response_read_data\[0\]$_DFFE_PP_	cell of response bit 0 whose input moved
net13414	u_regs.response_read_data\[1\]$_DFFE_PP_/D	read logic of response bit 1
u_regs._1733_	u_regs.response_read_data\[1\]$_DFFE_PP_	cell of response bit 1 whose input moved
u_regs._0213_	u_regs.hold_off$_SDFF_PP0_/D	inverted offset 3 decode, in the next state of HOLD_OFF
u_regs._1286_	u_regs.hold_off$_SDFF_PP0_/D	inverted write mask bit 4, in the next state of HOLD_OFF
net16379	u_regs.hold_off$_SDFF_PP0_/D	reset term of the sticky bits' next state
net24205	u_output.holdoff_q$_DFF_P_/Q	hold-off register at the pin
net561	u_regs.overflow\[4\]$_SDFF_PP0_/SCE	scan enable of the sticky registers
clknet_leaf_9__2508_	u_regs.overflow\[4\]$_SDFF_PP0_/CLK	clock leaf of overflow[4]
