# ----------------------------------------------------------------------------
# eco1.tcl : brx ECO 1 on the released layout, spares and wiring only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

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

# The comparison of the base and patched synthesis lists the points whose
# next state changed. Each must be a lane's dropping or entry_last register.
set changed {}
set channel [open $cones_file]
foreach line [split [read $channel] \n] {
  if {![regexp {^changed (\S+) (\S+)} $line -> kind point]} {
    if {[regexp {^only_} $line]} {
      error "eco1: $line, which no fix here covers"
    }
    continue
  }
  if {![regexp {^u_packer\.gen_lane\[(\d+)\]\.u_lane\.(dropping|entry_last\[\d\])\$\S*/D$} $point -> lane register]} {
    error "eco1: changed point $point has no fix here"
  }
  dict lappend changed $lane $register
}
close $channel
if {[dict size $changed] == 0} {
  error "eco1: $cones_file lists no changed point"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The database keeps the brackets of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# The net and its copies through buffers, and through inverter pairs when
# polarity is asked for: {net parity} pairs, parity 0 for the same value
proc net_copies {net {through_inverters 0}} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    lappend found $entry
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set next_parity -1
      if {[is_buffer $inst]} {
        set next_parity $parity
      } elseif {$through_inverters && [is_inverter $inst]} {
        set next_parity [expr {1 - $parity}]
      }
      if {$next_parity < 0} {
        continue
      }
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output $next_parity]
      }
    }
  }
  return $found
}

# Names of a net's copies through buffers and inverters of one parity
proc copies_of_parity {net parity} {
  set names {}
  foreach entry [net_copies $net 1] {
    if {[lindex $entry 1] == $parity} {
      lappend names [[lindex $entry 0] getName]
    }
  }
  return $names
}

# Walks back from a net through buffers to the net that its logic drives
proc buffer_root {net} {
  set driver [driver_of $net]
  while {$driver ne "" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

# Nets of the logic in front of a pin's net, up to registers and blocks
proc cone_nets {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    lappend found $current
    set driver [driver_of $current]
    if {$driver eq "" || [regexp {^(SDF|DFF|ICG|brx_port)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest pin of a net to a point, in um along x and y
proc net_distance {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [distance [inst_center [$iterm getInst]] $point])}]
  }
  return $best
}

# Highest routing level of a net's wires, 0 for none
proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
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

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# The lane's groups that hold a free cell of every kind asked for, each with
# its cells by kind and its center
proc lane_groups {lane kinds} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp "^(spare_lane${lane}_\\d+)_(\[A-Za-z0-9\]+)_\\d+\$" [$inst getName] -> group kind]} {
      continue
    }
    if {[spare_is_free $inst]} {
      dict lappend groups $group $kind $inst
    }
  }
  set usable {}
  dict for {group members} $groups {
    set cells {}
    foreach {kind inst} $members {
      if {[lsearch -exact $kinds $kind] < 0} {
        continue
      }
      if {![dict exists $cells $kind]} {
        dict set cells $kind $inst
      } elseif {![dict exists $cells $kind#2]} {
        dict set cells $kind#2 $inst
      }
    }
    if {[llength [lsearch -all -inline -not [dict keys $cells] *#2]] == [llength $kinds]} {
      dict set usable $group $cells
    }
  }
  return $usable
}

proc group_center {cells} {
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} $cells {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $cells]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set touched  {}
set extended {}
set used     {}
set moves    {}

# Every pin that the fix moves, as INSTANCE/PIN OLD_NET NEW_NET
proc log_move {iterm old new} {
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::moves [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $old_name [$new getName]]
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A net that only gains loads keeps its wires, and the router adds the
# branches to the new pins
proc extend {net} {
  dict set ::extended [$net getName] $net
}

# A used spare stays dont_touch, like its tie net, once its pins are moved
proc take_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  log_move $iterm $old $net
  extend $net
}

proc drive_new_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  log_move [$inst findITerm Y] NULL $net
  touch $net
  return $net
}

proc move_loads {loads from to} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
    log_move $iterm $from $to
  }
  touch $from
  touch $to
}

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
  set header_nets [copies_of_parity [output_net $first] 1]
  set closing_nets [copies_of_parity [output_net [lane_register $lane closing]] 0]
  set in_last_nets [copies_of_parity [output_net [lane_register $lane in_last]] 0]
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
    if {[lsearch -exact $drivers $inst] >= 0 || [dict exists $entry_nets [[output_net $inst] getName]]} {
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
  set groups [lane_groups $lane $fix_cells]
  if {[dict size $groups] == 0} {
    error "eco1: lane $lane has no group with a free $fix_cells"
  }
  set best_group {}
  set best_cost 1e30
  dict for {group cells} $groups {
    set group_point [group_center $cells]
    set cost [expr {[distance $group_point [lindex $fix_points 0]] + [distance $group_point [lindex $fix_points 1]]
                    + [distance $group_point [lindex $fix_points 2]]}]
    foreach point [lrange $fix_points 3 end] {
      set cost [expr {$cost + [distance $group_point $point] / 6.0}]
    }
    set farthest 0.0
    foreach inst [concat [list $dropping] $entries] {
      set farthest [expr {max($farthest, [distance [inst_center $inst] $group_point])}]
    }
    puts [format "eco1: lane %s, group %s: %.1f um to the header's register, %.1f um to the farthest changed register, cost %.1f" \
      $lane $group [distance $group_point [lindex $fix_points 0]] $farthest $cost]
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
    set best_distance [expr {max($best_distance, [distance [inst_center $inst] $center])}]
  }
  if {$best_distance > $spare_reach} {
    puts "eco1: lane $lane, group $best_group lies [format %.1f $best_distance] um from a changed register, beyond the plan's $spare_reach um"
  }

  # The header is read inverted, or true through the group's second inverter
  # where every inverted copy is wired higher
  set header_copies [net_copies [output_net $first] 1]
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
      $lane $best_group [$inst getName] $kind $x $y $distance_um [[output_net $inst] getName]]
    lappend used [$inst getName]
  }
}
close $report

# Every touched net is routed again from nothing
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set channel [open $out_dir/eco1_changes.txt w]
foreach move $moves {
  puts $channel [join $move " "]
}
close $channel
set changed_nets [lsort -unique [concat [dict keys $touched] [dict keys $extended]]]
set channel [open $out_dir/eco1_nets.txt w]
puts $channel [join $changed_nets \n]
close $channel
puts "eco1: [llength $used] spare cells used, [dict size $touched] nets routed anew,\
  [llength $changed_nets] nets changed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Each other routed net is held as special wiring of its own shapes while the
# changed nets route, so the router sees it as fixed and leaves its wires as
# they were. Its own wire is set aside meanwhile and attached again after.
set held {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $extended [$net getName]]
      || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
        [expr {[$shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "eco1: [llength $held] nets held as $held_shapes special shapes"

set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -congestion_report_file $out_dir/eco1_congestion.rpt -allow_congestion
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top \
  -droute_time_limit $route_time_limit -output_drc $out_dir/eco1_drc.rpt

foreach entry $held {
  lassign $entry net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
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
