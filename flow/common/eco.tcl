# ----------------------------------------------------------------------------
# eco.tcl : procedures of the metal-only ECO stages
# ----------------------------------------------------------------------------

# A stage sets ::eco_name (its messages and report files) and ::out_dir
# before it calls these.

# ----------------------------------------------------------------------------
# Changed points
# ----------------------------------------------------------------------------

# The comparison of the base and patched synthesis lists the points whose
# next state changed. Each must match the pattern of the stage's fix, whose
# groups are returned, one list a point.
proc read_changed_points {cones_file pattern} {
  set points {}
  set channel [open $cones_file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^changed (\S+) (\S+)} $line -> kind point]} {
      if {[regexp {^only_} $line]} {
        error "$::eco_name: $line, which no fix here covers"
      }
      continue
    }
    set groups [regexp -inline $pattern $point]
    if {[llength $groups] == 0} {
      error "$::eco_name: changed point $point has no fix here"
    }
    lappend points [lrange $groups 1 end]
  }
  close $channel
  if {[llength $points] == 0} {
    error "$::eco_name: $cones_file lists no changed point"
  }
  return $points
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The database keeps the brackets of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# The net and its copies through buffers, and through inverter pairs when
# polarity is asked for: {net parity} pairs, parity 0 for the same value
proc net_copies {net {through_inverters 0}} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current parity
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    lappend found $entry
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set next_parity -1
      if {[is_buffer $inst]} {
        set next_parity $parity
      } elseif {$through_inverters && [is_inverter $inst]} {
        set next_parity [expr {1 - $parity}]
      }
      if {$next_parity < 0} {
        continue
      }
      set output [driven_net $inst]
      if {$output ne "NULL"} {
        lappend queue [list $output $next_parity]
      }
    }
  }
  return $found
}

# Names of a net's copies through buffers and inverters of one parity
proc copies_of_parity {net parity} {
  set names {}
  foreach entry [net_copies $net 1] {
    if {[lindex $entry 1] == $parity} {
      lappend names [[lindex $entry 0] getName]
    }
  }
  return $names
}

# Nets of the logic in front of a pin's net, up to registers and blocks
proc cone_nets {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack] > 0} {
    set stack [lassign $stack current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    lappend found $current
    set driver [driver_of $current]
    if {$driver eq "" || [regexp {^(SDF|DFF|ICG|brx_port)} [[$driver getMaster] getName]]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Distances along x and y, in um, as wires run
proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_distance {net point} {
  set best 1e30
  foreach iterm [$net getITerms] {
    set best [expr {min($best, [manhattan [inst_center [$iterm getInst]] $point])}]
  }
  return $best
}

# Highest routing level of a net's wires, 0 for none
proc top_wire_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# A spare is free while every input sits on its group's tie net and its
# output drives nothing
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_low_* [[$iterm getNet] getName]]} {
      return 0
    }
  }
  return 1
}

# Groups whose names match the prefix pattern and that hold a free cell of
# every kind asked for, each with its cells by kind (a second cell of a kind
# as KIND#2)
proc spare_groups {prefix kinds} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {![regexp "^(${prefix}_\\d+)_(\[A-Za-z0-9\]+)_\\d+\$" [$inst getName] -> group kind]} {
      continue
    }
    if {[spare_is_free $inst]} {
      dict lappend groups $group $kind $inst
    }
  }
  set usable {}
  dict for {group members} $groups {
    set cells {}
    foreach {kind inst} $members {
      if {[lsearch -exact $kinds $kind] < 0} {
        continue
      }
      if {![dict exists $cells $kind]} {
        dict set cells $kind $inst
      } elseif {![dict exists $cells $kind#2]} {
        dict set cells $kind#2 $inst
      }
    }
    if {[llength [lsearch -all -inline -not [dict keys $cells] *#2]] == [llength $kinds]} {
      dict set usable $group $cells
    }
  }
  return $usable
}

proc group_center {cells} {
  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} $cells {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [dict size $cells]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

set ::touched  {}
set ::extended {}
set ::moves    {}

# Every pin that the fix moves, as INSTANCE/PIN OLD_NET NEW_NET
proc log_move {iterm old new} {
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  lappend ::moves [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $old_name [$new getName]]
}

# A touched net is routed again from nothing
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# A net that only gains loads keeps its wires
proc extend {net} {
  dict set ::extended [$net getName] $net
}

# A used spare stays dont_touch, like its tie net, once its pins are moved
proc take_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  log_move $iterm $old $net
  extend $net
}

proc drive_new_net {inst name} {
  set net [odb::dbNet_create $::block $name]
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  log_move [$inst findITerm Y] NULL $net
  touch $net
  return $net
}

proc move_loads {loads from to} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $to
    log_move $iterm $from $to
  }
  touch $from
  touch $to
}

