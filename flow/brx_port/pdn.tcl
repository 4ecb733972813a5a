# ----------------------------------------------------------------------------
# pdn.tcl : brx_port power grid, pins.odb to pdn.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

open_stage pins

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 {*}[options_of $strap_m5]
add_pdn_stripe  -grid core -layer M6 {*}[options_of $strap_m6]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' rails run on M4. Metal5 straps over each macro take them up to
# the M6 straps of the core grid. The grid's halo is narrower than the rows'
# so that the core straps still reach the rails beside each macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo $sram_grid_halo
add_pdn_stripe  -grid sram -layer M5 {*}[options_of $sram_strap_m5]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
