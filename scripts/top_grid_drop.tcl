# Top grid static drop

set inputs {DATABASE BUMPS LIMITS POWER SLICE_REPORT WORK}
foreach name $inputs {
  if {![info exists ::env($name)]} {
    puts "top_grid_drop: FAIL, $name is not set"
    puts stderr "usage: [join [lmap input $inputs {string cat $input =FILE}]] openroad -exit scripts/top_grid_drop.tcl"
    exit 1
  }
}
foreach name {DATABASE BUMPS LIMITS POWER SLICE_REPORT} {
  if {![file readable $::env($name)]} {
    puts "top_grid_drop: FAIL, cannot read $name $::env($name)"
    exit 1
  }
}
file mkdir $::env(WORK)

proc fail {message} {
  puts "top_grid_drop: FAIL, $message"
  exit 1
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the top's share of the drop limit
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read_text $::env(LIMITS)] -> limit_pct]} {
  fail "no ir_drop_pct in $::env(LIMITS)"
}

# Read the bump feed points
set bump_text [read_text $::env(BUMPS)]
set sources {}
foreach rail {VDD VSS} {
  set start [string first "sources.$rail =" $bump_text]
  set end [string first "\n\]" $bump_text $start]
  if {$start < 0 || $end < 0} {
    fail "no sources.$rail in $::env(BUMPS)"
  }
  set body [string range $bump_text $start $end]
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $body] {
    dict lappend sources $rail [list $layer $x $y]
  }
  if {![dict exists $sources $rail]} {
    fail "sources.$rail in $::env(BUMPS) has no point"
  }
  puts "top_grid_drop: $rail fed at [llength [dict get $sources $rail]] points"
}

# Read the slice's power from its own sign-off run
set slice_text [read_text $::env(SLICE_REPORT)]
if {![regexp {"top":\s*"(\w+)"} $slice_text -> slice_master] ||
    ![regexp {"power_mw":\s*([-0-9.eE+]+)} $slice_text -> slice_mw]} {
  fail "no design name or power_mw in $::env(SLICE_REPORT)"
}
puts "top_grid_drop: $slice_master draws $slice_mw mW"

# Read the top's cell powers from sign-off's power run
set cell_watts {}
set channel [open $::env(POWER)]
gets $channel header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fail "unexpected header in $::env(POWER)"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {[llength $fields] != 6 || ![string is double -strict $watts]} {
    fail "unparsed line in $::env(POWER): $line"
  }
  dict set cell_watts [lindex $fields 0] $watts
}
close $channel

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give M8 and M9 the extraction rules' resistance
# The platform gives these layers none, and the solver stops on a layer without resistance. The rules' figures
# are in kilohms per micron, which set_layer_rc reads as ohms per metre when no Liberty is loaded, so the
# resistance per square goes straight into the database.
foreach {layer_name kilohms_per_micron} {M8 8.4e-3 M9 8.9e-3} {
  set layer [$tech findLayer $layer_name]
  $layer setResistance [expr {$kilohms_per_micron * 1e3 * [ord::dbu_to_microns [$layer getWidth]]}]
  puts [format "top_grid_drop: %s at %.3f ohm a square" $layer_name [$layer getResistance]]
}

# Set the typical corner's supply, as sign-off's power run uses
set supply_volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Apply the top's cell powers
set top_watts 0.0
set slices {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    if {[[$inst getMaster] getName] ne $slice_master} {
      fail "block $name is a [[$inst getMaster] getName], and only $slice_master has a power figure"
    }
    lappend slices $inst
    dict unset cell_watts $name
    continue
  }
  if {[dict exists $cell_watts $name]} {
    set watts [dict get $cell_watts $name]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set top_watts [expr {$top_watts + $watts}]
    dict unset cell_watts $name
  }
}
foreach {name watts} $cell_watts {
  if {$watts > 0} {
    fail "$name draws $watts W in $::env(POWER) and is not in the database"
  }
}
if {![llength $slices]} {
  fail "no $slice_master in the database"
}
puts [format "top_grid_drop: top cells draw %.3f mW, %d slices %.3f mW each" \
  [expr {$top_watts * 1e3}] [llength $slices] $slice_mw]

