# ----------------------------------------------------------------------------
# eco.tcl : brx repair on extracted wires, route.odb to eco.odb
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set timing_corners {slow fast}
use_partition_views
open_stage route
apply_layout_hooks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so extraction would leave
# every via out. Each cut layer takes the resistance of the platform's
# settings, which are in kilohms, the libraries' unit.
set channel [open $platform_dir/setRC.tcl]
set rc_text [read $channel]
close $channel
set via_count 0
foreach {line via kilohms} [regexp -all -inline -line \
    {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $rc_text] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr via_count
}
if {$via_count == 0} {
  error "eco: no via resistance in $platform_dir/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
set signoff_setup_margin 10.0
set repair_slew_limit    240
set repair_cap_limit     30
set port_buffer_cell     BUFx4_ASAP7_75t_R

# A route that has not closed has shorts, which stop the extraction unless
# the overflow is accepted.
set extract_options [list -ext_model_file $extraction_rules]
if {$allow_overflow} {
  lappend extract_options -allow_connection_faults
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Sign-off holds the scan enable's nets to the slew limit, and the shift mode
# times the paths from the scan inputs, which the functional SDC leaves out.
# The repair sees both with scan_en free and those paths timed for hold. Their
# setup budget is the shift clock's, and timed on the functional clock they
# read -3.3 ns, so their false path stays for setup.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
set_false_path -setup -from [get_ports scan_in*]

# Every input that switches meets a buffer of its own, which the placement's
# repairs took out of grant_valid.
remove_fillers
set port_buffers 0
foreach port [get_ports -quiet * -filter "direction == input"] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || [get_property $port is_clock]} {
    continue
  }
  set loads [signal_loads $net]
  if {[llength $loads] == 0} {
    continue
  }
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [regexp {^BUF} [$first_master getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name input_buffer
  puts "eco: buffer for [get_full_name $port]"
  incr port_buffers
}
if {$port_buffers > 0} {
  detailed_placement
}

# ----------------------------------------------------------------------------
# Clock balance on the extraction
# ----------------------------------------------------------------------------

# The clock stage brings the partition pins within 4 ps of each other on the
# estimates, and the router's extraction spread them by 8 to 15 ps (layouts
# of commit 415bf34). Each early pin gets the difference, by a buffer in front
# of it or a new size of its driver chosen on the estimates, and the routed
# repair below routes them.
extract_parasitics {*}$extract_options
write_spef $out_dir/eco_branches.spef
read_spef $out_dir/eco_branches.spef
set extracted [dict create]
foreach pin [partition_clock_pins] {
  dict set extracted $pin [get_property [get_pins $pin] arrival_max_rise]
}
set leaf_arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne $leaf_clock} {
    continue
  }
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  dict lappend leaf_arrivals [$driver getName] [get_property $pin arrival_max_rise]
}
set leaf_means {}
dict for {driver arrivals} $leaf_arrivals {
  lappend leaf_means [list $driver [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
set leaf_means [lsort -real -index 1 $leaf_means]
set latest [lindex [lsort -real [dict values $extracted]] end]
dict for {pin latency} $extracted {
  set needed [expr {$latest - $latency}]
  puts [format "eco: %-14s %7.1f ps extracted, %5.1f ps early" $pin $latency $needed]
  if {$needed > $branch_tolerance} {
    balance_pin $pin [expr {[pin_latency $pin] + $needed}]
  }
}

# The top's registers spread further on the extraction than on the estimates
# that the tree was built on, and their earliest and latest leaves set the
# block's skew (own clock check of the layouts of commit 415bf34 and after).
# Each leaf more than leaf_window from the median leaf is moved toward it.
set leaf_median [lindex $leaf_means [expr {[llength $leaf_means] / 2}] 1]
set moved 0
foreach entry $leaf_means {
  lassign $entry driver mean
  set needed 0.0
  if {$mean < $leaf_median - $leaf_window} {
    set needed [expr {$leaf_median - $leaf_window - $mean}]
  } elseif {$mean > $leaf_median + $leaf_window} {
    set needed [expr {$leaf_median + $leaf_window - $mean}]
  }
  if {$needed == 0.0} {
    continue
  }
  set move [tune_leaf $driver $needed]
  puts [format "eco: leaf %-48s %7.1f ps, %+5.1f ps, %s" $driver $mean $needed $move]
  incr moved
}
puts "eco: [llength $leaf_means] leaves, median [format %.1f $leaf_median] ps, $moved moved"
detailed_placement

# Extraction reads the channel nets far slower than the global routes did, so
# the route is repaired in rounds on extracted wires, each routed again. The
# first pass has no setup margin, since 10 ps at once brought router
# violations that undid every round. The second keeps a round only where it
# gains, and leaves sign-off's extraction, which read setup 10 ps below the
# router's, that margin.
source [file join [file dirname $flow_dir] tools layout_repair.tcl]
layout_routed_repair_hook $extract_options $eco_setup_margin $hold_margin $eco_time_limit
layout_routed_repair_hook $extract_options $signoff_setup_margin $hold_margin $eco_time_limit

# The router's timer reads the slew at the end of a long resistive net at 70
# to 75% of sign-off's (250 ps against 342 ps on 190 um of wire from a
# CKINVDCx20), so a last pass aims 80 ps below the limit of 320 ps. Asked of
# the first pass, that aim undid every round. On a resistive net it reads
# only the driver's slew: 152 ps where sign-off read 334 ps at the far end of
# 70 um in revision B's east channel (4.1 kohm, 35 fF on an INVx2). The last
# pass therefore also holds every net to 30 fF, two thirds of the library's
# limit. Sign-off's setup slack fell from 51.1 to 36.6 ps (A) and from 87.1 to
# 36.3 ps (B) with it.
set_max_transition $repair_slew_limit [current_design]
set_max_capacitance $repair_cap_limit [current_design]
layout_routed_repair_hook $extract_options $signoff_setup_margin $hold_margin $eco_time_limit

filler_placement [in_every_flavor $fill_cells]
global_connect
check_placement

# Saved before extraction, which drops the router's patches
save_stage eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics {*}$extract_options
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_clock_report $out_dir/eco_clock_tree.rpt [partition_clock_pins]
