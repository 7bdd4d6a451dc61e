# Clock trunk routing

namespace eval trunk {}

# Find the nets of each clock tree from its port to the last buffers
# A net is trunk when every sink is a buffer, an inverter or a partition's clock pin. A register, memory or
# clock-gate pin on a net makes it a leaf, and the tree goes on behind buffers and clock gates.
proc trunk::nets {ports partitions} {
  set block [ord::get_db_block]
  set trunk {}
  foreach port $ports {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] && [$master getName] in $partitions} continue
        set cell [get_lib_cells -quiet */[$master getName]]
        set repeater [expr {[llength $cell] && ([get_property [lindex $cell 0] is_buffer]
          || [get_property [lindex $cell 0] is_inverter])}]
        set gate [expr {[string match "ICG*" [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
        if {!$repeater} {
          set leaf 1
        }
        if {$repeater || $gate} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
          }
        }
      }
      if {!$leaf} {
        lappend trunk $net
      }
    }
  }
  return $trunk
}

# Give the boxes of a net's pins in database units
proc trunk::pin_boxes {net} {
  set boxes {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Block the given layers everywhere except windows round the trunk's own pins
# A window reaches along the layer's direction and only a little across it, so that a jog inside it stays within
# the pin access that the clock-trunk layer rule allows. Each layer gets {reach across} in microns from windows.
proc trunk::block {nets windows} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set pins {}
  foreach net $nets {
    lappend pins {*}[trunk::pin_boxes $net]
  }
  set blockages {}
  dict for {layer_name size} $windows {
    set layer [$tech findLayer $layer_name]
    set reach [expr {round([lindex $size 0] * $units)}]
    set across [expr {round([lindex $size 1] * $units)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set dx $reach
      set dy $across
    } else {
      set dx $across
      set dy $reach
    }
    set open {}
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1
      lappend open [list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    }

    # Cut the die into bands at every window edge and block each band between its windows
    set edges [list [$die yMin] [$die yMax]]
    foreach window $open { lappend edges [lindex $window 1] [lindex $window 3] }
    set edges [lsort -integer -unique $edges]
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
      set y0 [lindex $edges $i]
      set y1 [lindex $edges [expr {$i + 1}]]
      set spans {}
      foreach window $open {
        if {[lindex $window 1] < $y1 && [lindex $window 3] > $y0} {
          lappend spans [list [lindex $window 0] [lindex $window 2]]
        }
      }
      set x [$die xMin]
      foreach span [lsort -integer -index 0 $spans] {
        lassign $span left right
        if {$left > $x} { lappend blockages [odb::dbObstruction_create $block $layer $x $y0 $left $y1] }
        if {$right > $x} { set x $right }
      }
      if {$x < [$die xMax]} { lappend blockages [odb::dbObstruction_create $block $layer $x $y0 [$die xMax] $y1] }
    }
  }
  puts "trunk: [llength $pins] pin windows, [llength $blockages] blockages on [dict keys $windows]"
  return $blockages
}

# Find the trunk nets with wire below the given layer away from their own pins
# A segment below the layer is pin access when each of its ends lies within the reach of one of the net's pins, as
# the clock-trunk layer rule measures it.
proc trunk::stray_nets {nets lowest_name reach_um} {
  set block [ord::get_db_block]
  set lowest [[[ord::get_db] getTech] findLayer $lowest_name]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set stray {}
  set decoder [odb::dbWireDecoder]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes [trunk::pin_boxes $net]
    $decoder begin $wire
    set layer NULL
    set last ""
    set found 0
    while {!$found} {
      set code [$decoder next]
      if {$code == $odb::dbWireDecoder_END_DECODE} break
      if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        set last ""
      } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [$decoder getLayer]
      } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne "" && $point ne $last && [$layer getRoutingLevel] < [$lowest getRoutingLevel]} {
          foreach {x y} [concat $last $point] {
            set near 0
            foreach box $boxes {
              lassign $box x0 y0 x1 y1
              set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
              set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
              if {$dx + $dy <= $reach} { set near 1; break }
            }
            if {!$near} { set found 1 }
          }
        }
        set last $point
      }
    }
    if {$found} { lappend stray $net }
  }
  return $stray
}

