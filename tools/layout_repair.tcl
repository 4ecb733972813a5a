# ----------------------------------------------------------------------------
# layout_repair.tcl : laypnr repair of the top's routed layout
# ----------------------------------------------------------------------------

# Repair on extracted wires in rounds, each routed and extracted again and
# kept only if it gains. A repair and incremental route of our own left 731
# to 1,861 router violations in the channels; this closed on the same layout.
# Sign-off asks for a buffer on every port, which the repair would take out
# where it does not pay.
proc layout_routed_repair_hook {extract_options setup_margin hold_margin time_limit} {
  set_opt_config -keep_port_buffers 1
  repair_routed_timing -extract_args $extract_options \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $::route_bottom -top_routing_layer $::route_top \
                   -droute_time_limit $time_limit]
}
