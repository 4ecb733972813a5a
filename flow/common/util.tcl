# ----------------------------------------------------------------------------
# util.tcl : helpers shared by the stage scripts
# ----------------------------------------------------------------------------

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------

proc open_stage {stage} {
  read_kit_timing
  read_db $::out_dir/$stage.odb
  read_sdc $::sdc_file
  set_kit_wire_values
}

# Every stage leaves a DEF beside its database, because other tools read DEF only.
proc save_stage {stage} {
  file mkdir $::out_dir
  write_db  $::out_dir/$stage.odb
  write_def $::out_dir/$stage.def
  puts "saved $stage in $::out_dir"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Ports in bus order for each pattern in turn
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $total
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Places ports in order along one die edge, from start (um along the edge) at a
# fixed step, on the layer set for that edge.
proc place_pin_row {ports edge start step} {
  lassign [ord::get_die_area] llx lly urx ury
  set offset $start
  foreach port $ports {
    switch $edge {
      south { set location [list $offset $lly] }
      north { set location [list $offset $ury] }
      west  { set location [list $llx $offset] }
      east  { set location [list $urx $offset] }
    }
    place_pin -pin_name $port -layer $::pin_layer($edge) -location $location \
      -force_to_die_boundary
    set offset [expr {$offset + $step}]
  }
  return $offset
}

proc report_value {file_name key} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
    error "no $key in $file_name"
  }
  return $value
}

proc row_length {ports step} {
  return [expr {([llength $ports] - 1) * $step}]
}

# A settings dict {width 0.12 pitch 5.4} as command options
proc options_of {settings} {
  set options {}
  dict for {key value} $settings {
    lappend options -$key $value
  }
  return $options
}

proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose] > 0} {
    error "ports without a place in the pin plan: [lsort -dictionary $loose]"
  }
}

proc lef_macro_size {lef_file macro} {
  set text [read [set channel [open $lef_file]]]
  close $channel
  if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)" $text -> width height]} {
    error "no size of $macro in $lef_file"
  }
  return [list $width $height]
}

# The instance of master that drives or loads the net of port
proc inst_on_port {port master} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      return [$iterm getInst]
    }
  }
  error "no $master on port $port"
}

# Port name, edge, centre and layer of every placed pin, one a line
proc write_pin_plan {file_name} {
  lassign [ord::get_die_area] llx lly urx ury
  set plan [open $file_name w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [lindex [lsort -real -index 1 [list \
      [list west [expr {abs($x - $llx)}]] [list east [expr {abs($x - $urx)}]] \
      [list south [expr {abs($y - $lly)}]] [list north [expr {abs($y - $ury)}]]]] 0 0]
    puts $plan [format "%-24s %-6s %10.3f %10.3f  %s" [$bterm getName] $edge $x $y \
      [[$box getTechLayer] getName]]
  }
  close $plan
}

proc read_pin_plan {file_name} {
  set plan {}
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 5} {
      lappend plan $line
    }
  }
  close $channel
  return $plan
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock pins of the given instances, each as {iterm net}, taken off their nets
proc detach_clock_pins {insts} {
  set detached {}
  foreach inst $insts {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin is_clock]} {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  return $detached
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master in $::cts_buffers || $master eq $::cts_root_buffer}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Net at the root of the tree buffers in front of inst
proc clock_root_net {inst} {
  set net [[$inst findITerm A] getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [is_tree_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $net
}

# Gives each detached pin a buffer of its own, a twin of the nearest tree
# buffer that drives flops of the same clock and fed from that buffer's input,
# so the macro is clocked like its neighbours. An SRAM clock pin loads 25 fF,
# which on a shared leaf net slowed the clock edge of every flop there.
proc attach_to_register_tree {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [list $inst $net [clock_root_net $inst]]
        break
      }
    }
  }
  set count 0
  foreach entry $detached {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf inst net leaf_root
      lassign [$inst getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$leaf_root eq $root && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      $iterm connect $root
      continue
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$count]
    set output [odb::dbNet_create $block clknet_macro_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
}
