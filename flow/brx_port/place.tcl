# ----------------------------------------------------------------------------
# place.tcl : brx_port scan and placement, pdn.odb to place.odb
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
# Scan chains by location
# ----------------------------------------------------------------------------

write_scan_report $out_dir/scan_chains.rpt \
  [scan_stitch [scan_flops] [ports_matching scan_in*] [ports_matching scan_out*] \
     scan_en $scan_band_height]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

insert_spares $spare_plan $design_name {} $out_dir/spares.rpt

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, so that no port meets
# logic directly. The scan outputs are connected by now.
buffer_ports -inputs -outputs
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
