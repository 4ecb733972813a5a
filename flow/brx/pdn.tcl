# ----------------------------------------------------------------------------
# pdn.tcl : brx power grid, pins.odb to pdn.odb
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

# The M5 straps serve the channel cells only, and stop at the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 {*}[options_of $strap_m5]
add_pdn_stripe  -grid core -layer M8 {*}[options_of $strap_m8]
add_pdn_stripe  -grid core -layer M9 {*}[options_of $strap_m9]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The default cuts above M6 break the kit's via spacing rules, so the upper
# connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $upper_cut_pitch -dont_use_vias $pdn_dont_use_vias \
  -max_rows $stack_cuts -max_columns $stack_cuts
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $upper_cut_pitch -dont_use_vias $pdn_dont_use_vias

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# The M9 straps cross each partition's M6 pins and drop onto them.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M9} -cut_pitch $upper_cut_pitch \
  -dont_use_vias $pdn_dont_use_vias -max_rows $stack_cuts -max_columns $stack_cuts

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
