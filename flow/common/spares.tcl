# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups placed by unit
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

# Returns a dict with mixes (name -> {master count ...}), tie, tie_fanout,
# reach and units ({name mix rate clock pattern} of this level)
proc read_spare_plan {file_name level} {
  set plan [dict create mixes {} units {} tie "" reach ""]
  set handle [open $file_name]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      mix {
        dict set plan mixes [lindex $fields 1] \
          [concat [expr {[dict exists $plan mixes [lindex $fields 1]]
                         ? [dict get $plan mixes [lindex $fields 1]] : {}}] [lrange $fields 2 end]]
      }
      tie {
        dict set plan tie [lindex $fields 1]
        dict set plan tie_fanout [lindex $fields 2]
      }
      reach {
        if {[lindex $fields 1] eq $level} {
          dict set plan reach [lindex $fields 2]
        }
      }
      unit {
        if {[lindex $fields 1] eq $level} {
          dict lappend plan units [lrange $fields 2 6]
        }
      }
      default {
        error "spares: line not understood: $line"
      }
    }
  }
  close $handle
  if {[dict get $plan reach] eq "" || [llength [dict get $plan units]] == 0} {
    error "spares: no reach or no unit for $level in $file_name"
  }
  return $plan
}

proc mix_size {plan mix} {
  set size 0
  foreach {master count} [dict get $plan mixes $mix] {
    incr size $count
  }
  return $size
}

# ----------------------------------------------------------------------------
# Units by query
# ----------------------------------------------------------------------------

# Cells and functional register locations of each unit, the copies of an
# indexed pattern apart: unit -> {mix rate clock cells registers {{x y} ...}}
proc spare_unit_members {plan} {
  set found [dict create]
  set units [dict get $plan units]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }

    # Buffers that timing-driven placement added are not the unit's logic
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(rebuffer|load_slew|max_length|split|wire)\d+$} $name]} {
      continue
    }
    foreach unit $units {
      lassign $unit unit_name mix rate clock pattern
      if {![regexp $pattern $name -> index]} {
        continue
      }
      if {[info exists index] && $index ne ""} {
        set unit_name $unit_name$index
      }
      unset -nocomplain index
      if {![dict exists $found $unit_name]} {
        dict set found $unit_name [dict create mix $mix rate $rate clock $clock cells 0 registers {}]
      }
      dict set found $unit_name cells [expr {[dict get $found $unit_name cells] + 1}]
      if {[string match SDF* [$master getName]]} {
        lassign [$inst getLocation] x y
        dict set found $unit_name registers \
          [linsert [dict get $found $unit_name registers] end [list [um $x] [um $y]]]
      }
      break
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc inside_any {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box llx lly urx ury
    if {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury} {
      return 1
    }
  }
  return 0
}

# Farthest-point seeds, then Lloyd's iterations. Each site is the register
# nearest its cluster's centre, outside the keep-out boxes, so that a group
# lands among the unit's own cells.
proc group_sites {points count keepout} {
  set mean_x 0.0
  set mean_y 0.0
  foreach point $points {
    set mean_x [expr {$mean_x + [lindex $point 0]}]
    set mean_y [expr {$mean_y + [lindex $point 1]}]
  }
  set mean [list [expr {$mean_x / [llength $points]}] [expr {$mean_y / [llength $points]}]]
  set centres [list [nearest_point $points $mean {}]]
  while {[llength $centres] < $count} {
    set farthest ""
    set far_distance -1.0
    foreach point $points {
      set near [distance $point [nearest_point $centres $point {}]]
      if {$near > $far_distance} {
        set far_distance $near
        set farthest $point
      }
    }
    lappend centres $farthest
  }

  for {set pass 0} {$pass < 20} {incr pass} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      set best [nearest_index $centres $point]
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr n]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy n
      lappend moved [expr {$n > 0 ? [list [expr {$sx / $n}] [expr {$sy / $n}]] : $centre}]
    }
    set centres $moved
  }

  set sites {}
  foreach centre $centres {
    lappend sites [nearest_point $points $centre $keepout]
  }
  return $sites
}

proc nearest_index {points target} {
  set best 0
  set best_distance 1e30
  set index 0
  foreach point $points {
    set d [distance $point $target]
    if {$d < $best_distance} {
      set best_distance $d
      set best $index
    }
    incr index
  }
  return $best
}

proc nearest_point {points target keepout} {
  set best ""
  set best_distance 1e30
  foreach point $points {
    if {[inside_any $point $keepout]} {
      continue
    }
    set d [distance $point $target]
    if {$d < $best_distance} {
      set best_distance $d
      set best $point
    }
  }
  if {$best eq ""} {
    error "spares: every register near $target lies in a keep-out box"
  }
  return $best
}

