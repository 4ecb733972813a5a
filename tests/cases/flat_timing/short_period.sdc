# ----------------------------------------------------------------------------
# short_period.sdc : core clock far below its period
# ----------------------------------------------------------------------------

create_clock -name clk -period 100 [get_ports clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
