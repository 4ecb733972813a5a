# ----------------------------------------------------------------------------
# eco.tcl : brx_port repair on extracted wires, route.odb to eco.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

# Each scene below names its corner's libraries, so they are read without
# corners of their own.
set timing_corners {slow fast}
foreach corner $timing_corners {
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
}
set_dont_use $dont_use_cells
read_db $out_dir/route.odb
set_kit_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::out_dir/$name.spef
  read_spef -name routed $::out_dir/$name.spef
}

extract_routed route

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# Both modes are timed at both corners in one session. The functional SDC
# cuts the paths from the scan inputs, so only the shift mode sees their hold.
set ::clock_tree_built 1
foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
  set_mode $mode
  read_sdc $file
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner] -spef routed
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changes
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -output_drc $out_dir/eco_drc.rpt
filler_placement [in_every_flavor $fill_cells]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_routed eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage eco
