# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr commands of the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top it put
# 2,642 buffers into the crowded channels on the first extraction, so the
# cures are turned off; repair_design still holds the slew limits.
proc layout_settings_hook {} {
  set_signoff_parts -noise_cures 0
}

# Repair on extracted wires in rounds, each routed and extracted again and
# kept only if it gains. A repair and incremental route of our own left 731
# to 1,861 router violations in the channels; this closed on the same layout.
proc layout_routed_repair_hook {setup_margin hold_margin time_limit} {
  repair_routed_timing -extract_args [list -ext_model_file $::extraction_rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args [list -bottom_routing_layer $::route_bottom -top_routing_layer $::route_top \
                   -droute_time_limit $time_limit]
}
