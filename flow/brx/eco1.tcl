# ----------------------------------------------------------------------------
# eco1.tcl : brx ECO 1 on the released layout, spares and wiring only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/eco.tcl
set_thread_count $threads
set eco_name eco1

set base_db    [env_or BASE_DB    build/brx/patch.odb]
set cones_file [env_or CONES      build/eco1/cones.txt]

set timing_corners {slow fast}
use_partition_views
read_kit_timing
read_db $base_db
set ::clock_tree_built 1
read_sdc $sdc_file
set_kit_wire_values
apply_layout_hooks
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The changed nets are short and local to a lane, so they are routed on the
# lowest signal layers, up to M5 where the partition's north pins lie (the
# lock of each port), and the layers above keep the released wires. Every
# other net is held while they route: the router moved 69 neighbours, clock
# nets among them, on every layer from M1 to M7 when it was free to.
set eco_layers       M2-M5
set eco_bottom       M2
set eco_top          M5

# Each lane's fix takes these kinds, at most one of each, from one group of
# the lane
set fix_cells        {NOR2x1 INVx1 AOI21x1 AO22x1 AND2x2 OR2x2}

# The plan's reach at the top, against which the chosen group is measured
set spare_reach      50.0

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Each changed point must be a lane's dropping or entry_last register
set changed {}
foreach point [read_changed_points $cones_file {^u_packer\.gen_lane\[(\d+)\]\.u_lane\.(dropping|entry_last\[\d\])\$\S*/D$}] {
  dict lappend changed {*}$point
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc lane_prefix {lane} {
  return [db_name "u_packer.gen_lane\[$lane\].u_lane."]
}

# The lane's register of this name, whatever suffix synthesis gave it
proc lane_register {lane name} {
  set prefix "[lane_prefix $lane][db_name $name]\$"
  set length [string length $prefix]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string equal -length $length $prefix [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named $prefix*"
  }
  return [lindex $found 0]
}

# The copy of the parity asked for nearest the point, among those wired
# least above the ECO's top layer, since a net that gains a load is routed
# again and its wires above that layer are then gone
proc nearest_copy {copies point parity} {
  set top_level [[[ord::get_db_tech] findLayer $::eco_top] getRoutingLevel]
  set best {}
  foreach entry $copies {
    lassign $entry net copy_parity
    if {$copy_parity != $parity} {
      continue
    }
    set high [expr {max([top_wire_level $net] - $top_level, 0)}]
    set key [list $high [net_distance $net $point]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0 0]
        || ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
      set best [list $key $net]
    }
  }
  if {$best eq ""} {
    error "eco1: no copy of parity $parity"
  }
  return [list [lindex $best 1] [lindex $best 0 0]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set used {}

# The core's released reset is the last stage of its synchronizer. The
# copies of its state have parity 1 from a QN output and 0 from a Q output.
set reset_source "NULL"
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset.core_stage2\$*" [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set reset_source [$iterm getNet]
        set reset_parity [expr {[[$iterm getMTerm] getName] eq "QN" ? 1 : 0}]
      }
    }
  }
}
if {$reset_source eq "NULL"} {
  error "eco1: no register u_clock_reset.core_stage2"
}
set reset_copies [net_copies $reset_source 1]

set report [open $out_dir/eco1_spares.txt w]
puts $report [format "%-5s %-18s %-28s %-8s %9s %9s %9s  %s" \
  lane group cell kind x_um y_um distance net]

