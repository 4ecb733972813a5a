# ----------------------------------------------------------------------------
# eco.tcl : brx repair on extracted wires, repair.odb to eco.odb
# (with repair.tcl, route.odb to repair.odb)
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Each scene below names its corner's libraries, so they are read without
# corners of their own.
set timing_corners {slow fast}
use_partition_views
foreach corner $timing_corners {
  foreach lib [concat [kit_libs $corner] [dict get $extra_libs $corner]] {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells
# The repair stage reads the route and routes every net again; this stage
# reads the repair stage's layout in a session of its own, so that timing
# reads only freshly extracted wires, and routes its changes alone.
if {![info exists eco_input]} {
  set eco_input  repair
  set eco_output eco
  set reroute    0
}
read_db $out_dir/$eco_input.odb
set_kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Parasitics and modes
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so extraction would leave
# every via out. Each cut layer takes the resistance of the platform's
# settings, which are in kilohms, the libraries' unit.
proc set_via_resistance {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set count 0
  foreach {line via kilohms} [regexp -all -inline -line \
      {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "eco: no via resistance in $::platform_dir/setRC.tcl"
  }
}

# A route that has not closed has shorts, which stop the extraction unless
# the overflow is accepted.
proc extract_routed {name} {
  set_via_resistance
  set fault_options {}
  if {$::allow_overflow} {
    set fault_options -allow_connection_faults
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules {*}$fault_options
  write_spef $::out_dir/$name.spef
  read_spef -name routed $::out_dir/$name.spef
}

extract_routed $eco_input

# The scan chains' hold is timed in the shift mode only, where the scan
# inputs are not cut, so both modes are repaired together.
set ::clock_tree_built 1
foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
  set_mode $mode
  read_sdc $file
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat [kit_libs $corner] [dict get $extra_libs $corner]] -spef routed
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Extraction reads the channel nets slower than the global router's
# estimate, and its repair adds a few thousand buffers, which an incremental
# route can't fit into the routed channels. The repair stage therefore routes
# every net again on the repaired placement.
set overflow_options {}
if {$allow_overflow} {
  set overflow_options -allow_congestion
}

proc route_again {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

remove_fillers
if {!$reroute} {
  global_route -start_incremental
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
if {$reroute} {
  route_again
  global_route -congestion_iterations 100 {*}$overflow_options
  set time_limit $route_time_limit
} else {
  global_route -end_incremental {*}$overflow_options
  set time_limit $eco_time_limit
}

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -droute_time_limit $time_limit -output_drc $out_dir/${eco_output}_drc.rpt
filler_placement [in_every_flavor $fill_cells]
global_connect
check_placement

# Saved before extraction, which drops the router's patches
save_stage $eco_output

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Figures of this session's repair, on estimated wires for what it changed;
# the next session or sign-off reads them extracted
extract_routed $eco_output
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_clock_report $out_dir/${eco_output}_clock_tree.rpt [partition_clock_pins]
