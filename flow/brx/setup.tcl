# ----------------------------------------------------------------------------
# setup.tcl : brx inputs and settings by stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/scan.tcl

set design_name brx
set revision    [env_or REVISION   A]
set netlist     [env_or NETLIST    build/brx/synth.v]
set sdc_file    [env_or SDC        constraints/brx_func.sdc]
set out_dir     [env_or OUT_DIR    [expr {$revision eq "A" ? "build/brx" : "build/brx_revb"}]]
set threads     [env_or THREADS    4]

# The partition's abstract for this revision, and revision A's, whose width
# sets the outline of both revisions
set port_lef    [env_or PORT_LEF   [expr {$revision eq "A" ? "build/brx_port/brx_port.lef"
                                                           : "build/brx_port_revb/brx_port.lef"}]]
set port_lef_a  [env_or PORT_LEF_A build/brx_port/brx_port.lef]
set pin_plan_a  [env_or PIN_PLAN_A build/brx/pin_plan.txt]
set partition_master brx_port
lappend extra_lefs $port_lef

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin       0.54
set partition_halo    {0.54 0.54}
set tap_distance      25

# Synchronizer flops keep their plain masters and stay off the chains.
set scan_exclude      {*sync*}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

array set pin_layer {
  south  M5
  north  M5
  east   M4
  west   M4
}

set north_step        0.384
set clock_gap         1.536
set keepout_gap       2.0
set east_step         0.384
set ring_top_gap      16.0
set scan_start        12.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set strap_m5          {width 0.12  spacing 0.072 pitch 10.8 offset 1.0}
set strap_m8          {width 1.6   spacing 1.0   pitch 12.0 offset 2.0}
set strap_m9          {width 1.6   spacing 1.0   pitch 12.0 offset 3.0}
set grid_pin_layer    M9
set upper_cut_pitch   0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustment  0.25
set place_density     0.45
set scan_band_height  4.0

# Clock of each of the top's own chains, which take the scan ports that no
# partition uses
set chain_clocks      {clk clk clk ring_clk}
