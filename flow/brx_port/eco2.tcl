# ----------------------------------------------------------------------------
# eco2.tcl : brx_port ECO 2 on the released layout, spares and wiring only
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/eco.tcl
set_thread_count $threads
set eco_name eco2

set base_db    [env_or BASE_DB build/brx_port/eco.odb]
set cones_file [env_or CONES   build/eco2/cones.txt]

set timing_corners {slow fast}
foreach corner $timing_corners {
  foreach lib [kit_libs $corner] {
    read_liberty $lib
  }
}
read_db $base_db
set_kit_wire_values

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The fix lies inside the carrier, within the plan's reach of its registers,
# so its new nets route on M2 and M3 alone. Vias land on the cells' M1 pins.
# Nets that gain a load keep their wires on every layer and take a branch on
# these two.
set eco_layers       M2-M3
set eco_bottom       M2
set eco_top          M3

# A soft bit's fix, d0 | d3 & !(d1 | d2), takes one of two sets of cells
# from one carrier group: a NOR2 and an AO22, or, since a datapath group has
# one of each, an INV, a NAND2 used as an inverter, an OR2 and an OAI21
set fix_recipes {
  {NOR2x1 AO22x1}
  {INVx1 NAND2x1 OR2x2 OAI21x1}
}
set spare_reach      25.0

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Only bit 0 of each soft bit (cr_soft[0] for the in-phase rail, cr_soft[4]
# for the quadrature rail) changes
set changed {}
foreach point [read_changed_points $cones_file {^u_carrier\.cr_soft\[(\d)\]\$\S*/D$}] {
  lappend changed [lindex $point 0]
}
if {[lsort -integer $changed] ne {0 4}} {
  error "eco2: changed soft bits [lsort -integer $changed], where the fix covers 0 and 4"
}

proc soft_register {bit} {
  set name [db_name "u_carrier.cr_soft\[$bit\]\$_DFF_P_"]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no register $name"
  }
  if {![string match SDF* [[$inst getMaster] getName]] || [$inst findITerm SI] eq "NULL"} {
    error "eco2: $name is not a scan register"
  }
  return $inst
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set used {}
set report [open $out_dir/eco2_spares.txt w]
puts $report [format "%-5s %-18s %-28s %-8s %9s %9s %9s  %s" \
  bit group cell kind x_um y_um distance net]

foreach bit [lsort -integer $changed] {
  # The D pins carry the next state of bits 3:0 of the soft bit, which bit 0
  # now ORs with bits 3:1 being 100: d0 | d3 & !(d1 | d2)
  set registers [lmap offset {0 1 2 3} { soft_register [expr {$bit + $offset}] }]
  set next [lmap register $registers { [$register findITerm D] getNet }]
  lassign $next d0 d1 d2 d3
  set d0_loads [input_pins $d0]
  if {[llength $d0_loads] != 1} {
    error "eco2: bit $bit, [$d0 getName] drives [llength $d0_loads] pins, not the register's D alone"
  }

  # The nearest carrier group that holds either set free, by the sum of its
  # distances to the four registers, the first set where both fit alike
  set best_group {}
  set best_cost 1e30
  foreach recipe $fix_recipes {
    dict for {group cells} [spare_groups spare_carrier $recipe] {
      set cost 0.0
      foreach register $registers {
        set cost [expr {$cost + [manhattan [group_center $cells] [inst_center $register]]}]
      }
      if {$cost < $best_cost} {
        set best_group $group
        set best_cells $cells
        set best_recipe $recipe
        set best_cost $cost
      }
    }
  }
  if {$best_group eq ""} {
    error "eco2: bit $bit, no carrier group holds a free set of cells for the fix"
  }
  set cells $best_cells
  set center [group_center $cells]
  set reach 0.0
  foreach register $registers {
    set reach [expr {max($reach, [manhattan [inst_center $register] $center])}]
  }
  puts [format "eco2: bit %d takes %s from group %s, %.1f um from the changed register, %.1f um from the farthest it reads" \
    $bit $best_recipe $best_group [manhattan [inst_center [lindex $registers 0]] $center] $reach]
  if {$reach > $spare_reach} {
    puts "eco2: bit $bit, group $best_group lies [format %.1f $reach] um from a register of the fix, beyond the plan's $spare_reach um"
  }

  set name "eco2_soft$bit"
  if {$best_recipe eq [lindex $fix_recipes 0]} {
    set nor_cell [dict get $cells NOR2x1]
    set ao_cell  [dict get $cells AO22x1]

    set low [drive_new_net $nor_cell ${name}_low]
    take_input $nor_cell A $d1
    take_input $nor_cell B $d2

    set new_d0 [drive_new_net $ao_cell ${name}_d]
    move_loads $d0_loads $d0 $new_d0
    take_input $ao_cell A1 $d3
    take_input $ao_cell A2 $low
    take_input $ao_cell B1 $d0
    take_input $ao_cell B2 $d0
    set lane_used [list $nor_cell $ao_cell]
  } else {
    set inv_cell  [dict get $cells INVx1]
    set nand_cell [dict get $cells NAND2x1]
    set or_cell   [dict get $cells OR2x2]
    set oai_cell  [dict get $cells OAI21x1]

    set d3_n [drive_new_net $inv_cell ${name}_d3_n]
    take_input $inv_cell A $d3
    set d0_n [drive_new_net $nand_cell ${name}_d0_n]
    take_input $nand_cell A $d0
    take_input $nand_cell B $d0
    set high [drive_new_net $or_cell ${name}_high]
    take_input $or_cell A $d1
    take_input $or_cell B $d2

    set new_d0 [drive_new_net $oai_cell ${name}_d]
    move_loads $d0_loads $d0 $new_d0
    take_input $oai_cell A1 $d3_n
    take_input $oai_cell A2 $high
    take_input $oai_cell B $d0_n
    set lane_used [list $inv_cell $nand_cell $or_cell $oai_cell]
  }

  foreach inst $lane_used {
    set kind [lindex [split [[$inst getMaster] getName] _] 0]
    lassign [inst_center $inst] x y
    puts $report [format "%-5s %-18s %-28s %-8s %9.3f %9.3f %9.1f  %s" \
      $bit $best_group [$inst getName] $kind $x $y $reach [[driven_net $inst] getName]]
    lappend used [$inst getName]
  }
}
close $report

# Nets that only gained loads keep their wires. The rest are routed anew: new
# nets, the old next states of bit 0, which lost the register's D pin, and
# the groups' tie nets, which lost the inputs taken.
set branched {}
dict for {name net} $extended {
  if {![dict exists $touched $name]} {
    dict set branched $name $net
  }
}
set changed_nets [write_changes]
set channel [open $out_dir/eco2_routing.txt w]
foreach name $changed_nets {
  if {[dict exists $branched $name]} {
    puts $channel "$name branch gains loads, keeps its wires"
  } elseif {[string match eco2_* $name]} {
    puts $channel "$name new"
  } elseif {[string match spare_*_low_* $name]} {
    puts $channel "$name anew tie net, lost the inputs that the fix took"
  } else {
    puts $channel "$name anew lost its register's D pin to the fix"
  }
}
close $channel
puts "eco2: [llength $used] spare cells used, [expr {[dict size $touched]}] nets routed anew,\
  [dict size $branched] nets branched, [llength $changed_nets] nets changed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set held [hold_other_nets]
dict for {name net} $branched {
  set new_pins {}
  foreach move $moves {
    lassign $move pin old new
    if {$new eq $name} {
      lassign [split $pin /] inst_name pin_name
      lappend new_pins [[$block findInst $inst_name] findITerm $pin_name]
    }
  }
  open_branch $net $new_pins $eco_bottom $eco_top
}

set_routing_layers -signal $eco_layers -clock $clock_layers
global_route -congestion_report_file $out_dir/eco2_congestion.rpt -allow_congestion
detailed_route -bottom_routing_layer $eco_bottom -top_routing_layer $eco_top \
  -output_drc $out_dir/eco2_drc.rpt

foreach branch $branches {
  join_branch $branch
}
release_held_nets $held
global_connect
if {[check_wiring $out_dir/eco2_check_drc.rpt] > 0} {
  error "eco2: the joined wiring breaks the router's rules, see $out_dir/eco2_check_drc.rpt"
}

save_stage eco2

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out_dir/eco2.spef
read_spef -name routed $out_dir/eco2.spef

set ::clock_tree_built 1
foreach {mode file} [list func $sdc_file shift $shift_sdc_file] {
  set_mode $mode
  read_sdc $file
  set_propagated_clock [all_clocks]
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [kit_libs $corner] -spef routed
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach inst $used {
  report_checks -through [get_pins $inst/Y] -path_delay max -format end
  report_checks -through [get_pins $inst/Y] -path_delay min -format end
}

# A net that gains a load also slows its other paths, such as the sign's
# into the carrier loop's error
dict for {name net} $branched {
  set driver [driver_of $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    }
  }
  puts "eco2: paths through $name, which gained a load"
  report_checks -through $pin -path_delay max -group_path_count 3 -format end
  report_checks -through $pin -path_delay min -group_path_count 3 -format end
}
