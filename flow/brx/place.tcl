# ----------------------------------------------------------------------------
# place.tcl : brx channel cells and scan, pdn.odb to place.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

use_partition_views
open_stage pdn
apply_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------

# Found before placement, whose repair buffers the long scan nets to the
# western partitions, which would then read as free.
set scan_in_free  [free_scan_ports scan_in*  $partition_master]
set scan_out_free [free_scan_ports scan_out* $partition_master]
if {[llength $scan_in_free] != [llength $chain_clocks]
    || [llength $scan_out_free] != [llength $chain_clocks]} {
  error "scan: [llength $chain_clocks] chains planned, free ports $scan_in_free / $scan_out_free"
}

# ----------------------------------------------------------------------------
# South channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [ord::get_core_area] core_llx core_lly core_urx core_ury

# Soft, since the row ends there hold fixed taps
if {$south_keepout} {
  set keepout [odb::dbBlockage_create $block [dbu $core_llx] [dbu $core_lly] [dbu $core_urx] \
                 [dbu $south_channel]]
  $keepout setSoft
}

# ----------------------------------------------------------------------------
# Burst registers
# ----------------------------------------------------------------------------

# Each port's last burst stage goes just north of its partition's burst pins,
# with the inverters between, and stays there through global placement. Both
# its nets are point to point, so the placer left it anywhere on the way from
# the scheduler, up to 400 um from the eastern ports, whose burst pins then
# missed setup by 240 ps.
set carried {}
foreach inst [insts_of_master $partition_master] {
  set north [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {![string match $carried_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [signal_loads $net]] != 1} {
        break
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(SDF|DFF|INV|BUF)} $master]} {
        break
      }
      $driver setLocation $x [expr {$north + [dbu $carried_offset]}]
      $driver setPlacementStatus FIRM
      lappend carried $driver
      if {[regexp {^(SDF|DFF)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "place: [llength $carried] cells carried to the partitions' burst pins"

# ----------------------------------------------------------------------------
# Regions by data flow
# ----------------------------------------------------------------------------

# Each port's packer lane takes the channel east of its port, whose upright
# layers carry its wiring, and the strip of the north channel over that
# channel's mouth. Its grant queue and burst registers take the strip over the
# port's burst pins. Each region is sized from its cells' area at its
# density. The regions bind global placement only and are taken off before
# repair, so that the buffers of the later stages find room anywhere.
proc region_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern kind} $::region_patterns {
    if {[regexp $pattern $name -> index]} {
      return $kind$index
    }
  }
  foreach {prefix width} $::region_port_vectors {
    if {[regexp "^[string map {. \\.} $prefix]\\\[(\\d+)\\\]" $name -> bit]} {
      return queue[expr {$bit / $width}]
    }
  }
  return ""
}

set members [dict create]
set member_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set region [region_of [$inst getName]]
  if {$region eq ""} {
    continue
  }
  if {![dict exists $member_area $region]} {
    dict set member_area $region 0.0
  }
  dict lappend members $region $inst
  dict set member_area $region [expr {[dict get $member_area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The grant unit's logic is flattened, so a queue's read mux and match logic
# carry only the unit's name. Each such cell joins the region of the
# registers that most of its neighbours belong to; left free, they drew some
# 230 nets of each queue across the strip.
proc net_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $::follower_fanout} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
set group_of [dict create]
dict for {region insts} $members {
  foreach inst $insts {
    dict set group_of $inst $region
  }
}
for {set pass 0} {$pass < $follower_passes} {incr pass} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $group_of $inst] || ![regexp $follower_pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set votes [dict create]
    set total 0
    foreach other [net_neighbours $inst] {
      if {[dict exists $group_of $other]} {
        dict incr votes [dict get $group_of $other]
      }
      incr total
    }
    if {$total == 0} {
      continue
    }
    dict for {region count} $votes {
      if {[string match $follower_regions $region] && $count >= $follower_share * $total} {
        dict set group_of $inst $region
        dict lappend members $region $inst
        set master [$inst getMaster]
        dict set member_area $region [expr {[dict get $member_area $region] + [um [$master getWidth]] * [um [$master getHeight]]}]
        incr joined
        break
      }
    }
  }
  puts "place: pass $pass, $joined cells join the region of the registers they serve"
}

set partitions [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of_master $partition_master]]
set halo         [lindex $partition_halo 0]
set strip_south  [expr {[um [[[lindex $partitions 0] getBBox] yMax]] + $halo}]
set strip_north  $core_ury
set strip_height [expr {$strip_north - $strip_south}]
set channel_top    [expr {$strip_south - $halo}]
set channel_bottom [um [[[lindex $partitions 0] getBBox] yMin]]

proc inst_pin_span {inst pattern} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs [um $x]
    }
  }
  set xs [lsort -real $xs]
  return [list [lindex $xs 0] [lindex $xs end]]
}

# Free spans of the strip, handed out nearest first to an anchor
set strip_free [list [list $core_llx $core_urx]]

proc claim_strip {west east} {
  set free {}
  foreach span $::strip_free {
    lassign $span free_west free_east
    if {$east <= $free_west || $west >= $free_east} {
      lappend free $span
      continue
    }
    if {$west > $free_west} {
      lappend free [list $free_west $west]
    }
    if {$east < $free_east} {
      lappend free [list $east $free_east]
    }
  }
  set ::strip_free $free
  return [list $west $::strip_south $east $::strip_north]
}

