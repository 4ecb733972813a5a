# ----------------------------------------------------------------------------
# place.tcl : brx channel cells and scan, pdn.odb to place.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

use_partition_views
open_stage pdn
apply_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Free scan ports
# ----------------------------------------------------------------------------

# Found before placement, whose repair buffers the long scan nets to the
# western partitions, which would then read as free.
set scan_in_free  [free_scan_ports scan_in*  $partition_master]
set scan_out_free [free_scan_ports scan_out* $partition_master]
if {[llength $scan_in_free] != [llength $chain_clocks]
    || [llength $scan_out_free] != [llength $chain_clocks]} {
  error "scan: [llength $chain_clocks] chains planned, free ports $scan_in_free / $scan_out_free"
}

# ----------------------------------------------------------------------------
# South channel
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [ord::get_core_area] core_llx core_lly core_urx core_ury

# Soft, since the row ends there hold fixed taps
if {$south_keepout} {
  set keepout [odb::dbBlockage_create $block [dbu $core_llx] [dbu $core_lly] [dbu $core_urx] \
                 [dbu $south_channel]]
  $keepout setSoft
}

# Global routing overflowed in the north channel under the grant pins, where
# the grant data turns west over the packer, in both revisions. The band under
# the pins is kept free of cells.
set grant_x {}
foreach port [ports_matching $grant_pin_ports] {
  lappend grant_x [um [[[$block findBTerm $port] getBBox] xMin]]
}
set grant_x [lsort -real $grant_x]
set partition_top [expr {$south_channel + $partition_height}]
set keepout [odb::dbBlockage_create $block [dbu [expr {[lindex $grant_x 0] - $grant_keepout_margin}]] \
               [dbu $partition_top] [dbu [expr {[lindex $grant_x end] + $grant_keepout_margin}]] \
               [dbu $core_ury]]
$keepout setSoft

# ----------------------------------------------------------------------------
# Burst registers
# ----------------------------------------------------------------------------

# Each port's last burst stage goes just north of its partition's burst pins,
# with the inverters between, and stays there through global placement. Both
# its nets are point to point, so the placer left it anywhere on the way from
# the scheduler, up to 400 um from the eastern ports, whose burst pins then
# missed setup by 240 ps.
set carried {}
foreach inst [insts_of_master $partition_master] {
  set north [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {![string match $carried_pins [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || [llength [signal_loads $net]] != 1} {
        break
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^(SDF|DFF|INV|BUF)} $master]} {
        break
      }
      $driver setLocation $x [expr {$north + [dbu $carried_offset]}]
      $driver setPlacementStatus FIRM
      lappend carried $driver
      if {[regexp {^(SDF|DFF)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
puts "place: [llength $carried] cells carried to the partitions' burst pins"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The grant scheduler's shared logic meets its pins over the channel between
# ports 3 and 4, where the router left most of its violations once the ECO's
# buffers came in; padding spreads it during placement.
set_placement_padding -instances [get_cells $grant_padded_cells] \
  -left $grant_padding -right $grant_padding

global_placement -timing_driven {*}[expr {$routability_driven ? "-routability_driven" : ""}] \
  -density $place_density
foreach inst $carried {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains by location, one clock each
# ----------------------------------------------------------------------------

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
# Port buffers
# ----------------------------------------------------------------------------

# After the stitching, which joins the scan ports' own nets, so that every
# port that switches meets a buffer, the ADC ports in front of the partitions
# too.
buffer_ports

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $repair_wire_length -slew_margin $repair_slew_margin \
  -cap_margin $repair_cap_margin
# Setup on ideal clocks, so that the placement is judged behind buffers fit
# for the long nets of the channels rather than behind the slew repair's
# chains of small buffers
repair_timing -setup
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