foreach lane [lsort -integer [dict keys $changed]] {
  set registers [lsort [dict get $changed $lane]]
  set expected [list dropping {*}[lmap entry {0 1 2 3 4 5} { format "entry_last\[%d\]" $entry }]]
  if {$registers ne [lsort $expected]} {
    error "eco1: lane $lane changes $registers, where the fix covers $expected"
  }

  # The lane's nets that the fix reads
  set first    [lane_register $lane in_first]
  set dropping [lane_register $lane dropping]
  set entries  [lmap entry {0 1 2 3 4 5} { lane_register $lane "entry_last\[$entry\]" }]

  # Not push_last: the AO21 in every entry's write value that gives
  # !closing & !in_last | header, from those three registers
  set drivers [lmap entry $entries { driver_of [[$entry findITerm D] getNet] }]
  set header_nets [copies_of_parity [driven_net $first] 1]
  set closing_nets [copies_of_parity [driven_net [lane_register $lane closing]] 0]
  set in_last_nets [copies_of_parity [driven_net [lane_register $lane in_last]] 0]
  set common {}
  foreach entry $entries {
    foreach net [cone_nets [[$entry findITerm D] getNet]] {
      dict incr common [$net getName]
    }
  }
  set found {}
  dict for {name count} $common {
    if {$count != [llength $entries]} {
      continue
    }
    set driver [driver_of [$block findNet $name]]
    if {$driver eq "" || ![string match AO21* [[$driver getMaster] getName]]} {
      continue
    }
    set a1 [[[$driver findITerm A1] getNet] getName]
    set a2 [[[$driver findITerm A2] getNet] getName]
    set ands_match [expr {([lsearch -exact $closing_nets $a1] >= 0 && [lsearch -exact $in_last_nets $a2] >= 0)
                          || ([lsearch -exact $closing_nets $a2] >= 0 && [lsearch -exact $in_last_nets $a1] >= 0)}]
    if {$ands_match && [lsearch -exact $header_nets [[[$driver findITerm B] getNet] getName]] >= 0} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    error "eco1: lane $lane, [llength $found] nets give not push_last ($found)"
  }
  set last_n [$block findNet [lindex $found 0]]

  # Only loads inside the entries' write values move onto the new net
  set entry_nets {}
  foreach entry $entries {
    foreach net [cone_nets [[$entry findITerm D] getNet]] {
      dict set entry_nets [$net getName] 1
    }
  }
  set last_loads {}
  foreach iterm [$last_n getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[lsearch -exact $drivers $inst] >= 0 || [dict exists $entry_nets [[driven_net $inst] getName]]} {
      lappend last_loads $iterm
    } else {
      puts "eco1: lane $lane, [$last_n getName] also drives [$inst getName], which keeps it"
    }
  }

  # The nearest group of the lane that holds every kind, by the sum of its
  # distances to the header's register, the lock pin, the dropping register
  # and the entries' registers: by the dropping register alone, revision A's
  # lane 6 took a group 112 um south of the header's register, whose flop
  # then drove the new branch at 370 ps of slew against 320.
  set lock_box [[$block findITerm "u_port$lane/sym_lock"] getBBox]
  set lock_point [list [um [expr {([$lock_box xMin] + [$lock_box xMax]) / 2}]] \
                      [um [expr {([$lock_box yMin] + [$lock_box yMax]) / 2}]]]
  set fix_points [list [inst_center $first] [inst_center $dropping] $lock_point]
  foreach entry $entries {
    lappend fix_points [inst_center $entry]
  }
  set groups [spare_groups spare_lane$lane $fix_cells]
  if {[dict size $groups] == 0} {
    error "eco1: lane $lane has no group with a free $fix_cells"
  }
  set best_group {}
  set best_cost 1e30
  dict for {group cells} $groups {
    set group_point [group_center $cells]
    set cost [expr {[manhattan $group_point [lindex $fix_points 0]] + [manhattan $group_point [lindex $fix_points 1]]
                    + [manhattan $group_point [lindex $fix_points 2]]}]
    foreach point [lrange $fix_points 3 end] {
      set cost [expr {$cost + [manhattan $group_point $point] / 6.0}]
    }
    set farthest 0.0
    foreach inst [concat [list $dropping] $entries] {
      set farthest [expr {max($farthest, [manhattan [inst_center $inst] $group_point])}]
    }
    puts [format "eco1: lane %s, group %s: %.1f um to the header's register, %.1f um to the farthest changed register, cost %.1f" \
      $lane $group [manhattan $group_point [lindex $fix_points 0]] $farthest $cost]
    if {$cost < $best_cost} {
      set best_group $group
      set best_cost $cost
    }
  }
  set cells [dict get $groups $best_group]
  set center [group_center $cells]

  # The plan's reach runs from a register to its nearest group
  set best_distance 0.0
  foreach inst [concat [list $dropping] $entries] {
    set best_distance [expr {max($best_distance, [manhattan [inst_center $inst] $center])}]
  }
  if {$best_distance > $spare_reach} {
    puts "eco1: lane $lane, group $best_group lies [format %.1f $best_distance] um from a changed register, beyond the plan's $spare_reach um"
  }

  # The header is read inverted, or true through the group's second inverter
  # where every inverted copy is wired higher
  set header_copies [net_copies [driven_net $first] 1]
  lassign [nearest_copy $header_copies $center 0] header_n header_n_excess
  lassign [nearest_copy $header_copies $center 1] header_p header_p_excess
  set header_true [expr {$header_p_excess < $header_n_excess && [dict exists $cells INVx1#2]}]
  lassign [nearest_copy [net_copies [[$block findITerm "u_port$lane/sym_lock"] getNet] 1] $center 0] lock
  set dropping_d [[$dropping findITerm D] getNet]
  lassign [nearest_copy $reset_copies $center $reset_parity] reset
  set header_read [expr {$header_true ? "[$header_p getName] (header)" : "[$header_n getName] (header, inverted)"}]
  puts "eco1: lane $lane reads $header_read, [$lock getName] (lock),\
    [$reset getName] (reset), [$last_n getName] (not push_last), [$dropping_d getName] (dropping's next state)"

  set name     "eco1_lane$lane"
  set nor_cell [dict get $cells NOR2x1]
  set inv_cell [dict get $cells INVx1]
  set aoi_cell [dict get $cells AOI21x1]
  set ao_cell  [dict get $cells AO22x1]
  set lane_used {}

  # A header without lock: header & !lock
  if {$header_true} {
    set header_inv [dict get $cells INVx1#2]
    set header_n [drive_new_net $header_inv ${name}_header_n]
    take_input $header_inv A $header_p
    lappend lane_used $header_inv
  }
  set unlocked [drive_new_net $nor_cell ${name}_unlocked]
  take_input $nor_cell A $header_n
  take_input $nor_cell B $lock
  lappend lane_used $nor_cell

  # Not push_last, now 0 at such a header too: last_n & !unlocked
  set last_p [drive_new_net $inv_cell ${name}_last]
  take_input $inv_cell A $last_n
  set new_last_n [drive_new_net $aoi_cell ${name}_last_n]
  move_loads $last_loads $last_n $new_last_n
  take_input $aoi_cell A1 $last_p
  take_input $aoi_cell A2 $last_p
  take_input $aoi_cell B $unlocked
  lappend lane_used $inv_cell $aoi_cell

  # Dropping, now also set by such a header: old | (reset & unlocked). The
  # path to an AO21 output's B input is the lane's latest (the FIFO's full
  # flag), so where the old next state is an AO21 the new term enters by
  # both of its A inputs, as (A1 | new) & (A2 | new) | B, and the B path keeps
  # its wires. Elsewhere it enters at the register's D pin, by the group's OR2,
  # which its x2 drive makes faster there than the AO22.
  set dropping_driver [driver_of $dropping_d]

  # The D pin is the functional input of a scan register, which shift mode
  # does not select, and the old next state feeds that pin alone
  if {![string match SDF* [[$dropping getMaster] getName]] || [$dropping findITerm SI] eq "NULL"} {
    error "eco1: lane $lane, [$dropping getName] is not a scan register"
  }
  if {[llength [signal_loads $dropping_d]] != 1} {
    error "eco1: lane $lane, [$dropping_d getName] drives [llength [signal_loads $dropping_d]] pins, not dropping's D alone"
  }
  if {[string match AO21* [[$dropping_driver getMaster] getName]]} {
    set and_cell [dict get $cells AND2x2]
    set or_cell  [dict get $cells OR2x2]
    set term [drive_new_net $and_cell ${name}_dropping_set]
    take_input $and_cell A $reset
    take_input $and_cell B $unlocked
    set a1 [[$dropping_driver findITerm A1] getNet]
    set a2 [[$dropping_driver findITerm A2] getNet]
    set new_a1 [drive_new_net $or_cell ${name}_dropping_a1]
    set new_a2 [drive_new_net $ao_cell ${name}_dropping_a2]
    move_loads [list [$dropping_driver findITerm A1]] $a1 $new_a1
    move_loads [list [$dropping_driver findITerm A2]] $a2 $new_a2
    take_input $or_cell A $a1
    take_input $or_cell B $term
    take_input $ao_cell A1 $a2
    take_input $ao_cell A2 $a2
    take_input $ao_cell B1 $term
    take_input $ao_cell B2 $term
    lappend lane_used $and_cell $or_cell $ao_cell
    set entry "A inputs of [$dropping_driver getName]"
  } else {
    set and_cell [dict get $cells AND2x2]
    set or_cell  [dict get $cells OR2x2]
    set term [drive_new_net $and_cell ${name}_dropping_set]
    take_input $and_cell A $reset
    take_input $and_cell B $unlocked
    set new_dropping_d [drive_new_net $or_cell ${name}_dropping_d]
    move_loads [list [$dropping findITerm D]] $dropping_d $new_dropping_d
    take_input $or_cell A $dropping_d
    take_input $or_cell B $term
    lappend lane_used $and_cell $or_cell
    set entry "D pin"
  }
  puts "eco1: lane $lane, the new dropping term enters at the $entry"

  foreach inst $lane_used {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    lassign [inst_center $inst] x y
    set distance_um $best_distance
    puts $report [format "%-5s %-18s %-28s %-8s %9.3f %9.3f %9.1f  %s" \
      $lane $best_group [$inst getName] $kind $x $y $distance_um [[driven_net $inst] getName]]
    lappend used [$inst getName]
  }
}
close $report

set changed_nets [write_changes]
puts "eco1: [llength $used] spare cells used, [dict size $touched] nets routed anew,\
  [llength $changed_nets] nets changed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set held [hold_other_nets]

set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -congestion_report_file $out_dir/eco1_congestion.rpt -allow_congestion
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top \
  -droute_time_limit $route_time_limit -output_drc $out_dir/eco1_drc.rpt

release_held_nets $held
global_connect

save_stage eco1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/eco1.spef
read_spef $out_dir/eco1.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $used {
  report_checks -through [get_pins $inst/Y] -path_delay max -format end
  report_checks -through [get_pins $inst/Y] -path_delay min -format end
}
