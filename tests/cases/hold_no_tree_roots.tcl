source flow/settings.tcl

# the sample clock's mux alone, so in shift the registers of the other trees reach no root
set clock_muxes {clk_smp u_clk_mux_smp.u_mux}
