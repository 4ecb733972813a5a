# ----------------------------------------------------------------------------
# patch.tcl : brx last fixes on the routed layout, eco.odb to patch.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
use_partition_views
open_stage eco
apply_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The same view of the scan paths as the ECO stage: scan_en free, and the
# scan inputs timed for hold only
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# Hold from the scan inputs. Sign-off's extraction read the clock branch to
# a chain's first register 12 ps later than the router's does (revision B,
# scan_in[32]: -4.7 ps in shift mode at FF against +12.3 ps here), and the
# input's budget starts at a register of another branch, so the difference
# does not cancel. The repair sees the scan inputs arrive this much earlier
# than the SDC's minimum; the SDC itself is unchanged.
set scan_hold_extra 20.0
foreach name {core ring scan_core_in scan_ring_in} {
  if {![info exists $name]} {
    error "patch: the SDC no longer sets $name"
  }
}
set_input_delay {*}$core -min [expr {-$scan_hold_extra}] $scan_core_in
set_input_delay {*}$ring -min [expr {-$scan_hold_extra}] $scan_ring_in

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clock nets whose slowest load reads more than this are listed before and
# after the patch. They are not mended here: a buffer in front of the far
# loads of three such nets in revision A's lane 2 (353 ps at sign-off against
# 320 ps) had to be routed through the north channel, and the router then
# ended with 2,277 violations, or 2,652 when the routed repair wired it. The
# same buffers placed before routing, on every load over 80 um from its
# driver, left revision A's route at 4,822.
set clock_slew_aim     220.0

# Sign-off's extraction read setup 12 ps and hold 4 ps worse than the ECO
# stage's margins allowed for (revision B of the grid of channel straps), so
# a last round of the routed repair keeps wider margins.
set patch_setup_margin 25.0
set patch_hold_margin  10.0

# Slew and load aims of the last round, 20 ps under the ECO stage's slew aim
# and at its load limit (see there), so that the round does not undo them
set patch_slew_aim     220.0
set patch_cap_limit    30.0

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance; each cut layer takes the
# platform's, in kilohms, the libraries' unit.
proc set_cut_resistance {} {
  set channel [open $::platform_dir/setRC.tcl]
  set rc_text [read $channel]
  close $channel
  set count 0
  foreach {line via kilohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "patch: no via resistance in $::platform_dir/setRC.tcl"
  }
}
set_cut_resistance
define_process_corner -ext_model_index 0 X
set extract_options [list -ext_model_file $extraction_rules]
if {$allow_overflow} {
  lappend extract_options -allow_connection_faults
}

proc extract_and_read {} {
  extract_parasitics {*}$::extract_options
  write_spef $::out_dir/patch.spef
  read_spef $::out_dir/patch.spef
}

# ----------------------------------------------------------------------------
# Clock nets with slow far loads
# ----------------------------------------------------------------------------

proc pin_slew {pin} {
  set slew 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value]} {
      set slew [expr {max($slew, $value)}]
    }
  }
  return $slew
}

# Nets of the clock tree whose slowest load reads over the aim, with those
# loads. The tree's nets are those that its buffers drive.
proc slow_clock_nets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf* [$inst getName]] && ![string match balance_* [$inst getName]]
        && ![string match ICG* $master]} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set slow {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst || [[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      if {[pin_slew $pin] > $::clock_slew_aim} {
        lappend slow $iterm
      }
    }
    if {[llength $slow] > 0} {
      lappend found [list $inst $net $slow]
    }
  }
  return $found
}

extract_and_read
set slow_nets [slow_clock_nets]
puts "patch: [llength $slow_nets] clock nets with loads over $clock_slew_aim ps"
foreach entry $slow_nets {
  lassign $entry driver net loads
  foreach iterm $loads {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts [format "patch: %-50s %7.1f ps at %s" [$net getName] [pin_slew [get_pins $name]] $name]
  }
}
remove_fillers

# ----------------------------------------------------------------------------
# Partition clock branches on sign-off's extraction
# ----------------------------------------------------------------------------

