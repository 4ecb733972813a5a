# ----------------------------------------------------------------------------
# clock.tcl : brx clock trees and repair, place.odb to clock.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
use_partition_views
open_stage place
apply_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Restitching once the tree is built
# ----------------------------------------------------------------------------

# Repair buffers a scan port's net with buffers or with pairs of inverters.
proc is_plain_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Net that feeds a chain's first flop: the port's net, or the output of the
# buffers that stand alone in front of it
proc chain_head_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set inverted 0
  while {1} {
    set loads [signal_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![is_plain_buffer $inst]} {
      break
    }
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    set net [[$inst findITerm Y] getNet]
  }
  if {$inverted} {
    error "scan: an odd number of inverters stands alone behind $port"
  }
  return $net
}

# Pin or port that takes a chain's last flop: the port, or the input of the
# buffers that stand alone behind the flop. Where repair shared a functional
# inverter with the port's path, one lone inverter is left behind it, and the
# restitched chain inverts once more, which the shift test reads from the
# netlist.
proc chain_tail_term {port} {
  set tail [[ord::get_db_block] findBTerm $port]
  set net  [$tail getNet]
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_plain_buffer $driver]
        || [llength [signal_loads $net]] + [llength [$net getBTerms]] != 1} {
      break
    }
    set inverted [expr {$inverted ^ [is_inverter $driver]}]
    set tail [$driver findITerm A]
    set net  [$tail getNet]
  }
  if {$inverted} {
    puts "scan: an odd number of inverters stands alone in front of $port"
  }
  return $tail
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Greedy tour over items {x y payload}, from the item nearest start
proc nearest_tour {items start} {
  set tour {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance 1e30
    set k 0
    foreach item $items {
      set d [distance $item $here]
      if {$d < $best_distance} {
        set best $k
        set best_distance $d
      }
      incr k
    }
    set here [lindex $items $best]
    lappend tour $here
    set items [lreplace $items $best $best]
  }
  return $tour
}

# Flops under one leaf net of the tree follow each other, and the leaves
# follow in a nearest-neighbour tour from the scan ports, so only the links
# between leaves see skew and need hold buffers. The chains keep their ports
# and equal lengths. Buffers that served only the old links are removed.
proc scan_restitch {flops in_ports out_ports} {
  set block  [ord::get_db_block]
  set chains [llength $in_ports]

  set heads {}
  foreach port $in_ports {
    lappend heads [chain_head_net $port]
  }
  set tails {}
  foreach port $out_ports {
    lappend tails [chain_tail_term $port]
  }

  set old_nets {}
  set leaves [dict create]
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lassign [$inst getLocation] x y
    dict lappend leaves $leaf [list $x $y $inst]
  }
  foreach tail $tails {
    lappend old_nets [$tail getNet]
    $tail disconnect
  }

  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set count [llength $members]
    lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $members]
  }
  set start [[[$block findBTerm [lindex $in_ports 0]] getBBox] xMin]
  set start [list $start [[[$block findBTerm [lindex $in_ports 0]] getBBox] yMin]]
  set order {}
  set here $start
  foreach group [nearest_tour $groups $start] {
    foreach member [nearest_tour [lindex $group 2] $here] {
      lappend order [lindex $member 2]
      set here $member
    }
  }

  set lines {}
  set first 0
  for {set k 0} {$k < $chains} {incr k} {
    set length [expr {([llength $order] - $first) / ($chains - $k)}]
    set chain  [lrange $order $first [expr {$first + $length - 1}]]
    set first  [expr {$first + $length}]
    set previous [lindex $heads $k]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    [lindex $tails $k] connect $previous
    lappend lines [format "%-16s %-16s %7d  %s" [lindex $in_ports $k] [lindex $out_ports $k] \
      [llength $chain] [[lindex $chain 0] getName]]
  }

  set removed 0
  while {[llength $old_nets] > 0} {
    set next {}
    foreach net [lsort -unique $old_nets] {
      if {[llength [signal_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![is_plain_buffer $driver]} {
        continue
      }
      lappend next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set old_nets $next
  }
  puts "scan: [llength $flops] flops in $chains chains by [dict size $leaves] leaves, $removed buffers removed"
  return $lines
}

# Scan ports of the top's own chains, {in_ports out_ports} for each clock, in
# bus order. Port buffers stand between them and the chains by now.
proc own_chain_ports {} {
  set ports [dict create]
  foreach port [ports_matching scan_in*] {
    foreach load [signal_loads [chain_head_net $port]] {
      set inst [$load getInst]
      if {[string match SDF* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
        dict lappend ports [clock_port_of $inst],in $port
      }
    }
  }
  foreach port [ports_matching scan_out*] {
    set driver [driver_of [[chain_tail_term $port] getNet]]
    while {$driver ne "" && [is_plain_buffer $driver]} {
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver ne "" && [string match SDF* [[$driver getMaster] getName]]} {
      dict lappend ports [clock_port_of $driver],out $port
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' views give the insertion delay behind each clock pin, so
# the tree builder balances the top's registers against the partitions'.
set spare_clocks [detach_spare_clocks]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -sink_clustering_max_diameter $cts_cluster_diameter
attach_spare_clocks $spare_clocks

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

set chain_ports [own_chain_ports]
set chain_lines {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  if {![dict exists $chain_ports $clock,in] || [llength [dict get $chain_ports $clock,in]] != $count
      || [llength [dict get $chain_ports $clock,out]] != $count} {
    error "scan: $count chains on $clock planned, ports found: $chain_ports"
  }
  lappend chain_lines {*}[scan_restitch [scan_flops_of_clock $clock] \
                            [dict get $chain_ports $clock,in] [dict get $chain_ports $clock,out]]
}
write_scan_report $out_dir/scan_chains.rpt $chain_lines

# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------

set partition_pins [partition_clock_pins]
balance_partition_pins $partition_pins

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# Repair moves and resizes the buffers above the partition branches, and
# stops at one marked dont_touch, so they are balanced again here.
balance_partition_pins $partition_pins
check_placement -verbose

# Cells added by repair and the tree join the supplies here.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/clock_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $out_dir/clock_timing.rpt
write_clock_report $out_dir/clock_tree.rpt $partition_pins

save_stage clock
