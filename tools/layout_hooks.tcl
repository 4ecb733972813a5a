# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr settings of the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's repair buffers nets into and over hardened blocks against
# crosstalk, which no limit of the specification asks for. At the top it put
# 2,642 buffers into the crowded channels on the first extraction, so the
# cures are turned off; repair_design still holds the slew limits.
proc layout_settings_hook {} {
  set_signoff_parts -noise_cures 0
}
