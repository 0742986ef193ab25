source flow/settings.tcl
# the sample clock's mux under a name that the netlist does not hold
set clock_muxes {clk_smp u_clk_mux_missing.u_mux clk_ing u_clk_mux_ing.u_mux clk_ring u_clk_mux_ring.u_mux}
