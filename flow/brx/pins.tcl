# ----------------------------------------------------------------------------
# pins.tcl : brx pin plan, floorplan.odb to pins.odb and pin_plan.txt
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

open_stage floorplan
lassign [ord::get_die_area] die_llx die_lly die_urx die_ury

# North and south pins keep revision A's places in both revisions, and stay
# west of the strip that revision B gives up.
set width_a   [block_width A [lindex [lef_macro_size $port_lef_a $partition_master] 0]]
set middle    [expr {$width_a / 2}]
set keepout_x [expr {(1.0 - $east_strip_share) * $width_a}]

if {$revision eq "A"} {

  # --------------------------------------------------------------------------
  # South: ADC buses, each straight below its partition's pin
  # --------------------------------------------------------------------------

  foreach port [ports_matching adc*_data*] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $port -layer $pin_layer(south) -location [list $x $die_lly] \
          -force_to_die_boundary
      }
    }
  }

  # --------------------------------------------------------------------------
  # North: clock and reset, grant stream, FEC stream
  # --------------------------------------------------------------------------

  place_pin_row {clk rst_n} north [expr {$middle - $north_step / 2}] $north_step

  set grant [ports_matching grant_valid grant_data* grant_ready]
  place_pin_row $grant north \
    [expr {$middle - $clock_gap - [row_length $grant $north_step]}] $north_step

  # The FEC decoder is the east neighbour.
  set fec [ports_matching fec_tvalid fec_tdata* fec_tkeep* fec_tlast fec_tid* fec_tuser fec_tready]
  place_pin_row $fec north \
    [expr {$keepout_x - $keepout_gap - [row_length $fec $north_step]}] $north_step

  # --------------------------------------------------------------------------
  # East: register ring and scan
  # --------------------------------------------------------------------------

  set ring [ports_matching ring_clk ring_rst_n ring_in_* ring_out_*]
  place_pin_row $ring east \
    [expr {$die_ury - $ring_top_gap - [row_length $ring $east_step]}] $east_step
  place_pin_row [ports_matching scan_en scan_mode scan_in* scan_out*] east $scan_start $east_step

} else {

  # --------------------------------------------------------------------------
  # Revision B: revision A's places, east pins moved with the edge
  # --------------------------------------------------------------------------

  foreach entry [read_pin_plan $pin_plan_a] {
    lassign $entry port edge x y layer
    if {$edge eq "east"} {
      set x $die_urx
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

check_pins_placed
write_pin_plan $out_dir/pin_plan.txt
save_stage pins
