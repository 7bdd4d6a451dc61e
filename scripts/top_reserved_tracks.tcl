# Reserved M7 tracks

if {![info exists ::env(DATABASE)]} {
  puts stderr "usage: DATABASE=FILE openroad -exit scripts/top_reserved_tracks.tcl"
  exit 2
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Reserved tracks
# Every fourth track of the M7 lattice (offset 0.016 um, pitch 0.064 um) is kept for chip-level routes, starting
# with the fourth one. A shape blocks a track when it covers any part of that track's minimum-width wire.
set pitch [ord::microns_to_dbu 0.064]
set first [ord::microns_to_dbu [expr {0.016 + 3 * 0.064}]]
set period [expr {4 * $pitch}]
set half_wire [ord::microns_to_dbu 0.016]

# Find the M7 extent of a via placed with its origin at x
proc via_ranges {via x} {
  set ranges {}
  if {$via eq "NULL"} {
    return $ranges
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
      lappend ranges [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return $ranges
}

# Find the M7 extents of a routed wire, segments, vias and patches
# The decoder's getRect cannot return its values to Tcl, so the patch offsets are read from the wire's raw entries,
# where a patch is the opcode 14 followed by its four offsets, in decoding order.
proc m7_wire_ranges {wire} {
  set ranges {}
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [list [$wire getData $index] [$wire getData [expr {$index + 2}]]]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [$layer getName] eq "M7"} {
        set half [expr {[$layer getWidth] / 2}]
        set x1 [expr {min([lindex $previous 0], [lindex $point 0]) - $half}]
        set x2 [expr {max([lindex $previous 0], [lindex $point 0]) + $half}]
        lappend ranges [list $x1 $x2]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $previous]} {
        lappend ranges {*}[via_ranges $via [lindex $previous 0]]
      }
      set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set patches [lassign $patches patch]
      if {[llength $previous] && [$layer getName] eq "M7"} {
        lassign $patch left right
        lappend ranges [list [expr {[lindex $previous 0] + $left}] [expr {[lindex $previous 0] + $right}]]
      }
    }
  }
  return $ranges
}

# Test whether an x range touches a reserved track
proc covers_reserved {x1 x2} {
  global first period half_wire
  set k [expr {int(ceil(double($x1 - $half_wire - $first) / $period))}]
  set track [expr {$first + $k * $period}]
  return [expr {$track - $half_wire < $x2 && $track + $half_wire > $x1}]
}

# Check the track grid
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set grid_misses 0
set track_count 0
foreach x [$grid getGridX] {
  incr track_count
  if {[covers_reserved $x $x]} {
    incr grid_misses
  }
}
puts "reserved_tracks: $track_count M7 tracks in the grid, $grid_misses on reserved positions"

# Check signal wires, vias and pins
set signal_misses 0
set signal_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [m7_wire_ranges $wire] {
      incr signal_shapes
      if {[covers_reserved {*}$box]} {
        incr signal_misses
        if {$signal_misses <= 10} {
          puts "reserved_tracks: signal [$net getName] on M7 from x [ord::dbu_to_microns [lindex $box 0]]"
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M7"} {
          incr signal_shapes
          if {[covers_reserved [$box xMin] [$box xMax]]} {
            incr signal_misses
            puts "reserved_tracks: pin [$bterm getName] on M7 at x [ord::dbu_to_microns [$box xMin]]"
          }
        }
      }
    }
  }
}
puts "reserved_tracks: $signal_shapes signal shapes on M7, $signal_misses on reserved tracks"

# Check power shapes
set power_misses 0
set power_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set ranges [via_ranges $via [lindex [$box getViaXY] 0]]
      } elseif {[[$box getTechLayer] getName] eq "M7"} {
        set ranges [list [list [$box xMin] [$box xMax]]]
      } else {
        set ranges {}
      }
      foreach range $ranges {
        incr power_shapes
        if {[covers_reserved {*}$range]} {
          incr power_misses
          if {$power_misses <= 10} {
            puts "reserved_tracks: [$net getName] shape on M7 from x [ord::dbu_to_microns [lindex $range 0]]"
          }
        }
      }
    }
  }
}
puts "reserved_tracks: $power_shapes power shapes on M7, $power_misses on reserved tracks"

set misses [expr {$grid_misses + $signal_misses + $power_misses}]
puts "FIGURE reserved_track_shapes $misses"
if {$misses} {
  puts "reserved_tracks: FAIL, $misses shapes or tracks on reserved M7 tracks"
  exit 1
}
if {!$power_shapes} {
  puts "reserved_tracks: FAIL, no M7 power shape found, so the grid was not read"
  exit 1
}
puts "reserved_tracks: PASS, the reserved M7 tracks are empty"
