# ----------------------------------------------------------------------------
# route.tcl : brx global and detailed routing, clock.odb to route.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
use_partition_views
open_stage clock
apply_layout_hooks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

set overflow_options {}
if {$allow_overflow} {
  set overflow_options -allow_congestion
}
global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt \
  -verbose {*}$overflow_options
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Hold is left to the ECO stage's extraction. Repaired here, on the global
# routes, it took 2,128 buffers in revision A, where the extraction then
# asked for 818 without them (runs/brx_data_flow.rst, section 5).
if {$repair_at_global_route} {
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt \
    {*}$overflow_options
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -bottom_routing_layer $route_bottom -top_routing_layer $route_top \
  -droute_time_limit $route_time_limit -output_drc $out_dir/route_drc.rpt

# Each threshold flavor needs fill of its own implant.
filler_placement [in_every_flavor $fill_cells]
global_connect
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_clock_report $out_dir/route_clock_tree.rpt [partition_clock_pins]

save_stage route