# The ECO stage brings the partition clock pins together on the layout tool's
# extraction. OpenROAD's extraction, which sign-off reads, put them 15.8 ps
# apart at the first cell behind each pin in release 1.6's revision A, the
# four branches that the ECO stage had delayed most being the latest, and the
# block's skew, from the last registers of those partitions to the first of
# the top, read 111.6 ps against the limit of 100 ps. Here each pin's driver,
# and the buffer ahead of it where that drives nothing else, takes the size
# and flavor that brings the pin nearest to branch_lead ps before the
# earliest pin, timed on OpenROAD's parasitics of the ECO stage. A partition's
# first registers lie about 16 ps after the top's first ones on those
# parasitics, so the lead stays below that.
set branch_lead    8.0
set branch_sizes   {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
set branch_spef    $out_dir/eco_open.spef
if {![file exists $branch_spef]} {
  error "patch: no parasitics $branch_spef"
}
set branch_cells {}
foreach master [in_every_flavor $branch_sizes] {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend branch_cells $master
  }
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# The size of the instance, among the branch cells, that brings the pin
# nearest the aim; a change must gain more than 0.1 ps
proc size_for_pin {inst pin aim} {
  set name     [$inst getName]
  set original [[$inst getMaster] getName]
  set best     [list [expr {abs([pin_arrival $pin] - $aim)}] $original]
  foreach cell $::branch_cells {
    if {$cell eq $original} {
      continue
    }
    replace_cell $name $cell
    set error [expr {abs([pin_arrival $pin] - $aim)}]
    if {$error < [lindex $best 0] - 0.1} {
      set best [list $error $cell]
    }
  }
  replace_cell $name [lindex $best 1]
  return [lindex $best 1]
}

# The drivers of a partition pin that the balance may size: the pin's own
# driver and, where its input net has no other load, the buffer that drives it
proc branch_drivers {pin} {
  set net    [[[ord::get_db_block] findITerm $pin] getNet]
  set driver [driver_of $net]
  set found  [list $driver]
  set input  [[$driver findITerm A] getNet]
  set ahead  [driver_of $input]
  if {$ahead ne "" && [llength [signal_loads $input]] == 1
      && [regexp {^BUFx} [[$ahead getMaster] getName]]} {
    lappend found $ahead
  }
  return $found
}

read_spef $branch_spef
set branch_pins [partition_clock_pins]
set branch_start [dict create]
foreach pin $branch_pins {
  dict set branch_start $pin [pin_arrival $pin]
}
set branch_aim [expr {[lindex [lsort -real [dict values $branch_start]] 0] - $branch_lead}]
puts [format "patch: partition pins on the sign-off extraction, aim %.1f ps" $branch_aim]
foreach pin $branch_pins {
  set drivers [branch_drivers $pin]
  set before  [lmap inst $drivers {[$inst getMaster] getName}]
  foreach round {1 2} {
    foreach inst $drivers {
      size_for_pin $inst $pin $branch_aim
    }
  }
  set after [lmap inst $drivers {[$inst getMaster] getName}]
  puts [format "patch: %-12s %7.1f ps to %7.1f ps  %s  %s to %s" $pin [dict get $branch_start $pin] \
    [pin_arrival $pin] [join [lmap inst $drivers {$inst getName}] ,] [join $before ,] [join $after ,]]
}
detailed_placement

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

source [file join [file dirname $flow_dir] tools layout_repair.tcl]
set_max_transition $patch_slew_aim [current_design]
set_max_capacitance $patch_cap_limit [current_design]
layout_routed_repair_hook $extract_options $patch_setup_margin $patch_hold_margin $eco_time_limit

# ----------------------------------------------------------------------------
# Test mode nets
# ----------------------------------------------------------------------------

# scan_mode is a constant in both modes, so the repair never times its nets,
# while sign-off holds them to the slew limit. In revision B an INVx1 of its
# tree drove 90 um of the south channel at 357 ps (sign-off, SS). Every buffer
# and inverter of the tree takes the SLVT flavor, which keeps its footprint
# and its wires: 251 ps on that net.
proc test_mode_drivers {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV)x} $master]} {
        continue
      }
      lappend found $inst
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

foreach inst [test_mode_drivers scan_mode] {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL fast_master
  if {$fast_master ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $fast_master]
    puts "patch: [$inst getName] $master to $fast_master"
  }
}

filler_placement [in_every_flavor $fill_cells]
global_connect
check_placement

save_stage patch

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_and_read
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set remaining [slow_clock_nets]
puts "patch: [llength $remaining] clock nets with loads over $clock_slew_aim ps after the patch"
write_clock_report $out_dir/patch_clock_tree.rpt [partition_clock_pins]
