# ----------------------------------------------------------------------------
# place.tcl : brx channel cells and scan, pdn.odb to place.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by location, one clock each
# ----------------------------------------------------------------------------

set scan_in_free  [free_scan_ports scan_in*  $partition_master]
set scan_out_free [free_scan_ports scan_out* $partition_master]
if {[llength $scan_in_free] != [llength $chain_clocks]
    || [llength $scan_out_free] != [llength $chain_clocks]} {
  error "scan: [llength $chain_clocks] chains planned, free ports $scan_in_free / $scan_out_free"
}

set chain_lines {}
foreach clock [lsort -unique $chain_clocks] {
  set in_ports  {}
  set out_ports {}
  foreach chain_clock $chain_clocks in_port $scan_in_free out_port $scan_out_free {
    if {$chain_clock eq $clock} {
      lappend in_ports  $in_port
      lappend out_ports $out_port
    }
  }
  lappend chain_lines {*}[scan_stitch [scan_flops_of_clock $clock] \
                            $in_ports $out_ports scan_en $scan_band_height]
}
write_scan_report $out_dir/scan_chains.rpt $chain_lines

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added by repair join the supplies here.
global_connect

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/place_timing.rpt

save_stage place
