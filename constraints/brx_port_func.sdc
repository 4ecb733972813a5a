# ----------------------------------------------------------------------------
# brx_port_func.sdc : functional-mode constraints of the partition
# ----------------------------------------------------------------------------
# Units: ps, fF

# ================================================================ Clock =====

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ================================================================= Mode =====

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode, with its reset bypass, is off in functional mode
set_case_analysis 0 [get_ports scan_mode]

# ====================================================== Drivers and loads =====

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================== Derates =====

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# ========================================================= Port budgets =====

# Every partition port is registered on both sides, so a budget is the part of
# the cycle that the top spends, counted from the mean clock arrival:
#   input  = branch mismatch 10 + clock to output 80 + top wire 210  = 300
#   output = top wire 210 + far register setup 40 + mismatch 10     = 260
#   ADC    = block budget 350 + pin buffer and south drop 40 + 10   = 400
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ADC bus, south edge
set_input_delay {*}$core -max 400 [get_ports adc_data*]
set_input_delay {*}$core -min 0 [get_ports adc_data*]

# Grant scheduler, north edge
set burst_in [get_ports {burst_start burst_onu* burst_length* rst_n}]
set_input_delay {*}$core -max 300 $burst_in
set_input_delay {*}$core -min 0 $burst_in

# Packer, north edge
set_output_delay {*}$core -max 260 [get_ports sym_*]
set_output_delay {*}$core -min 0 [get_ports sym_*]

# Register ring, east in and west out
set_input_delay {*}$core -max 300 [get_ports reg_in_*]
set_input_delay {*}$core -min 0 [get_ports reg_in_*]
set_output_delay {*}$core -max 260 [get_ports reg_out_*]
set_output_delay {*}$core -min 0 [get_ports reg_out_*]

# ================================================================= Scan =====

# Scan ports keep the shift budget in every mode
set_input_delay {*}$core -max 3000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# The chains carry no functional data, and shift mode times them
set_false_path -from [get_ports scan_in*]
# The same holds for the chains' outputs
set_false_path -to [get_ports scan_out*]
