# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across the hierarchy, flat
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/util.tcl
source $script_dir/../flow/common/kit.tcl

proc required {name} {
  set value [env_or $name ""]
  if {$value eq ""} {
    error "flat_timing: $name is not set"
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

set modes   {func shift}
set corners {slow fast}
set out_dir [env_or OUT_DIR build/flat_timing]

# ============================================================ Each run =====

# Every mode and corner runs in a session of its own, because views of
# several corners in one session mix their clock latencies. The first call
# starts one session for each and collects their verdicts.
if {[env_or FLAT_MODE ""] eq ""} {
  file mkdir $out_dir
  set failed 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE)   $mode
      set ::env(FLAT_CORNER) $corner
      set log $out_dir/${mode}_$corner.log
      set status [catch {exec [info nameofexecutable] -no_splash -exit [info script] \
                           > $log 2>@1} message]
      set channel [open $log]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      set verdicts [lsearch -all -inline -glob $lines {flat_timing*}]
      foreach line $verdicts {
        puts $line
      }
      if {$status} {
        set failed 1
        if {[llength $verdicts] == 0} {
          puts "flat_timing $mode $corner: no result, see $log"
          foreach line [lrange [lsearch -all -inline -not -glob $lines {Warning*}] end-4 end] {
            puts "  $line"
          }
        }
      }
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  if {$failed} {
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

set mode   $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set tag    [string toupper $corner]

# ================================================================ Design =====

# openroad links against the LEFs as well, sta needs none
if {[info commands read_lef] ne ""} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
}
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
foreach file [required NETLIST] {
  read_verilog $file
}
link_design {*}[expr {[info commands read_lef] ne "" ? "-hier" : ""}] [required DESIGN]

# ============================================================ Parasitics =====

read_spef [required TOP_SPEF_$tag]

set partition [required PARTITION]
set copies [partition_copies $partition]
if {[llength $copies] == 0} {
  error "flat_timing: no instance of $partition"
}
set partition_spef [required PARTITION_SPEF_$tag]
foreach copy $copies {
  read_spef -path [get_full_name $copy] $partition_spef
}

# A SPEF of another layout leaves nets bare with warnings only, so every
# driver with a load must have its parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set bare {}
foreach name [lrange [split [string trim $text] \n] 2 end] {
  set name [string trim $name]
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
      error "flat_timing: unannotated driver $name is neither a pin nor a net"
    }
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  error "flat_timing: [llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
}

# =========================================================== Constraints =====

set ::clock_tree_built 1
read_sdc [required [string toupper $mode]_SDC]
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# =============================================================== Slack =====

set ps_per_unit [expr {[sta::unit_scale time] / 1e-12}]
set failed 0
foreach {check delay} {setup max hold min} {
  with_output_to_variable text [list report_worst_slack -$delay -digits 1]
  if {![regexp {worst slack \S+ (\S+)} $text -> slack] || ![string is double -strict $slack]} {
    error "flat_timing: no $check slack in '$text'"
  }
  with_output_to_variable text [list report_tns -$delay -digits 1]
  if {![regexp {tns \S+ (\S+)} $text -> tns]} {
    error "flat_timing: no total $check slack in '$text'"
  }
  set slack [expr {$slack * $ps_per_unit}]
  set tns   [expr {$tns * $ps_per_unit}]
  set result [expr {$slack < 0 ? "FAIL" : "pass"}]
  puts [format "flat_timing %-5s %-4s %-5s worst %8.1f ps  total %10.1f ps  %d copies of %s  %s" \
    $mode $corner $check $slack $tns [llength $copies] $partition $result]
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out_dir/${mode}_${corner}_$check.rpt
  if {$slack < 0} {
    set failed 1
  }
}

if {$failed} {
  exit 1
}