# Destroys the touched nets' wires, writes the pins moved and the nets
# changed, and returns the changed nets' names
proc write_changes {} {
  foreach {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set channel [open $::out_dir/$::eco_name\_changes.txt w]
  foreach move $::moves {
    puts $channel [join $move " "]
  }
  close $channel
  set changed_nets [lsort -unique [concat [dict keys $::touched] [dict keys $::extended]]]
  set channel [open $::out_dir/$::eco_name\_nets.txt w]
  puts $channel [join $changed_nets \n]
  close $channel
  return $changed_nets
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Each other routed net is held as special wiring of its own shapes while the
# changed nets route, so the router sees it as fixed and leaves its wires as
# they were. Its own wire is set aside meanwhile and attached again after.
proc hold_other_nets {{all 0}} {
  set held {}
  set held_shapes 0
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"
        || (!$all && ([dict exists $::touched [$net getName]] || [dict exists $::extended [$net getName]]))} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "$::eco_name: [llength $held] nets held as $held_shapes special shapes"
  return $held
}

proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------

# Shapes of a wire as {layer x1 y1 x2 y2}, a via's shapes on each of its
# layers
proc wire_rects {wire} {
  set rects {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set origin [$via getBBox]
    set dx [expr {[$shape xMin] - [$origin xMin]}]
    set dy [expr {[$shape yMin] - [$origin yMin]}]
    foreach box [$via getBoxes] {
      lappend rects [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                       [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
  }
  return $rects
}

proc rects_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

proc touches_any {rect others} {
  foreach other $others {
    if {[rects_touch $rect $other]} {
      return 1
    }
  }
  return 0
}

# Pin shapes of an instance's pin, in the die's coordinates
proc iterm_rects {iterm} {
  set rects {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend rects [list [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rects
}

proc rect_distance {rect point} {
  lassign $rect layer x1 y1 x2 y2
  lassign $point x y
  set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
  set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
  return [expr {$dx + $dy}]
}

# The wire's encoding as a list of steps, to be written again after the
# router's branch
proc wire_steps {wire} {
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getLayer]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_ITERM {
        lappend steps [list iterm [$decoder getITerm]]
      } $::odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [$decoder getBTerm]]
      } $::odb::dbWireDecoder_END_DECODE {
        break
      } default {
        error "$::eco_name: wire step $op is not copied"
      }
  }
  return $steps
}

# Points of the steps by layer, {layer x y}, a via's on both its layers
proc step_vertices {steps} {
  set vertices {}
  set layer ""
  set at {}
  foreach step $steps {
    set values [lassign $step kind]
    switch -- $kind {
      path {
        set layer [lindex $values 0]
      }
      junction {
        set layer [lindex $values 2]
      }
      point - point_ext {
        set at [lrange $values 1 2]
        lappend vertices [list $layer {*}$at]
      }
      via - tech_via {
        set via [lindex $values 1]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        lappend vertices [list $bottom {*}$at] [list $top {*}$at]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
  }
  return $vertices
}

# The steps with a point added wherever one of the vertices lies inside a
# segment on the segment's layer, so that the two wires meet at points
# of both, as extraction needs
proc split_steps {steps vertices} {
  set result {}
  set layer ""
  set at {}
  foreach step $steps {
    set values [lassign $step kind]
    switch -- $kind {
      path {
        set layer [lindex $values 0]
        set at {}
      }
      junction {
        set layer [lindex $values 2]
        set at {}
      }
      point - point_ext {
        set next [lrange $values 1 2]
        if {$at ne ""} {
          lassign $at x1 y1
          lassign $next x2 y2
          set inside {}
          foreach vertex $vertices {
            lassign $vertex vertex_layer x y
            if {$vertex_layer ne $layer} {
              continue
            }
            if {($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))
                || ($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))} {
              lappend inside [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
            }
          }
          foreach entry [lsort -unique -real -index 0 $inside] {
            lappend result [list point -1 {*}[lrange $entry 1 2]]
          }
        }
        set at $next
      }
      via - tech_via {
        set via [lindex $values 1]
        set bottom [$via getBottomLayer]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
      }
    }
    lappend result $step
  }
  return $result
}

# The steps as pieces that stand alone, each written as a path of its own as
# the router writes them: {segment layer type x1 y1 x2 y2}, {via layer type
# x y via} and {patch layer type x y rect}
proc step_pieces {steps} {
  set pieces {}
  set layer ""
  set type ROUTED
  set at {}
  foreach step $steps {
    set values [lassign $step kind]
    switch -- $kind {
      path {
        lassign $values layer type
        set at {}
      }
      junction {
        lassign $values old type layer
        set at {}
      }
      point - point_ext {
        set next [lrange $values 1 2]
        if {$at ne "" && $at ne $next} {
          lappend pieces [list segment $layer $type {*}$at {*}$next]
        }
        set at $next
      }
      via - tech_via {
        set via [lindex $values 1]
        set bottom [$via getBottomLayer]
        lappend pieces [list $kind $bottom $type {*}$at $via]
        set layer [expr {$layer eq $bottom ? [$via getTopLayer] : $bottom}]
      }
      rect {
        lappend pieces [list patch $layer $type {*}$at $values]
      }
    }
  }
  return $pieces
}

proc same_piece {a b} {
  if {[lrange $a 0 1] ne [lrange $b 0 1]} {
    return 0
  }
  if {[lindex $a 0] eq "segment"} {
    lassign $a kind layer type ax1 ay1 ax2 ay2
    lassign $b kind layer type bx1 by1 bx2 by2
    return [expr {($ax1 == $bx1 && $ay1 == $by1 && $ax2 == $bx2 && $ay2 == $by2)
                  || ($ax1 == $bx2 && $ay1 == $by2 && $ax2 == $bx1 && $ay2 == $by1)}]
  }
  return [expr {[lrange $a 3 end] eq [lrange $b 3 end]}]
}

proc write_pieces {wire pieces} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach piece $pieces {
    set values [lassign $piece kind layer type]
    $encoder newPath $layer $type
    switch -- $kind {
      segment {
        lassign $values x1 y1 x2 y2
        $encoder addPoint $x1 $y1
        $encoder addPoint $x2 $y2
      }
      via {
        lassign $values x y via
        $encoder addPoint $x $y
        $encoder addVia $via
      }
      tech_via {
        lassign $values x y via
        $encoder addPoint $x $y
        $encoder addTechVia $via
      }
      patch {
        lassign $values x y rect
        $encoder addPoint $x $y
        $encoder addRect {*}$rect
      }
    }
  }
  $encoder end
}

# A net that gains loads keeps its released wire and the router draws only
# the branch to the new pins. While it routes, the net's old pins are taken
# off and its wire is removed. Its shape nearest the new pins on the layers
# that the branch may use (bottom to top), with those touching it on that
# layer, becomes a pin of the net, so the branch ends on it. Its other metal
# is held as special wiring of a net of its own, and the metal on the old
# pins' own shapes is left to the pins. Its vias are not held, since a lone
# cut fails its enclosure there, so the joined wiring is checked by the
# router afterwards. Returns what join_branch needs.
proc open_branch {net new_pins bottom top} {
  set levels [list [[[ord::get_db_tech] findLayer $bottom] getRoutingLevel] \
                   [[[ord::get_db_tech] findLayer $top] getRoutingLevel]]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "$::eco_name: [$net getName] gains a load but has no wire"
  }
  set rects [wire_rects $wire]
  set steps [wire_steps $wire]
  set old_pins {}
  set pin_rects {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_pins $iterm] < 0} {
      lappend old_pins $iterm
      lappend pin_rects {*}[iterm_rects $iterm]
    }
  }

  set sum_x 0
  set sum_y 0
  foreach iterm $new_pins {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target [list [expr {$sum_x / [llength $new_pins]}] [expr {$sum_y / [llength $new_pins]}]]
  set tap ""
  foreach rect $rects {
    set layer [lindex $rect 0]
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [lindex $levels 0]
        || [$layer getRoutingLevel] > [lindex $levels 1] || [touches_any $rect $pin_rects]} {
      continue
    }
    if {$tap eq "" || [rect_distance $rect $target] < [rect_distance $tap $target]} {
      set tap $rect
    }
  }
  if {$tap eq ""} {
    error "$::eco_name: [$net getName] has no wire on $bottom to $top to branch from"
  }

  set tap_rects [list $tap]
  set rest [lsearch -all -inline -not -exact $rects $tap]
  set grown 1
  while {$grown} {
    set grown 0
    set left {}
    foreach rect $rest {
      if {![touches_any $rect $pin_rects] && [touches_any $rect $tap_rects]} {
        lappend tap_rects $rect
        set grown 1
      } else {
        lappend left $rect
      }
    }
    set rest $left
  }

  set index [llength $::branches]
  set holder [odb::dbNet_create $::block "$::eco_name\_held_$index"]
  set swire [odb::dbSWire_create $holder ROUTED]
  foreach rect $rest {
    lassign $rect layer x1 y1 x2 y2
    if {[$layer getType] eq "ROUTING" && ![touches_any $rect $pin_rects]} {
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  $holder setSpecial

  odb::dbWire_destroy $wire
  foreach iterm $old_pins {
    $iterm disconnect
  }
  set bterm [odb::dbBTerm_create $net "$::eco_name\_tap_$index"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  foreach rect $tap_rects {
    lassign $rect layer x1 y1 x2 y2
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
  set branch [list $net $steps $old_pins $bterm $holder $rects]
  lappend ::branches $branch
  return $branch
}
set ::branches {}

# The old pins and wire come back, and the net's wire is written again as the
# released pieces and then the branch's, each on its own as the router
# writes them. Where one wire meets the other inside a segment, both are cut
# there, and a piece of the branch that repeats a released one is left out:
# extraction left a branch that ended inside a segment, or that ran over a
# released segment, without parasitics. The stage stops if a released shape
# is not covered.
proc join_branch {branch} {
  lassign $branch net steps old_pins bterm holder rects
  odb::dbNet_destroy $holder
  odb::dbBTerm_destroy $bterm
  foreach iterm $old_pins {
    $iterm connect $net
  }
  set routed [$net getWire]
  if {$routed eq "NULL"} {
    error "$::eco_name: the router drew no branch on [$net getName]"
  }
  set branch_steps [wire_steps $routed]
  set released [step_pieces [split_steps $steps [step_vertices $branch_steps]]]
  set pieces $released
  set added 0
  foreach piece [step_pieces [split_steps $branch_steps [step_vertices $steps]]] {
    set again 0
    foreach old $released {
      if {[same_piece $piece $old]} {
        set again 1
        break
      }
    }
    if {!$again} {
      lappend pieces $piece
      incr added
    }
  }
  write_pieces $routed $pieces
  set joined [wire_rects $routed]
  set over 0.0
  foreach piece [lrange $pieces [llength $released] end] {
    lassign $piece kind layer type x1 y1 x2 y2
    if {$kind eq "segment"} {
      set half [expr {[$layer getWidth] / 2}]
      set rect [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                  [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      if {[covered $rect $rects]} {
        set over [expr {$over + [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]}]
      }
    }
  }
  foreach rect $rects {
    if {![covered $rect $joined]} {
      error "$::eco_name: [$net getName] lost its released shape $rect"
    }
  }
  puts [format "%s: %s keeps its %d released shapes and gains %d pieces, %.3f um of them over released metal" \
    $::eco_name [$net getName] [llength $rects] $added $over]
}

# Whether the shapes of the same layer cover the rectangle
proc covered {rect shapes} {
  lassign $rect layer x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set pieces {}
  foreach shape $shapes {
    lassign $shape shape_layer sx1 sy1 sx2 sy2
    if {$shape_layer ne $layer || $sx2 <= $x1 || $sx1 >= $x2 || $sy2 <= $y1 || $sy1 >= $y2} {
      continue
    }
    lappend pieces $shape
    lappend xs [expr {max($sx1, $x1)}] [expr {min($sx2, $x2)}]
    lappend ys [expr {max($sy1, $y1)}] [expr {min($sy2, $y2)}]
  }
  set xs [lsort -unique -integer $xs]
  set ys [lsort -unique -integer $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set inside 0
      foreach piece $pieces {
        lassign $piece piece_layer px1 py1 px2 py2
        if {$x > $px1 && $x < $px2 && $y > $py1 && $y < $py2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# The router's own check of the finished wiring: with every net held it has
# nothing to route and reports what breaks its rules
proc check_wiring {report_file} {
  set held [hold_other_nets 1]
  detailed_route -output_drc $report_file
  release_held_nets $held
  set channel [open $report_file]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "$::eco_name: the router's check finds $violations violations in the joined wiring"
  return $violations
}
