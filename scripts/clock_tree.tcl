# ----------------------------------------------------------------------------
# clock_tree.tcl : clock insertion delay and skew, slow corner
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/util.tcl
source $script_dir/../flow/common/kit.tcl

proc required {name} {
  set value [env_or $name ""]
  if {$value eq ""} {
    error "clock_tree: $name is not set"
  }
  return $value
}

# Copies of the partition. openroad names the module of every copy but the
# first after its instance (brx_port_u_port1).
proc partition_copies {partition} {
  set copies {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ${partition}*"] {
    set reference [get_property $cell ref_name]
    set unique ${partition}_[string map {/ _} [get_full_name $cell]]
    if {$reference eq $partition || $reference eq $unique} {
      lappend copies $cell
    }
  }
  return $copies
}

# ================================================================ Limits =====

# Clock budgets of the specification, in ps
set limits {
  partition {insertion 350 skew 80  skew_budget 60}
  block     {insertion 595 skew 100 skew_budget 100 branch_budget 10}
}
set scope [required CLOCK_SCOPE]
if {![dict exists $limits $scope]} {
  error "clock_tree: CLOCK_SCOPE is $scope, not partition or block"
}

# ================================================================ Design =====

foreach lib [kit_libs slow] {
  read_liberty $lib
}

# openroad links against the LEFs as well, sta needs none
if {[info commands read_lef] ne ""} {
  foreach lef [concat [kit_lefs] [env_or LEFS ""]] {
    read_lef $lef
  }
}

set def_file [env_or DEF ""]
set layout_name [expr {$def_file ne "" ? $def_file : [lindex [env_or NETLIST ""] 0]}]
if {$def_file ne ""} {
  if {[info commands read_def] eq ""} {
    error "clock_tree: a DEF needs openroad"
  }
  read_def $def_file
} else {
  foreach file [required NETLIST] {
    read_verilog $file
  }
  link_design {*}[expr {[info commands read_lef] ne "" ? "-hier" : ""}] [required DESIGN]
}

# ============================================================ Parasitics =====

# A block's partitions are read flat, each copy with the partition's SPEF
set spef_file [env_or SPEF ""]
if {$spef_file ne ""} {
  read_spef $spef_file
  set partition [env_or PARTITION ""]
  if {$partition ne ""} {
    set copies [partition_copies $partition]
    if {[llength $copies] == 0} {
      error "clock_tree: no instance of $partition"
    }
    set partition_spef [required PARTITION_SPEF]
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $partition_spef
    }
    puts "clock_tree: [llength $copies] copies of $partition read from $partition_spef"
  }
} elseif {$def_file ne ""} {
  # A tree before routing is timed on estimated wires
  set_kit_wire_values
  estimate_parasitics -placement
  puts "clock_tree: note: no SPEF, wires estimated from the placement"
} else {
  error "clock_tree: no SPEF"
}

# A SPEF of another layout leaves nets bare with warnings only, so every
# driver with a load must have its parasitics
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      # An output left open is on no net, and the query returns the string
      # NULL for it rather than an empty list
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} {
        continue
      }
    } else {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "clock_tree: unannotated driver $name is neither a pin nor a net"
      }
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "clock_tree: [llength $bare] drivers without parasitics, such as [join [lrange $bare 0 4] {, }]"
  }
}
if {$spef_file ne ""} {
  check_annotation
}

# =========================================================== Constraints =====

set ::clock_tree_built 1
read_sdc [required SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ============================================================ Arrivals =====

set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]

