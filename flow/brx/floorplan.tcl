# ----------------------------------------------------------------------------
# floorplan.tcl : brx outline and partition row, synth.v to floorplan.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_kit_views
read_kit_timing
read_verilog $netlist
link_design $design_name
read_sdc $sdc_file
set_kit_wire_values

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

scan_swap $scan_exclude

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width_a [lindex [lef_macro_size $port_lef_a $partition_master] 0]
set width   [block_width $revision $width_a]
set height  [block_height]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] \
                   [expr {$height - $core_margin}]]
make_kit_tracks

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# One row on the south channel, port 0 at the west. Each copy is found by the
# ADC bus that it takes.
set port_width [um [[[ord::get_db] findMaster $partition_master] getWidth]]
set grid       [track_grid $track_layers]
for {set k 0} {$k < $ports_in_row} {incr k} {
  set inst [inst_on_port [lindex [ports_matching adc${k}_data*] 0] $partition_master]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [partition_origin $revision $port_width $width_a $k $grid]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

lassign $partition_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

file mkdir $out_dir
set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-22s %s"   revision          $revision]
puts $report [format "%-22s %.3f" die_width_um      $width]
puts $report [format "%-22s %.3f" die_height_um     $height]
puts $report [format "%-22s %.3f" partition_width_um $port_width]
puts $report [format "%-22s %.3f" track_grid_um $grid]
puts $report [format "%-22s %.3f" partition_pitch_um [partition_pitch $revision $port_width $width_a $grid]]
puts $report [format "%-22s %.3f" revision_a_partition_width_um $width_a]
close $report
puts [format "floorplan: %.3f x %.3f um, partitions %.3f um wide" $width $height $port_width]

save_stage floorplan