# Choose nets whose pin windows stay apart
# Two nets clash when they meet on one cell or when windows round their pins on one layer could touch, with the
# given margin. Nets with the most pins are taken first, and a net that clashes with one already taken is left out.
proc trunk::apart {nets windows margin_um} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $units)}]
  set limits {}
  dict for {layer size} $windows {
    set along [expr {round(2 * [lindex $size 0] * $units) + $margin}]
    set across [expr {round(2 * [lindex $size 1] * $units) + $margin}]
    lappend limits [list $along $across] [list $across $along]
  }
  set entries {}
  foreach net $nets {
    set boxes [trunk::pin_boxes $net]
    set cells {}
    foreach iterm [$net getITerms] { lappend cells [[$iterm getInst] getName] }
    lappend entries [list $net [llength $boxes] $boxes $cells]
  }
  set taken {}
  set chosen {}
  foreach entry [lsort -integer -decreasing -index 1 $entries] {
    lassign $entry net count boxes cells
    set clash 0
    foreach other $taken {
      lassign $other other_boxes other_cells
      foreach cell $cells {
        if {$cell in $other_cells} { set clash 1 }
      }
      foreach a $boxes {
        lassign $a ax0 ay0 ax1 ay1
        foreach b $other_boxes {
          lassign $b bx0 by0 bx1 by1
          set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
          set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
          foreach limit $limits {
            if {$gap_x < [lindex $limit 0] && $gap_y < [lindex $limit 1]} { set clash 1 }
          }
        }
      }
      if {$clash} break
    }
    if {!$clash} {
      lappend taken [list $boxes $cells]
      lappend chosen $net
    }
  }
  return $chosen
}

# Route the trunk alone and fix its wire
# The detailed router has no layer range of its own for a net and leaves a clock net's guides near its pins where a
# lower layer is shorter (trunk-probe-2). The trunk is therefore routed first, with every other net marked special
# so that the router leaves it alone, and under blockages of the lower layers outside its pins' windows. Its wire is
# then fixed, so that the route of the other nets goes round it.
# With leftover set to route, the nets that the router leaves with violations lose their wire and are routed with
# the other nets instead of stopping the flow.
# Nets in kept are already fixed, and stay in the route with their guides so that the router sees their wire.
proc trunk::route_alone {nets guide_file trunk_guide_file windows drc_report {end_iter 64} {leftover error} {kept {}}} {
  set block [ord::get_db_block]
  set own {}
  foreach net $nets { dict set own [$net getName] 1 }
  set names $own
  foreach net $kept { dict set names [$net getName] 1 }
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $names [$net getName]]} {
      $net setSpecial
      lappend others $net
    }
  }
  puts "trunk: [llength $nets] trunk nets routed alone, [llength $kept] kept, [llength $others] other nets set aside"
  set blockages [trunk::block $nets $windows]

  # Give the router the trunk's guides only
  set in [open $guide_file]
  set out [open $trunk_guide_file w]
  set name ""
  while {[gets $in line] >= 0} {
    if {$name eq ""} {
      set name $line
      set keep [dict exists $names $name]
    }
    if {$keep} { puts $out $line }
    if {$line eq ")"} { set name "" }
  }
  close $in
  close $out
  read_guides $trunk_guide_file
  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
  set handed_back {}
  if {$leftover eq "route"} {
    set handed_back [trunk::violating_nets $drc_report $own]
  } else {
    eco::check_route $drc_report
  }

  # Put the other nets back and fix the trunk
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  foreach net $others { $net clearSpecial }
  set fixed 0
  foreach net $nets {
    if {[dict exists $handed_back [$net getName]]} {
      eco::destroy_wires [list $net]
      continue
    }
    if {[$net getWire] eq "NULL"} {
      error "trunk: [$net getName] has no wire after routing"
    }
    trunk::set_wire_type $net FIXED
    incr fixed
  }
  puts "trunk: $fixed nets fixed, [dict size $handed_back] handed back to the main route: [dict keys $handed_back]"
  return [dict keys $handed_back]
}

# Route the stray trunk nets again
# The router keeps one set of blockages for every net that it routes, so a net can jog across the window of a
# neighbouring trunk pin below the trunk layers (trunk-probe-4). The nets that did so, as many as have windows apart,
# are routed alone again, with windows round their own pins only and the rest of the trunk fixed. The others wait
# for the next pass. Each pass is a session of its own, because a second route in one session lacks pin access for
# the nets that the first set aside (trunk-probe-3). Returns 0 when a net is left with violations or its metal
# overlaps a kept net's, and the caller then keeps the database of the pass before.
proc trunk::route_again {nets lowest reach_um guide_file trunk_guide_file windows drc_report end_iter} {
  set stray [trunk::stray_nets $nets $lowest $reach_um]
  if {![llength $stray]} {
    puts "trunk: no trunk net leaves $lowest beyond pin access"
    return 1
  }
  set again [trunk::apart $stray $windows 0.1]
  set kept {}
  foreach net $nets {
    if {$net ni $again && [$net getWire] ne "NULL"} { lappend kept $net }
  }
  puts "trunk: [llength $stray] nets leave $lowest beyond pin access, [llength $again] of them apart are routed again:\
    [lmap net $again {$net getName}]"
  eco::destroy_wires $again
  set left [trunk::route_alone $again $guide_file $trunk_guide_file $windows $drc_report $end_iter route $kept]
  set overlaps [trunk::overlaps $again $kept]
  foreach overlap $overlaps { puts "trunk: metal of $overlap" }
  return [expr {[llength $left] == 0 && [llength $overlaps] == 0}]
}