proc worst_reach {points sites} {
  set worst 0.0
  foreach point $points {
    set worst [expr {max($worst, [distance $point [nearest_point $sites $point {}]])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Inputs go to the group's tie cells, each cell's inputs to one tie, and a
# register's clock to its unit's root clock net until the clock stage hangs
# it on the nearest leaf. Gates and ties are kept from repair and resizing;
# registers stay free, since the tree builder stops at a dont_touch
# register.
proc make_spare_group {plan group mix site clock_net} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  lassign $site x y
  set made   {}
  set lows   {}
  set fanout [dict get $plan tie_fanout]
  set used   $fanout

  foreach {master_name count} [dict get $plan mixes $mix] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set short [lindex [split $master_name _] 0]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${group}_${short}_$k]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if {$used + [llength $inputs] > $fanout} {
        set tie_index [llength $lows]
        set tie [odb::dbInst_create $block [$db findMaster [dict get $plan tie]] ${group}_tie_$tie_index]
        set low [odb::dbNet_create $block ${group}_low_$tie_index]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $low
          }
        }
        lappend lows $low
        lappend made $tie
        set used 0
      }
      foreach iterm $inputs {
        $iterm connect [lindex $lows end]
      }
      incr used [llength $inputs]
      lappend made $inst
    }
  }

  foreach inst $made {
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    if {![string match DFF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach low $lows {
    $low setDoNotTouch 1
  }
  return $made
}

# Units whose groups serve each other's registers: the same mix and clock
proc unit_kind {members unit} {
  return [dict get $members $unit mix]/[dict get $members $unit clock]
}

# Places each unit's groups and writes the plan's report. A unit first gets
# the groups that its share of spare cells asks for, on its own registers.
# While a register lies beyond the reach of every group of its unit's mix and
# clock, its unit gets one group more.
proc insert_spares {plan_file level keepout report_file} {
  set plan  [read_spare_plan $plan_file $level]
  set reach [dict get $plan reach]
  set block [ord::get_db_block]

  set members [spare_unit_members $plan]
  set units   [lsort -dictionary [dict keys $members]]
  set counts  [dict create]
  set share   [dict create]
  set sites   [dict create]
  foreach unit $units {
    set points [dict get $members $unit registers]
    if {[llength $points] == 0} {
      error "spares: unit $unit has no functional register"
    }
    set size  [mix_size $plan [dict get $members $unit mix]]
    set count [expr {max(1, int(ceil([dict get $members $unit cells] * [dict get $members $unit rate] / 100.0 / $size)))}]
    dict set share  $unit $count
    dict set counts $unit $count
    dict set sites  $unit [group_sites $points $count $keepout]
  }

  while {1} {
    set kind_sites [dict create]
    foreach unit $units {
      dict lappend kind_sites [unit_kind $members $unit] {*}[dict get $sites $unit]
    }
    set worst_unit ""
    set worst 0.0
    foreach unit $units {
      set far [worst_reach [dict get $members $unit registers] \
                 [dict get $kind_sites [unit_kind $members $unit]]]
      dict set reached $unit $far
      if {$far > $worst} {
        set worst $far
        set worst_unit $unit
      }
    }
    if {$worst <= $reach} {
      break
    }
    set count [expr {[dict get $counts $worst_unit] + 1}]
    if {$count > [llength [dict get $members $worst_unit registers]]} {
      puts "spares: unit $worst_unit stays $worst um from its nearest group"
      break
    }
    dict set counts $worst_unit $count
    dict set sites $worst_unit [group_sites [dict get $members $worst_unit registers] $count $keepout]
  }

  set lines {}
  set total_cells 0
  set total_groups 0
  foreach unit $units {
    set mix [dict get $members $unit mix]
    set clock_net [[$block findBTerm [dict get $members $unit clock]] getNet]
    set index 0
    foreach site [dict get $sites $unit] {
      set group spare_${unit}_$index
      set made [make_spare_group $plan $group $mix $site $clock_net]
      incr total_cells [llength $made]
      lappend lines [format "group %-28s %-14s %-9s %-9s %9.3f %9.3f %3d" $group $unit $mix \
                       [dict get $members $unit clock] {*}$site [llength $made]]
      incr index
    }
    incr total_groups $index
    lappend lines [format "unit  %-14s %-9s cells %6d registers %5d groups %2d (%d by share) reach %6.1f um of %.1f" \
                     $unit $mix [dict get $members $unit cells] [llength [dict get $members $unit registers]] \
                     $index [dict get $share $unit] [dict get $reached $unit] $reach]
  }

  set report [open $report_file w]
  puts $report [join $lines \n]
  puts $report [format "total groups %d cells %d" $total_groups $total_cells]
  close $report
  puts "spares: $total_groups groups, $total_cells cells"
}

# ----------------------------------------------------------------------------
# Clock of the spare registers
# ----------------------------------------------------------------------------

# Spare registers leave the root clock net for the tree build, so that no
# leaf buffer is built for spares alone, and join the nearest leaf of their
# clock after it.
proc detach_spare_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    lappend detached [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
  return $detached
}

proc attach_spare_clocks {detached} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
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
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    $iterm connect $best
  }
  puts "spares: [llength $detached] spare registers on the nearest leaf of their clock"
}
