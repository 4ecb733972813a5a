# ----------------------------------------------------------------------------
# brx_shift.sdc : scan shift constraints of the top level
# ----------------------------------------------------------------------------
# Units: ps, fF

# =============================================================== Clocks =====

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# ================================================================= Mode =====

# The chains shift in this mode
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the reset bypass on while the chains shift
set_case_analysis 1 [get_ports scan_mode]

# ====================================================== Drivers and loads =====

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================== Derates =====

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ========================================================= Port budgets =====

# Functional ports keep the budgets of functional mode

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ADC buses, south edge
set_input_delay {*}$core -max 350 [get_ports adc*_data*]
set_input_delay {*}$core -min 0 [get_ports adc*_data*]

# Grant stream, north edge
set_input_delay {*}$core -max 500 [get_ports {grant_valid grant_data*}]
set_input_delay {*}$core -min 0 [get_ports {grant_valid grant_data*}]
set_output_delay {*}$core -max 500 [get_ports grant_ready]
set_output_delay {*}$core -min 0 [get_ports grant_ready]

# FEC stream, north edge
set fec_out [get_ports {fec_tvalid fec_tdata* fec_tkeep* fec_tlast fec_tid* fec_tuser}]
set_input_delay {*}$core -max 450 [get_ports fec_tready]
set_input_delay {*}$core -min 0 [get_ports fec_tready]
set_output_delay {*}$core -max 450 $fec_out
set_output_delay {*}$core -min 0 $fec_out

# Register ring, east edge
set ring_in [get_ports {ring_in_valid ring_in_first ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_first ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# ================================================================= Scan =====

# Chains 0 to 31 run through the partitions (port k has 4k to 4k + 3), 32 to
# 34 and 36 to 42 through the top's core registers and 35 through its ring
# registers
set scan_core_in [get_ports scan_in*]
set scan_core_out [get_ports scan_out*]
set scan_ring_in [get_ports {scan_in[35]}]
set scan_ring_out [get_ports {scan_out[35]}]
set scan_core_in [delete_from_list $scan_core_in $scan_ring_in]
set scan_core_out [delete_from_list $scan_core_out $scan_ring_out]

set_input_delay {*}$core -max 2500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 2500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 2500 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 2500 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# ============================================================= Crossings =====

# Both resets are asserted asynchronously and reach only their synchronizers
# and the test bypass, so they get a bound in place of a budget
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The ring master holds a request's data for two cycles of the receiving
# clock while its handshake passes a synchronizer, so one core period bounds
# the data and the handshake alike
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchronizer, not a hold check, protects the ring side
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound for data and handshake that come back to the core
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchronizer, not a hold check, protects the core side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
