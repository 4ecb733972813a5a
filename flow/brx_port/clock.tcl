# ----------------------------------------------------------------------------
# clock.tcl : brx_port clock tree and repair, place.odb to clock.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops. Their clock pins leave the net for the build and join
# the register tree after it, to avoid hold buffers on every SRAM input.
set srams {}
foreach master $sram_masters {
  lappend srams {*}[insts_of_master $master]
}
set detached [detach_clock_pins $srams]
set spare_clocks [detach_spare_clocks]

# Small leaf clusters even out the wire behind each leaf buffer.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_span
attach_to_register_tree $detached
attach_spare_clocks $spare_clocks

# A twin of a small leaf buffer clocked an SRAM 17 ps after the latest flop,
# because the SRAM's clock pin loads 25 fF. Every SRAM buffer therefore takes
# the strongest leaf size.
set strongest [[ord::get_db] findMaster [lindex $cts_buffers 0]]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_macro_* [$inst getName]] && [$inst getMaster] ne $strongest} {
    $inst swapMaster $strongest
  }
}

# Port budgets count from the mean register arrival once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc_file
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Cells added by repair and the tree join the supplies here.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/clock_timing.rpt
report_checks -path_delay min -format full_clock_expanded >> $out_dir/clock_timing.rpt

save_stage clock
