# ----------------------------------------------------------------------------
# extract_open.tcl : parasitics of a routed stage by OpenROAD's extractor
# ----------------------------------------------------------------------------
#
# The top's patch stage balances the partition clock branches on these
# parasitics. The layout tool's own extractor, with the same rules and cut
# resistances, read the top's clock trunk 10 to 15% lighter than OpenROAD's
# does (clknet_0_clk of release 1.6's revision A: 29.8 fF against 33.8 fF),
# and the partition branches of that layout 6.4 ps apart where OpenROAD's
# parasitics, which sign-off reads, put them 15.8 ps apart. Sign-off extracts
# with OpenROAD, so the branches are judged on OpenROAD's parasitics.
#
# Environment: LEFS (technology first), DEF_IN, SPEF_OUT, PLATFORM_DIR

source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] kit.tcl]

foreach name {LEFS DEF_IN SPEF_OUT} {
  if {[env_or $name ""] eq ""} {
    error "extract_open: $name is not set"
  }
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# The technology LEF gives the cuts no resistance. Each cut layer takes the
# platform's, which is in kilohms, the libraries' unit.
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
set cut_count 0
foreach {line via kilohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr cut_count
}
if {$cut_count == 0} {
  error "extract_open: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extract_open: $cut_count cut layers, parasitics of $::env(DEF_IN) in $::env(SPEF_OUT)"