proc claim_strip_near {anchor area} {
  set boxes {}
  while {$area > 1.0 && [llength $::strip_free] > 0} {
    set best {}
    set best_distance 1e30
    foreach span $::strip_free {
      lassign $span west east
      set distance [expr {$anchor < $west ? $west - $anchor : ($anchor > $east ? $anchor - $east : 0.0)}]
      if {$distance < $best_distance} {
        set best $span
        set best_distance $distance
      }
    }
    lassign $best west east
    set width [expr {min($east - $west, $area / $::strip_height)}]
    if {$anchor <= $west} {
      set take [list $west [expr {$west + $width}]]
    } elseif {$anchor >= $east} {
      set take [list [expr {$east - $width}] $east]
    } else {
      set take_west [expr {max($west, min($anchor - $width / 2.0, $east - $width))}]
      set take [list $take_west [expr {$take_west + $width}]]
    }
    lappend boxes [claim_strip {*}$take]
    set area [expr {$area - $width * $::strip_height}]
  }
  return $boxes
}

# Lanes first, each in the channel east of its port. Where the channel is too
# short, the lane also takes the strip over the channel's mouth and, east of
# it, the area that the channel lacks.
set region_boxes [dict create]
set count [llength $partitions]
for {set index 0} {$index < $count} {incr index} {
  set west [expr {[um [[[lindex $partitions $index] getBBox] xMax]] + $halo}]
  set east [expr {$index == $count - 1 ? $core_urx
                  : [um [[[lindex $partitions [expr {$index + 1}]] getBBox] xMin]] - $halo}]
  set needed [expr {[dict get $member_area lane$index] / $lane_density}]
  set depth  [expr {min($channel_top - $channel_bottom, $needed / ($east - $west))}]
  set boxes  [list [list $west [expr {$channel_top - $depth}] $east $channel_top]]
  set needed [expr {$needed - $depth * ($east - $west)}]
  if {$needed > 1.0} {
    set width [expr {$needed / $strip_height + ($east - $west)}]
    set strip_east [expr {min($core_urx, $west + $width)}]
    lappend boxes [claim_strip [expr {$strip_east - $width}] $strip_east]
  }
  dict set region_boxes lane$index $boxes
}

# Then each port's grant queue over its burst pins
for {set index 0} {$index < $count} {incr index} {
  lassign [inst_pin_span [lindex $partitions $index] $queue_anchor_pins] west east
  dict set region_boxes queue$index [claim_strip_near [expr {($west + $east) / 2.0}] \
    [expr {[dict get $member_area queue$index] / $region_density}]]
}

set region_lines {}
dict for {kind boxes} $region_boxes {
  set region [odb::dbRegion_create $block region_$kind]
  $region setRegionType EXCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box llx lly urx ury
    odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
    set area [expr {$area + ($urx - $llx) * ($ury - $lly)}]
  }
  set group [odb::dbGroup_create $region group_$kind]
  foreach inst [dict get $members $kind] {
    $group addInst $inst
  }
  lappend region_lines [format "%-12s %6d cells %8.1f um2 in %8.1f um2, %5.1f%%  %s" $kind \
    [llength [dict get $members $kind]] [dict get $member_area $kind] $area \
    [expr {100.0 * [dict get $member_area $kind] / $area}] $boxes]
}
set report [open $out_dir/regions.rpt w]
puts $report [join $region_lines \n]
close $report
puts [join $region_lines \n]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}] \
  -density $place_density

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each unit's groups stand among its placed registers, the lanes and queues
# inside their regions, none on the gcells that global routing found full.
set spare_keepout {}
set handle [open $full_gcells]
while {[gets $handle line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lassign $line llx lly urx ury
  lappend spare_keepout [list [expr {$llx - $spare_clearance}] [expr {$lly - $spare_clearance}] \
                              [expr {$urx + $spare_clearance}] [expr {$ury + $spare_clearance}]]
}
close $handle
insert_spares $spare_plan $design_name $spare_keepout $out_dir/spares.rpt
foreach inst $carried {
  $inst setPlacementStatus PLACED
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains by location, one clock each
# ----------------------------------------------------------------------------

set chain_lines {}
foreach clock [lsort -unique $chain_clocks] {
  set in_ports  {}
  set out_ports {}
  foreach chain_clock $chain_clocks in_port $scan_in_free out_port $scan_out_free {
    if {$chain_clock eq $clock} {
      lappend in_ports  $in_port
      lappend out_ports $out_port
    }
  }
  lappend chain_lines {*}[scan_stitch [scan_flops_of_clock $clock] \
                            $in_ports $out_ports scan_en $scan_band_height]
}
write_scan_report $out_dir/scan_chains.rpt $chain_lines

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# After the stitching, which joins the scan ports' own nets, so that every
# port that switches meets a buffer, the ADC ports in front of the partitions
# too.
buffer_ports

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $repair_wire_length -slew_margin $repair_slew_margin \
  -cap_margin $repair_cap_margin
# Setup on ideal clocks, so that the placement is judged behind buffers fit
# for the long nets of the channels rather than behind the slew repair's
# chains of small buffers
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supplies here.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/place_timing.rpt

save_stage place
