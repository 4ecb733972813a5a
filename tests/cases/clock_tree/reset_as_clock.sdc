# ----------------------------------------------------------------------------
# reset_as_clock.sdc : clock on a port that clocks no register
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports rst_n]
