# ----------------------------------------------------------------------------
# outline.tcl : block outline and channels by revision
# ----------------------------------------------------------------------------

# Both levels derive their sizes from here, so the partition and the top agree.
set ports_in_row      8
set partition_height  150.0
set south_channel     4.0
set north_channel     12.0
set west_margin       2.0
set between_channel   6.0
set east_channel      {A 10.0 B 6.0}
set east_strip_share  0.07

# The partition widths were set at RTL freeze from the first synthesis after
# the scan swap: 50% of starting utilization in revision A, and the limit of
# 54% in revision B, whose channels take the width that is left. Both stand
# on a multiple of 0.432 um, the site and the M5 pitch. Later netlists keep
# them, so that the block's outline and pins stay as handed to chip
# integration, and the floorplan check holds each to its utilization.
set frozen_partition_width {A 90.720 B 83.808}

# The outline stands on the M5 grid
set placement_grid    0.048

# Each copy stands on a grid common to the tracks of the layers that carry
# its pins (M4, M5) and the top's wires over it (M6, M7), so that every copy
# sees its own tracks on the top's.
set track_layers      {M4 M5 M6 M7}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

# Least common multiple of the preferred-direction track pitches of the
# layers, read from the block's own track grids
proc track_grid {layers} {
  set block [ord::get_db_block]
  set common 1
  foreach name $layers {
    set layer  [[ord::get_db_tech] findLayer $name]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      error "outline: no tracks on $name"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
      set pitch [lindex [$tracks getGridPatternX 0] 2]
    } else {
      set pitch [lindex [$tracks getGridPatternY 0] 2]
    }
    set common [expr {$common / [gcd $common $pitch] * $pitch}]
  }
  return [um $common]
}

# Revision A's width follows from the partition. Revision B's is at most 0.93
# of it, rounded down, so that the east neighbour gets its whole strip.
proc block_width {revision width_a} {
  set width [expr {$::west_margin + $::ports_in_row * $width_a
                   + ($::ports_in_row - 1) * $::between_channel
                   + [dict get $::east_channel A]}]
  if {$revision eq "B"} {
    return [snap_down [expr {(1.0 - $::east_strip_share) * [snap_up $width $::placement_grid]}] \
              $::placement_grid]
  }
  return [snap_up $width $::placement_grid]
}

proc partition_width {revision} {
  return [dict get $::frozen_partition_width $revision]
}

proc block_height {} {
  return [expr {$::south_channel + $::partition_height + $::north_channel}]
}

# Distance between neighbouring copies: revision A's planned channel, or
# revision B's share of the width left by the narrower partitions
proc partition_pitch {revision width width_a grid} {
  if {$revision eq "A"} {
    return [snap_up [expr {$width + $::between_channel}] $grid]
  }
  set free [expr {[block_width B $width_a] - [snap_up $::west_margin $grid]
                  - [dict get $::east_channel B] - $width}]
  return [snap_down [expr {$free / ($::ports_in_row - 1)}] $grid]
}

# Lower left corner of port k's partition in the block
proc partition_origin {revision width width_a k grid} {
  set x [expr {[snap_up $::west_margin $grid] + $k * [partition_pitch $revision $width $width_a $grid]}]
  set y [snap_up $::south_channel $grid]
  return [list [format %.3f $x] [format %.3f $y]]
}

# Revision B places port k's partition k times the pitch difference further
# west, while the block's ADC pins stay put. The partition's ADC pins move
# east by half the spread, so the jogs in the south channel run from that much
# east (port 0) to that much west (port 7).
proc adc_pin_offset {revision width width_a grid} {
  if {$revision eq "A"} {
    return 0.0
  }
  set pitch_a [partition_pitch A $width_a $width_a $grid]
  set pitch_b [partition_pitch B $width $width_a $grid]
  set offset  [expr {($::ports_in_row - 1) * ($pitch_a - $pitch_b) / 2}]
  return [snap_down $offset $::placement_grid]
}
