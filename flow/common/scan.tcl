# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# ----------------------------------------------------------------------------

# Every DFFHQN and DFFLQN gets its scan twin, but for those whose names match
# exclude (synchronizers). The twins have two more pins, which odb's
# swapMaster refuses, so each flop is made anew under its own name. Flops with
# an asynchronous set or clear have no twin and stay off the chains.
proc scan_swap {exclude} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[name_matches $name $exclude]} {
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    incr count
  }
  puts "scan: $count flops swapped to their scan twins"
  return $count
}

proc name_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_flops {} {
  return [insts_of_master SDF*]
}

# Splits the flops by height into stripes of equal count, one a chain. Each
# chain snakes through its stripe in bands about band_height tall, from the
# east edge out and back, so that it starts and ends near the scan ports.
proc chain_orders {flops chains band_height} {
  set by_height {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_height [list $x $y $inst]
  }
  set by_height [lsort -integer -index 1 $by_height]
  set orders {}
  set start 0
  for {set k 0} {$k < $chains} {incr k} {
    set length [expr {([llength $by_height] - $start) / ($chains - $k)}]
    set stripe [lrange $by_height $start [expr {$start + $length - 1}]]
    set start  [expr {$start + $length}]

    set bottom [lindex $stripe 0 1]
    set span   [expr {max(1, [lindex $stripe end 1] - $bottom + 1)}]
    set bands  [expr {max(2, 2 * round($span / (2.0 * [dbu $band_height])))}]
    set keyed  {}
    foreach item $stripe {
      lassign $item x y inst
      set band [expr {min($bands - 1, ($y - $bottom) * $bands / $span)}]
      lappend keyed [list $band [expr {$band % 2 == 0 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
    lappend orders $order
  }
  return $orders
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie goes once nothing else uses it.
proc free_output_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# Stitches the flops into chains of equal length, chain k from in_ports(k) to
# out_ports(k), and returns a line for each chain. SDFH has only QN, so every
# chain inverts at each stage, which the shift test allows for.
proc scan_stitch {flops in_ports out_ports enable_port band_height} {
  set chains [llength $in_ports]
  set enable [port_net $enable_port]
  set lines  {}

  set k 0
  foreach chain [chain_orders $flops $chains $band_height] {
    set previous [port_net [lindex $in_ports $k]]
    foreach inst $chain {
      [$inst findITerm SE] connect $enable
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst QN]
    }
    set out_port [lindex $out_ports $k]
    free_output_port $out_port
    [[ord::get_db_block] findBTerm $out_port] connect $previous

    lappend lines [format "%-16s %-16s %7d  %s" [lindex $in_ports $k] $out_port \
      [llength $chain] [[lindex $chain 0] getName]]
    incr k
  }
  puts "scan: [llength $flops] flops in $chains chains"
  return $lines
}

proc write_scan_report {file_name lines} {
  set report [open $file_name w]
  puts $report [format "%-16s %-16s %7s  %s" in out flops first]
  foreach line $lines {
    puts $report $line
  }
  close $report
}

# Input port whose clock reaches the flop, through buffers, inverters and
# clock gates. The timer's view would lose the registers behind a clock gate
# whose enables are held by case analysis.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_flops_of_clock {clock} {
  set flops {}
  foreach inst [scan_flops] {
    if {[clock_port_of $inst] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Scan ports that no partition drives or loads, in bus order
proc free_scan_ports {pattern master} {
  set free {}
  foreach port [ports_matching $pattern] {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net   [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set used  0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $master} {
          continue
        }
        if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          set used 1
        }
      }
    }
    if {!$used} {
      lappend free $port
    }
  }
  return $free
}
