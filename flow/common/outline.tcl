# ----------------------------------------------------------------------------
# outline.tcl : block outline and channels by revision
# ----------------------------------------------------------------------------

# Both levels derive their sizes from here, so the partition and the top agree.
set ports_in_row      8
set partition_height  150.0
set south_channel     4.0
set north_channel     12.0
set west_margin       2.0
set between_channel   {A 6.0 B 4.0}
set east_channel      {A 10.0 B 6.0}
set east_strip_share  0.07

# Partitions stand on the top's M5 track grid and the partition's own site and
# M5 grid, so every copy sees its pins on tracks.
set outline_grid      0.432
set placement_grid    0.048

# Revision B keeps revision A's west, north and south pins. The outline loses
# 7% of its width at the east, and the partitions shrink to fit.
proc block_width {revision width_a} {
  set width [expr {$::west_margin + $::ports_in_row * $width_a
                   + ($::ports_in_row - 1) * [dict get $::between_channel A]
                   + [dict get $::east_channel A]}]
  if {$revision eq "B"} {
    set width [expr {(1.0 - $::east_strip_share) * $width}]
  }
  return [snap_up $width $::placement_grid]
}

proc partition_width {revision width_a} {
  if {$revision eq "A"} {
    return $width_a
  }
  set free [expr {[block_width B $width_a] - $::west_margin
                  - ($::ports_in_row - 1) * [dict get $::between_channel B]
                  - [dict get $::east_channel B]}]
  return [snap_down [expr {$free / $::ports_in_row}] $::outline_grid]
}

proc block_height {} {
  return [expr {$::south_channel + $::partition_height + $::north_channel}]
}

# Lower left corner of port k's partition in the block
proc partition_origin {revision width k} {
  set pitch [expr {$width + [dict get $::between_channel $revision]}]
  set x [snap_up [expr {$::west_margin + $k * $pitch}] $::placement_grid]
  set y [snap_up $::south_channel $::placement_grid]
  return [list $x $y]
}

# Revision B places port k's partition k times the pitch difference further
# west, while the block's ADC pins stay put. The partition's ADC pins move
# east by half the spread, so the jogs in the south channel run from that much
# east (port 0) to that much west (port 7).
proc adc_pin_offset {revision width_a} {
  if {$revision eq "A"} {
    return 0.0
  }
  set pitch_a [expr {$width_a + [dict get $::between_channel A]}]
  set pitch_b [expr {[partition_width B $width_a] + [dict get $::between_channel B]}]
  set offset  [expr {($::ports_in_row - 1) * ($pitch_a - $pitch_b) / 2}]
  return [snap_down $offset $::placement_grid]
}
