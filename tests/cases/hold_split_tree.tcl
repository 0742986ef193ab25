source flow/settings.tcl

# the pipeline's clock gate as a tree root of its own, so the scan links between its registers
# and the rest of the sample tree count as links across trees
dict set clock_muxes clk_pipe u_pipe_gate.u_gate