# Metal rectangles of a net's wire {layer xl yl xh yh}, segments widened by half the layer's width
proc trunk::metal_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set last ""
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} break
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last ""
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$code == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [$decoder getLayer]
      if {$last eq ""} continue
      lassign $last x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
        lappend boxes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        set half [expr {[$layer getWidth] / 2}]
        lassign $last x1 y1
        lassign $point x2 y2
        lappend boxes [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
          [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      }
      set last $point
    }
  }
  return $boxes
}

# Name the places where the metal of a routed net overlaps that of another net
# The router took the rest of the trunk as fixed wire and still laid one rerouted net over a kept net's jog on
# M4 in clean-4's slice, and reported no violation, so each later pass is held to this before it is kept.
proc trunk::overlaps {nets others} {
  set other_boxes {}
  foreach net $others {
    foreach box [trunk::metal_boxes $net] {
      dict lappend other_boxes [lindex $box 0] [list [$net getName] {*}[lrange $box 1 end]]
    }
  }
  set found {}
  foreach net $nets {
    foreach box [trunk::metal_boxes $net] {
      lassign $box layer xl yl xh yh
      if {![dict exists $other_boxes $layer]} continue
      foreach other [dict get $other_boxes $layer] {
        lassign $other name oxl oyl oxh oyh
        if {$xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh} {
          lappend found [format "%s and %s on %s at %.3f %.3f um" [$net getName] $name $layer \
            [ord::dbu_to_microns [expr {max($xl, $oxl)}]] [ord::dbu_to_microns [expr {max($yl, $oyl)}]]]
        }
      }
    }
  }
  return $found
}

# Find the given nets among the sources of a violation report
proc trunk::violating_nets {drc_report names} {
  if {![file exists $drc_report]} {
    error "trunk: the router wrote no violation report ($drc_report)"
  }
  set channel [open $drc_report]
  set text [read $channel]
  close $channel
  set found {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set name [string map {\\ ""} $name]
    if {[dict exists $names $name]} {
      dict set found $name 1
    }
  }
  puts "trunk: [regexp -all -line {^violation type:} $text] violations left on [dict size $found] trunk nets"
  return $found
}

# Write a net's wire again with every path of the given type
# The router takes a path as fixed only from the type inside the wire's encoding, which the net's own wire type
# does not change. The decoder gives no patch sizes in Tcl, so they are read from the raw encoding, where each
# patch is opcode 14 with its four offsets in order.
proc trunk::set_wire_type {net type} {
  set wire [$net getWire]
  set patches {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 31) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }

  # Read the wire
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set code [$decoder next]
    switch -- $code \
      $odb::dbWireDecoder_END_DECODE break \
      $odb::dbWireDecoder_PATH { lappend items [list path [$decoder getLayer]] } \
      $odb::dbWireDecoder_JUNCTION { lappend items [list junction [$decoder getJunctionValue]] } \
      $odb::dbWireDecoder_RULE { lset items end end+1 [$decoder getRule] } \
      $odb::dbWireDecoder_POINT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
      $odb::dbWireDecoder_POINT_EXT { lappend items [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
      $odb::dbWireDecoder_VIA { lappend items [list via [$decoder getJunctionId] [$decoder getVia]] } \
      $odb::dbWireDecoder_TECH_VIA { lappend items [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] } \
      $odb::dbWireDecoder_RECT { lappend items [list rect] } \
      $odb::dbWireDecoder_ITERM { lappend items [list iterm [$decoder getITerm]] } \
      $odb::dbWireDecoder_BTERM { lappend items [list bterm [$decoder getBTerm]] } \
      default { error "trunk: [$net getName] has wire code $code, which is not written again" }
  }

  # Write it again, mapping each junction to its new number
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions {}
  set patch 0
  foreach item $items {
    set rest [lassign $item kind]
    switch -- $kind {
      path { $encoder newPath [lindex $rest 0] $type {*}[lrange $rest 1 end] }
      junction { $encoder newPath [dict get $junctions [lindex $rest 0]] $type {*}[lrange $rest 1 end] }
      point { dict set junctions [lindex $rest 0] [$encoder addPoint {*}[lrange $rest 1 end]] }
      via { dict set junctions [lindex $rest 0] [$encoder addVia [lindex $rest 1]] }
      tech_via { dict set junctions [lindex $rest 0] [$encoder addTechVia [lindex $rest 1]] }
      rect { $encoder addRect {*}[lindex $patches $patch]; incr patch }
      iterm { $encoder addITerm [lindex $rest 0] }
      bterm { $encoder addBTerm [lindex $rest 0] }
    }
  }
  $encoder end
  if {$patch != [llength $patches]} {
    error "trunk: [$net getName] has [llength $patches] patches in its encoding and $patch in its wire"
  }
  $net setWireType $type
}

# Hand the trunk's wire back as ordinary routing once every net is routed
proc trunk::release {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
      trunk::set_wire_type $net ROUTED
      incr count
    }
  }
  puts "trunk: $count fixed nets handed back as routed wire"
}
