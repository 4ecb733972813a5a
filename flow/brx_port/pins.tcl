# ----------------------------------------------------------------------------
# pins.tcl : brx_port pin plan, floorplan.odb to pins.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

open_stage floorplan
lassign [ord::get_die_area] die_llx die_lly die_urx die_ury
set middle [expr {($die_llx + $die_urx) / 2}]

# ----------------------------------------------------------------------------
# South: ADC bus
# ----------------------------------------------------------------------------

# Kept near the west corner, so that in revision B the block's port 7 pins
# stay clear of the eastern keep-out after their jog. Revision B moves them
# east by the offset that centres the jogs.
set adc_offset [report_value $out_dir/floorplan.rpt adc_offset_um]
place_pin_row [ports_matching adc_data*] south [expr {$adc_start + $adc_offset}] $adc_step

# ----------------------------------------------------------------------------
# North: clock, reset, grant side and packer side
# ----------------------------------------------------------------------------

place_pin_row {clk rst_n} north [expr {$middle - $north_step / 2}] $north_step

set burst [ports_matching burst_start burst_onu* burst_length*]
place_pin_row $burst north \
  [expr {$middle - $clock_gap - [row_length $burst $north_step]}] $north_step

# The packer lies east of the grant scheduler in the north channel.
set symbols [ports_matching sym_valid sym_first sym_last sym_data* sym_onu* sym_length* sym_lock]
place_pin_row $symbols north [expr {$middle + $clock_gap}] $north_step

# ----------------------------------------------------------------------------
# East and west: register ring and scan
# ----------------------------------------------------------------------------

# Each field leaves on the west at the height where it enters on the east, so
# the hop to the next partition is straight across the channel.
set fields {valid resp write hop* addr* data*}
set ring_in  {}
set ring_out {}
foreach field $fields {
  lappend ring_in  {*}[ports_matching reg_in_$field]
  lappend ring_out {*}[ports_matching reg_out_$field]
}
place_pin_row $ring_in  east $ring_start $ring_step
place_pin_row $ring_out west $ring_start $ring_step

place_pin_row [ports_matching scan_en scan_mode scan_in* scan_out*] east $scan_start $scan_step

check_pins_placed
save_stage pins
