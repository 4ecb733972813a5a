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

# Pitch and first channel centre from the placed partitions, in database
# units so that the pitch divides exactly
set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of_master $partition_master]]
if {[llength $partitions] < 2} {
  error "pdn: fewer than two partitions placed"
}
set first_box  [[lindex $partitions 0] getBBox]
set second_box [[lindex $partitions 1] getBBox]
set channel_pitch  [expr {[$second_box xMin] - [$first_box xMin]}]
set channel_centre [expr {([$first_box xMax] + [$second_box xMin]) / 2}]
set core_x_min     [[[ord::get_db_block] getCoreArea] xMin]

# Straps with a pair centred on every channel. The grid starts with ground, so
# the offset places the VSS strap's centre half a pair west of the channel's.
proc channel_straps {settings layer} {
  set pairs [dict get $::pairs_per_pitch $layer]
  if {$::channel_pitch % $pairs != 0} {
    error "pdn: $layer pitch [um $::channel_pitch] does not divide into $pairs pairs"
  }
  set pitch [expr {$::channel_pitch / $pairs}]
  set pair  [dbu [expr {[dict get $settings width] + [dict get $settings spacing]}]]
  set vss   [expr {$::channel_centre - $pair / 2}]
  set offset [expr {($vss - $::core_x_min) % $pitch}]
  puts [format "pdn: %s pitch %.3f offset %.3f (channel centre %.3f)" $layer \
          [um $pitch] [um $offset] [um $::channel_centre]]
  return [concat [options_of $settings] -pitch [um $pitch] -offset [um $offset]]
}

# The M5 straps serve the channel cells only, and stop at the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with GROUND
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M5 {*}[channel_straps $strap_m5 M5]
add_pdn_stripe  -grid core -layer M8 {*}[options_of $strap_m8]
add_pdn_stripe  -grid core -layer M9 {*}[channel_straps $strap_m9 M9]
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
