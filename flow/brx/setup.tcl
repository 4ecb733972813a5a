# ----------------------------------------------------------------------------
# setup.tcl : brx inputs and settings by stage
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/util.tcl
source $flow_dir/common/kit.tcl
source $flow_dir/common/outline.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/spares.tcl

# Steps that only the layout tool's own commands make stand in the tools'
# hooks: settings once the design is read, and the repair of a routed layout
source [file join [file dirname $flow_dir] tools layout_hooks.tcl]
proc apply_layout_hooks {} {
  layout_settings_hook
}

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

# Its timing views, which the stages from placement on read
set port_lib_dir [env_or PORT_LIB_DIR [file dirname $port_lef]]

proc use_partition_views {} {
  foreach corner $::corner_names {
    dict lappend ::extra_libs $corner $::port_lib_dir/${::partition_master}_$corner.lib
  }
}

proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc partition_clock_pins {} {
  set pins {}
  foreach inst [insts_of_master $::partition_master] {
    lappend pins [$inst getName]/clk
  }
  return [lsort -dictionary $pins]
}

# Partition clock pins brought to a latency on the estimates
proc pin_latency {pin} {
  estimate_parasitics -placement
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Takes back a buffer that insert_buffer put in front of some pins
proc remove_inserted_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [signal_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Tries each size of the pin's driver and each buffer in front of the pin,
# and keeps the one that brings the pin nearest the target.
proc balance_pin {pin target} {
  set iterm    [[ord::get_db_block] findITerm $pin]
  set driver   [driver_of [$iterm getNet]]
  set original [[$driver getMaster] getName]
  set start    [pin_latency $pin]
  set best     [list [expr {abs($start - $target)}] none {}]
  foreach cell $::balance_cells {
    replace_cell [$driver getName] $cell
    set error [expr {abs([pin_latency $pin] - $target)}]
    replace_cell [$driver getName] $original
    if {$error < [lindex $best 0]} {
      set best [list $error size $cell]
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
      -buffer_name balance_[$driver getName] -net_name balance_[$driver getName]
    set error [expr {abs([pin_latency $pin] - $target)}]
    remove_inserted_buffer [driver_of [$iterm getNet]]
    if {$error < [lindex $best 0]} {
      set best [list $error insert $cell]
    }
  }
  lassign $best error move cell
  switch $move {
    size   { replace_cell [$driver getName] $cell }
    insert { insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
               -buffer_name balance_[$driver getName] -net_name balance_[$driver getName] }
  }
  puts [format "balance: %-14s %7.1f ps to %7.1f ps (%s %s)" $pin $start [pin_latency $pin] $move $cell]
}

# Moves a leaf of the tree by about the given time, later or earlier: a new
# size of the leaf's driver, or a buffer in front of it, whichever comes
# nearest on the estimates at one of the leaf's registers
proc tune_leaf {driver needed} {
  set inst     [[ord::get_db_block] findInst $driver]
  set original [[$inst getMaster] getName]
  set input    [expr {[string match ICG* $original] ? "CLK" : "A"}]
  set output   [expr {[string match ICG* $original] ? "GCLK" : "Y"}]
  set sink     [lindex [signal_loads [[$inst findITerm $output] getNet]] 0]
  set sink     [[$sink getInst] getName]/[[$sink getMTerm] getName]
  set start    [pin_latency $sink]
  set best     [list [expr {abs($needed)}] none {}]
  if {![string match ICG* $original]} {
    foreach cell $::balance_cells {
      replace_cell $driver $cell
      set error [expr {abs([pin_latency $sink] - $start - $needed)}]
      replace_cell $driver $original
      if {$error < [lindex $best 0]} {
        set best [list $error size $cell]
      }
    }
  }
  if {$needed > 0} {
    set pin $driver/$input
    set iterm [[ord::get_db_block] findITerm $pin]
    foreach cell $::balance_cells {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
        -buffer_name delay_$driver -net_name delay_$driver
      set error [expr {abs([pin_latency $sink] - $start - $needed)}]
      remove_inserted_buffer [driver_of [$iterm getNet]]
      if {$error < [lindex $best 0]} {
        set best [list $error insert $cell]
      }
    }
  }
  lassign $best error move cell
  switch $move {
    size   { replace_cell $driver $cell }
    insert { insert_buffer -buffer_cell $cell -load_pins [get_pins $driver/$input] \
               -buffer_name delay_$driver -net_name delay_$driver }
  }
  return "$move $cell"
}

# Brings every partition pin to the latest of them. A far pin may need
# several buffers in a row.
proc balance_partition_pins {pins} {
  set target -1e30
  foreach pin $pins {
    set target [expr {max($target, [pin_latency $pin])}]
  }
  foreach pin $pins {
    for {set step 0} {$step < 4 && $target - [pin_latency $pin] > $::branch_tolerance} {incr step} {
      balance_pin $pin $target
    }
  }
  detailed_placement
}

# Latest arrival at each partition clock pin, the spread between them, the
# latency that they don't share, and the arrival at the top's own registers
proc write_clock_report {file_name partition_pins} {
  set report [open $file_name w]
  set chains {}
  set latest -1e30
  set earliest 1e30
  foreach pin $partition_pins {
    set latency [get_property [get_pins $pin] arrival_max_rise]
    set latest   [expr {max($latest, $latency)}]
    set earliest [expr {min($earliest, $latency)}]
    puts $report [format "%-28s %8.1f" "latency $pin" $latency]
    set chain {}
    set driver [driver_of [[[ord::get_db_block] findITerm $pin] getNet]]
    while {$driver ne "" && [[$driver getMaster] getType] eq "CORE"} {
      set chain [linsert $chain 0 $driver]
      set input [lindex [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == input"] 0]
      set driver [driver_of [[[ord::get_db_block] findITerm [get_full_name $input]] getNet]]
    }
    lappend chains $chain
  }
  set shared {}
  foreach inst [lindex $chains 0] {
    set everywhere 1
    foreach chain $chains {
      if {[lsearch -exact $chain $inst] < 0} {
        set everywhere 0
      }
    }
    if {$everywhere} {
      set shared $inst
    }
  }
  set split 0.0
  if {$shared ne ""} {
    set output [lindex [get_pins -of_objects [get_cells [$shared getName]] -filter "direction == output"] 0]
    set split [get_property $output arrival_max_rise]
  }
  puts $report [format "%-28s %8.1f" branch_mismatch [expr {$latest - $earliest}]]
  puts $report [format "%-28s %8.1f" unshared_latency [expr {$latest - $split}]]

  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [get_pins [$inst getName]/CLK]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1 && [get_full_name $clocks] eq $name} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-28s %8d" "registers $name" [llength $arrivals]]
    puts $report [format "%-28s %8.1f %8.1f %8.1f" "latency $name min mean max" \
      [lindex $arrivals 0] $mean [lindex $arrivals end]]
  }
  close $report
  report_clock_latency -include_internal_latency >> $file_name
}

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

# The via stacks from M5 and from the partitions' M6 pins would take the
# width of the 1.6 um M8 and M9 straps on M6 and M7, whose metal may be at most
# 0.64 um wide, so their cut arrays are kept to five rows and columns.
#
# The partition grid's connection from the M6 pins to M9 claims M7 and M8
# over each partition, so the M8 straps reach the channels' cells only where
# an M9 strap crosses the channel. With fixed pitches some channels got no M9
# strap, and their cells hung on M5 straps from the north strip (revision B:
# 18% drop). The M5 and M9 straps therefore repeat with the partition pitch:
# each takes a whole number of pairs per pitch, and one pair stands at the
# centre of every channel (pdn.tcl derives the offsets from the placed
# partitions). The finer M5 pitch also shortens the rail runs in the north
# strip, where revision A's drop peaked.
set rail_width        0.018
set strap_m5          {width 0.12  spacing 0.072}
set strap_m8          {width 1.6   spacing 1.0   pitch 12.0 offset 2.0}
set strap_m9          {width 1.6   spacing 1.0}
set pairs_per_pitch   {M5 16 M9 8}
set stack_cuts        5
set grid_pin_layer    M9
set upper_cut_pitch   0.114

# The kit's wide-power via rules set V6 cuts 34 nm apart, against a spacing
# rule of 45 nm.
set pdn_dont_use_vias {.*widePWR.*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustment  0.10
set place_density     0.60

# The regions of placement bound each unit's spread, and the placer's
# inflation of cells for routability overfilled them: revision B's placement
# read 2,239 tracks of global-route overflow with it and 85 without.
set routability_driven 0

# Extraction reads the long channel nets much slower than the estimates that
# repair goes by (runs/brx_grant_push.rst), so the repair after placement cuts
# them shorter and keeps a margin on slew and load. The same margins on the
# global routes added 7,798 buffers, and detailed routing then left 8,086
# violations (runs/brx_route_repair.rst).
set repair_wire_length 80
set repair_slew_margin 40
set repair_cap_margin  20
set scan_band_height  4.0

# Partition pins whose drivers are placed beside them, this far north
set carried_pins      burst_*
set carried_offset    1.0

# Regions of global placement by data flow. A lane and a grant queue are
# found by their generate index, a burst register by its bit of a per-port
# vector over its width, and the grant unit's flattened logic by its
# neighbours: it joins a queue's region when at least this share of the
# cells on its nets of low fanout belong to that queue.
set lane_density      0.60
set region_density    0.40
set region_patterns {
  {^u_packer\.gen_lane\[(\d)\]\.}   lane
  {^u_grant\.gen_queue\[(\d)\]\.}   queue
}
set region_port_vectors {
  u_grant.burst_length 16
  u_grant.burst_onu    8
  u_grant.burst_start  1
  u_grant.flush_part   3
  u_grant.start_match  1
}
set queue_anchor_pins burst_*
set follower_pattern  {^u_grant\._}
set follower_regions  queue*
set follower_fanout   16
set follower_share    0.5
set follower_passes   3

# The south channel is left to the ADC buses and revision B's jogs.
set south_keepout     1

# Spare groups stay this far from the gcells that the last release's global
# route found full, most of them in the north strip at x = 290 to 360 um
set spare_plan        $flow_dir/spares.txt
set full_gcells       $flow_dir/brx/full_gcells_$revision.txt
set spare_clearance   2.0

# Clock of each of the top's own chains, which take the scan ports that no
# partition uses, in bus order. Ten chains on clk keep each within the
# partition's longest chain.
set chain_clocks      {clk clk clk ring_clk clk clk clk clk clk clk clk}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_root_buffer   BUFx24_ASAP7_75t_L
set cts_buffers       {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_max_skew      40

# Largest span of a leaf cluster of the tree
set cts_cluster_diameter 50

# Each partition's clock pin is brought to the latest of them within this
# tolerance, by one buffer in front of the pin or a new size of its driver.
set branch_tolerance  4
set balance_cells     {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                       BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                       BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
# Leaves of the top's tree that the ECO stage moves: those more than this
# from the median leaf on the extraction
set leaf_window       8.0
set leaf_clock        clk
set setup_margin      0.0
set hold_margin       5.0

# Hold buffers that the clock stage may add, as a share of the top's cells.
# It adds 260 in revision A, 0.7% of the cells.
set hold_buffer_percent 2

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_bottom      M2
set route_top         M7

# A few hundred tracks of overflow stay after placement, at the mouths of the
# channels, so global routing goes on with them and leaves them to the
# detailed router, within a time limit of 2400 s. Both revisions' routes close
# far inside it on eight threads. A route that stopped on the clock would
# differ from run to run with the machine's load.
set allow_overflow    1
set route_time_limit  2400

# Repair against the global routes; with heavy overflow their detours are
# worthless, and repair is then left to the ECO stage's extracted wires.
set repair_at_global_route 1

set fill_cells        {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set extraction_rules  $platform_dir/rcx_patterns.rules
set eco_setup_margin  0.0
set eco_time_limit    2400
set shift_sdc_file    [env_or SDC_SHIFT constraints/brx_shift.sdc]
