# ----------------------------------------------------------------------------
# floorplan.tcl : brx_port outline and SRAMs, synth.v to floorplan.odb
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

scan_swap {}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is as tall as the top's partition row allows, and as wide as the
# outline of RTL freeze gives each revision.
set record_taps  [lindex [insts_of_master fakeram_256x128] 0]
set record_misc  [lindex [insts_of_master fakeram_256x64] 0]
set prebuf       [lindex [insts_of_master fakeregfile_128x64] 0]
set macros       [list $record_taps $record_misc $prebuf]
set macro_area   [area_of $macros]
set cell_area    [expr {[area_of [[ord::get_db_block] getInsts]] - $macro_area}]

set core_height  [snap_down [expr {$partition_height - 2 * $core_margin}] $row_height]
set width_a      [partition_width A]
set width        [partition_width $revision]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $partition_height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] \
                   [expr {$partition_height - $core_margin}]]
make_kit_tracks

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

lassign [ord::get_core_area] core_llx core_lly core_urx core_ury
lassign $macro_halo halo_x halo_y

# Record SRAMs stacked on the west edge from the north corner, mirrored so
# their pins face the equalizer and carrier loop
set top $core_ury
foreach inst [list $record_taps $record_misc] {
  set height [um [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -orientation MY \
    -location [list $core_llx [snap_down [expr {$top - $height}] $placement_grid]]
  set top [expr {$top - $height - $halo_y}]
}

# Preamble buffer on the east edge above the ring and scan pins, pins facing
# west toward the front end and the shifter
set prebuf_width [um [[$prebuf getMaster] getWidth]]
place_macro -macro_name [$prebuf getName] -orientation R0 \
  -location [list [expr {$core_urx - $prebuf_width}] \
                  [snap_down [expr {$core_lly + $prebuf_bottom}] $placement_grid]]

foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps and halos
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set core_area   [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
file mkdir $out_dir
set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-22s %s"     revision         $revision]
puts $report [format "%-22s %.3f"   die_width_um     $width]
puts $report [format "%-22s %.3f"   die_height_um    $partition_height]
puts $report [format "%-22s %.1f"   cell_area_um2    $cell_area]
puts $report [format "%-22s %.1f"   macro_area_um2   $macro_area]
puts $report [format "%-22s %.1f"   core_area_um2    $core_area]
puts $report [format "%-22s %.2f"   utilization_pct  $utilization]
puts $report [format "%-22s %.3f"   width_a_um       $width_a]
puts $report [format "%-22s %.3f"   track_grid_um    [track_grid $track_layers]]
puts $report [format "%-22s %.3f"   adc_offset_um \
                [adc_pin_offset $revision $width $width_a [track_grid $track_layers]]]
close $report
puts [format "floorplan: %.3f x %.3f um, starting utilization %.2f%%" $width $partition_height $utilization]

save_stage floorplan
