# ----------------------------------------------------------------------------
# clock.tcl : brx clock trees and repair, place.odb to clock.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
use_partition_views
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' views give the insertion delay behind each clock pin, so
# the tree builder balances the top's registers against the partitions'.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew

# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------

proc pin_latency {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Tries each size of the pin's driver and each buffer in front of the pin,
# and keeps the one that brings the pin nearest the target.
proc balance_pin {pin target} {
  set iterm  [[ord::get_db_block] findITerm $pin]
  set driver [driver_of [$iterm getNet]]
  set start  [pin_latency $pin]
  set best   [list [expr {abs($start - $target)}] none {}]
  foreach cell $::balance_cells {
    begin_trial
    replace_cell [$driver getName] $cell
    set error [expr {abs([pin_latency $pin] - $target)}]
    end_trial -undo
    if {$error < [lindex $best 0]} {
      set best [list $error size $cell]
    }
    begin_trial
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name balance_[$driver getName] -net_name balance_[$driver getName]
    set error [expr {abs([pin_latency $pin] - $target)}]
    end_trial -undo
    if {$error < [lindex $best 0]} {
      set best [list $error insert $cell]
    }
  }
  lassign $best error move cell
  switch $move {
    size   { replace_cell [$driver getName] $cell }
    insert { insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
               -buffer_name balance_[$driver getName] -net_name balance_[$driver getName] }
  }
  puts [format "clock: %-14s %7.1f ps to %7.1f ps (%s %s)" $pin $start [pin_latency $pin] $move $cell]
}

# Brings every partition pin to the latest of them. A far pin may need
# several buffers in a row.
proc balance_partition_pins {pins} {
  set target -1e30
  foreach pin $pins {
    set target [expr {max($target, [pin_latency $pin])}]
  }
  foreach pin $pins {
    for {set step 0} {$step < 4 && $target - [pin_latency $pin] > $::branch_tolerance} {incr step} {
      balance_pin $pin $target
    }
  }
  detailed_placement
}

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
