# ----------------------------------------------------------------------------
# setup.tcl : brx_port inputs and settings by stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

set design_name brx_port
set revision    [env_or REVISION A]
set netlist     [env_or NETLIST  build/brx_port/synth.v]
set sdc_file    [env_or SDC      constraints/brx_port_func.sdc]
set out_dir     [env_or OUT_DIR  [expr {$revision eq "A" ? "build/brx_port" : "build/brx_port_revb"}]]
set threads     [env_or THREADS  4]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set core_margin       0.54
set macro_halo        {2.0 2.16}
set tap_distance      25
set prebuf_bottom     20.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

array set pin_layer {
  south  M5
  north  M5
  east   M4
  west   M4
}

# Along each edge in um from the south-west corner
set adc_start         4.0
set adc_step          0.576
set north_step        0.384
set clock_gap         1.536
set ring_start        3.0
set ring_step         0.192
set scan_start        14.0
set scan_step         0.384

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
# Revision B's straps stand closer: at 5.4 um the row above the preamble
# buffer's corner lay between straps, and its supply dropped 0.85% there
# against the partition's 0.8% (runs/brx_port_revb_ir.rst)
set strap_m5          [dict get {
  A {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
  B {width 0.12  spacing 0.072 pitch 4.32 offset 0.3}
} $revision]
set strap_m6          {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set sram_strap_m5     {width 0.12  spacing 0.072 pitch 2.16 offset 0.6}
set grid_pin_layer    M6
set sram_grid_halo    0.5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M6
set clock_layers      M4-M6
set layer_adjustment  0.25
set place_density     0.55
set scan_chains       4
set scan_band_height  10.0
set spare_plan        $flow_dir/spares.txt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer   BUFx24_ASAP7_75t_L
set cts_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_cluster_size  30
set cts_cluster_span  15.0
set setup_margin      0.0
set hold_margin       8.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom      M2
set route_top         M6
set fill_cells        {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set extraction_rules  $platform_dir/rcx_patterns.rules
set shift_sdc_file    [env_or SDC_SHIFT constraints/brx_port_shift.sdc]
