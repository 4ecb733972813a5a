# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr settings of the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top it put
# 2,642 buffers into the crowded channels on the first extraction, so the
# cures are turned off; repair_design still holds the slew limits. Without
# the cures the repairs took out the buffer of grant_valid, which sign-off
# asks for on every port, so port buffers are kept.
proc layout_settings_hook {} {
  set_signoff_parts -noise_cures 0
  set_opt_config -keep_port_buffers 1
}