# The early and late latency at pin of the clock edge that gives the pin
# this transition (rise or fall), taken from the arrival report
proc clock_latency {pin clock transition} {
  lassign [$clock waveform] rise_time fall_time
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set name [get_name $clock]
  foreach line [split $text \n] {
    if {![regexp {^\s*\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> found edge \
            rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$found ne $name} {
      continue
    }
    if {$transition eq "rise"} {
      set early $rise_early
      set late $rise_late
    } else {
      set early $fall_early
      set late $fall_late
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set origin [sta::time_sta_ui [expr {$edge eq "^" ? $rise_time : $fall_time}]]
    return [list [expr {($early - $origin) * $::ps_per_unit}] \
                 [expr {($late - $origin) * $::ps_per_unit}]]
  }
  return {}
}

# Transition of the clock pin that launches the register
proc active_transition {pin} {
  foreach edge [get_timing_edges -from $pin] {
    foreach arc [$edge timing_arcs] {
      if {[$arc role] eq "Reg Clk to Q"} {
        return [$arc from_edge_name]
      }
    }
  }
  return ""
}

# ============================================================= Coverage =====

set failed 0

# all_registers -clock leaves out a register that no clock reaches, so such
# a register fails the check rather than go unmeasured
set clocked {}
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -edge_triggered -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
set all_pins [all_registers -edge_triggered -clock_pins]
foreach pin $all_pins {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  puts "clock_tree: FAIL, no clock reaches [llength $unclocked] of [llength $all_pins] register clock pins, such as [join [lrange $unclocked 0 4] {, }]"
  set failed 1
}

# ========================================================== Measurement =====

set limit [dict get $limits $scope]

foreach clock_name [env_or CLOCKS clk] {
  set clock [lindex [get_clocks $clock_name] 0]
  if {$clock eq ""} {
    error "clock_tree: no clock $clock_name"
  }

  # Insertion counts from the clock port, so the port's own arrival is taken off
  set port [lindex [get_property $clock sources] 0]
  set port_latency [clock_latency $port $clock rise]
  if {$port_latency eq ""} {
    error "clock_tree: no arrival at the port of $clock_name"
  }
  lassign $port_latency port_early port_late

  # An SRAM is not a register of the scope. Its Liberty cell is a memory,
  # which sta knows without the LEF that would make it a macro.
  set registers 0
  set memories 0
  set latest {-1e30 ""}
  set earliest {1e30 ""}
  set memory_latest {-1e30 ""}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set transition [active_transition $pin]
    if {$transition eq ""} {
      error "clock_tree: no clock-to-output arc at [get_full_name $pin]"
    }
    set latency [clock_latency $pin $clock $transition]
    if {$latency eq ""} {
      error "clock_tree: no arrival of $clock_name at [get_full_name $pin]"
    }
    lassign $latency early late
    set early [expr {$early - $port_early}]
    set late  [expr {$late - $port_late}]

    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      if {$late > [lindex $memory_latest 0]} {
        set memory_latest [list $late [get_full_name $pin]]
      }
      incr memories
      continue
    }

    if {$late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
    incr registers
  }
  if {$registers == 0} {
    error "clock_tree: no register on $clock_name"
  }

  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set result PASS
  if {$insertion > [dict get $limit insertion] || $skew > [dict get $limit skew]} {
    set result FAIL
    set failed 1
  }

  # The layout is named, since the checks of two revisions may share a log
  puts [format "clock_tree %-8s %s of %s, %d registers, %d SRAM clock %s left out" \
    $clock_name $scope $layout_name $registers $memories [expr {$memories == 1 ? "pin" : "pins"}]]
  puts [format "  insertion %7.1f ps  limit %4d ps  latest   %s" \
    $insertion [dict get $limit insertion] [lindex $latest 1]]
  puts [format "  skew      %7.1f ps  limit %4d ps  earliest %s (%.1f ps)" \
    $skew [dict get $limit skew] [lindex $earliest 1] [lindex $earliest 0]]
  if {$skew > [dict get $limit skew_budget] && $skew <= [dict get $limit skew]} {
    puts [format "  note: skew over the budget of %d ps" [dict get $limit skew_budget]]
  }
  if {$memories > 0} {
    puts [format "  SRAM      %7.1f ps  left out       latest   %s" \
      [lindex $memory_latest 0] [lindex $memory_latest 1]]
  }
  puts "  $result"

  # The first cell behind each partition's clock pin stands at the same
  # place in every copy, so their spread is that of the top's branches.
  if {$scope eq "block" && [env_or PARTITION ""] ne ""} {
    set entries {}
    foreach copy [partition_copies [env_or PARTITION ""]] {
      set net [get_nets -quiet [get_full_name $copy]/clk]
      set entry ""
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
          set entry $pin
          break
        }
      }
      if {$entry eq ""} {
        error "clock_tree: no cell behind the clock pin of [get_full_name $copy]"
      }
      set latency [clock_latency $entry $clock rise]
      if {$latency eq ""} {
        error "clock_tree: no arrival of $clock_name at [get_full_name $entry]"
      }
      lappend entries [list [expr {[lindex $latency 1] - $port_late}] [get_full_name $copy]]
    }
    set entries [lsort -real -index 0 $entries]
    lassign [lindex $entries 0] first_latency first_copy
    lassign [lindex $entries end] last_latency last_copy
    puts [format "  branches  %7.1f ps  budget %3d ps  %s %.1f ps, %s %.1f ps" \
      [expr {$last_latency - $first_latency}] [dict get $limit branch_budget] \
      $first_copy $first_latency $last_copy $last_latency]
    if {$last_latency - $first_latency > [dict get $limit branch_budget]} {
      puts [format "  note: partition branches over the budget of %d ps" [dict get $limit branch_budget]]
    }
  }
}

if {$failed} {
  exit 1
}