# Find each slice's supply pins
# The slice pins become plain wires of the top's nets, so the slice's current enters the top grid along the pins
# and not at the one node that the solver gives a block instance.
set load_layer ""
set pins {}
foreach inst $slices {
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set term [$inst findITerm $rail]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $rail} {
      fail "[$inst getName] has no $rail pin on net $rail"
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach geometry [$term getGeometries] {
      lassign $geometry layer rect
      if {$load_layer eq ""} {
        set load_layer $layer
      } elseif {$layer ne $load_layer} {
        fail "[$inst getName] has $rail pins on [$load_layer getName] and [$layer getName]"
      }
      odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      dict lappend pins [$inst getName] [list $rail [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    $term disconnect
  }
}
if {$load_layer eq ""} {
  fail "the slices have no supply pin shapes"
}

# Make a load cell for each rail
# A load stands for the current that the slice draws from one short length of its supply pin. The cells are read
# from a LEF, so that the timing network, which the solver asks for each instance's power, knows them.
set lef [file join $::env(WORK) top_grid_loads.lef]
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach rail {VDD VSS} {
  puts $channel "MACRO top_grid_load_$rail\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
  puts $channel "  PIN $rail\n    DIRECTION INOUT ;\n    USE [expr {$rail eq "VDD" ? "POWER" : "GROUND"}] ;"
  puts $channel "    PORT\n      LAYER [$load_layer getName] ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $rail"
  puts $channel "END top_grid_load_$rail"
}
puts $channel "END LIBRARY"
close $channel
read_lef $lef
set load_size [ord::microns_to_dbu 0.1]
foreach rail {VDD VSS} {
  dict set load_masters $rail [[ord::get_db] findMaster top_grid_load_$rail]
}

# Spread each slice's power over its pins
# Each pin carries a share in proportion to its length, drawn at points about 1 um apart along it.
set load_step [ord::microns_to_dbu 1.0]
set load_count 0
set load_names {}
foreach inst $slices {
  foreach rail {VDD VSS} {
    set length 0
    foreach pin [dict get $pins [$inst getName]] {
      lassign $pin pin_rail x1 y1 x2 y2
      if {$pin_rail eq $rail} {
        incr length [expr {max($x2 - $x1, $y2 - $y1)}]
      }
    }
    set pin_index 0
    foreach pin [dict get $pins [$inst getName]] {
      lassign $pin pin_rail x1 y1 x2 y2
      if {$pin_rail ne $rail} {
        continue
      }
      incr pin_index
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set span [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
      set points [expr {int(ceil(double($span) / $load_step))}]
      set watts [expr {$slice_mw * 1e-3 * $span / $length / $points}]
      for {set point 0} {$point < $points} {incr point} {
        set along [expr {int(($point + 0.5) * $span / $points)}]
        set x [expr {$horizontal ? $x1 + $along : ($x1 + $x2) / 2}]
        set y [expr {$horizontal ? ($y1 + $y2) / 2 : $y1 + $along}]
        set name "top_grid_load_[incr load_count]"
        set load [odb::dbInst_create $block [dict get $load_masters $rail] $name]
        $load setLocation [expr {$x - $load_size / 2}] [expr {$y - $load_size / 2}]
        $load setPlacementStatus FIRM
        [$load findITerm $rail] connect [$block findNet $rail]
        psm::set_inst_power $load [sta::cmd_scene] $watts
        dict set load_names $name "[string map {\\ {}} [$inst getName]] $rail pin $pin_index"
      }
    }
  }
}
puts "top_grid_drop: $load_count loads on the slices' [$load_layer getName] pins"

# Feed each rail at its bumps
# The net's own block pins become plain wires, and one new pin holds a square of strap width at each feed point.
proc feed_at_bumps {net points} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net [$net getName]_bumps]
  }
  set feed [odb::dbBPin_create $port]
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      fail "no layer $layer_name for a feed point of [$net getName]"
    }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set half 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x
            && [$box yMin] <= $y && [$box yMax] >= $y} {
          set half [expr {min([$box getDX], [$box getDY]) / 2}]
          break
        }
      }
      if {$half} {
        break
      }
    }
    if {!$half} {
      fail "feed point $point of [$net getName] is on none of its wires"
    }
    odb::dbBox_create $feed $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $feed setPlacementStatus FIRM
}

# Solve each rail
set status 0
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  feed_at_bumps $net [dict get $sources $rail]
  set voltages [file join $::env(WORK) $rail.voltage.csv]
  file delete $voltages
  puts "top_grid_drop: solving $rail"
  if {[catch {analyze_power_grid -net $rail -voltage_file $voltages} message]} {
    fail "the solver stopped on $rail: $message"
  }
  if {![file readable $voltages]} {
    fail "the solver wrote no voltages for $rail"
  }

  # Find the worst node of the slices' pins and of the top's cells
  set worst {slices {0.0 ""} top {0.0 ""}}
  set nodes 0
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    lassign [lrange $fields end-2 end] x y volts
    set name [join [lrange $fields 0 end-5] ,]
    if {![string is double -strict $volts]} {
      fail "unparsed line in $voltages: $line"
    }
    incr nodes
    set drop [expr {$rail eq "VDD" ? $supply_volts - $volts : $volts}]
    set part [expr {[dict exists $load_names $name] ? "slices" : "top"}]
    if {$drop > [lindex [dict get $worst $part] 0]} {
      set where [expr {$part eq "slices" ? [dict get $load_names $name] : $name}]
      dict set worst $part [list $drop "$where at ($x, $y)"]
    }
  }
  close $channel
  if {$nodes < $load_count} {
    fail "$voltages holds $nodes nodes, fewer than the $load_count slice loads"
  }
  foreach part {slices top} {
    lassign [dict get $worst $part] drop where
    puts [format "top_grid_drop: %s worst on the %s, %.2f mV (%.3f%%), %s" $rail \
      [expr {$part eq "slices" ? "slice pins" : "top's cells"}] [expr {$drop * 1e3}] \
      [expr {$drop / $supply_volts * 100}] $where]
  }
  set drop [expr {max([lindex [dict get $worst slices] 0], [lindex [dict get $worst top] 0])}]
  set drop_pct [expr {$drop / $supply_volts * 100}]
  puts [format "FIGURE top_grid_drop_pct_%s %.3f" $rail $drop_pct]
  if {$drop_pct > $limit_pct} {
    puts [format "top_grid_drop: %s FAIL, %.3f%% over the top's %s%%" $rail $drop_pct $limit_pct]
    set status 1
  } else {
    puts [format "top_grid_drop: %s PASS, %.3f%% within the top's %s%%" $rail $drop_pct $limit_pct]
  }
}

if {$status} {
  puts "top_grid_drop: FAIL, the top grid drops more than its share"
  exit 1
}
puts "top_grid_drop: PASS, both rails within the top's share"
