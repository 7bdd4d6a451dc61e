# Pin order of a level

if {![info exists ::env(DATABASE)] || ![info exists ::env(PINS)]} {
  puts stderr "usage: DATABASE=FILE PINS=FILE \[PIN_ORDER_MODE=write|check|fabric\] openroad -exit scripts/pin_order.tcl"
  exit 2
}
set mode [expr {[info exists ::env(PIN_ORDER_MODE)] ? $::env(PIN_ORDER_MODE) : "check"}]
if {$mode ni {write check fabric}} {
  puts stderr "pin_order: unknown mode $mode"
  exit 2
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Interfaces of each level, the first matching pattern wins
set interfaces(tbin_slice) {
  "clock and reset" {gpu_clk rst_n}
  command {command_*}
  list {list_*}
  events {event_*}
  scan {scan_*}
}
set interfaces(tbin_top) {
  "clocks and resets" {gpu_clk gpu_rst_n pclk presetn fab_clk fab_rst_n}
  intake {intake_*}
  resolve {resolve_*}
  "sorted list" {list_*}
  APB {apb_*}
  "fabric in" {fab_in_*}
  "fabric out" {fab_out_*}
  scan {scan_*}
}
if {![info exists interfaces($level)]} {
  puts stderr "pin_order: no interfaces for $level"
  exit 1
}

# Find each signal pin's side, layer and offset
# The offset is the pin centre along its edge, from the west end of the north and south edges and from the south
# end of the west and east edges.
set failures 0
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "pin_order: FAIL, $name has [llength $boxes] shapes instead of one"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] == [$die yMax]} {
    set side north
    set offset $centre_x
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set offset $centre_x
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set offset $centre_y
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set offset $centre_y
  } else {
    puts "pin_order: FAIL, $name does not touch the die edge"
    incr failures
    continue
  }
  set interface ""
  foreach {group patterns} $interfaces($level) {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set interface $group
        break
      }
    }
    if {$interface ne ""} break
  }
  if {$interface eq ""} {
    puts "pin_order: FAIL, $name belongs to no interface"
    incr failures
    continue
  }
  lappend pins [list $interface $side [expr {$offset / $dbu}] $name [[$box getTechLayer] getName]]
}

# Number the pins along each edge
set numbered {}
foreach side {north south west east} {
  set order 0
  foreach pin [lsort -real -index 2 [lsearch -exact -all -inline -index 1 $pins $side]] {
    lappend numbered [linsert $pin 3 [incr order]]
  }
}

# Write the table by interface, each interface along its edge
set lines {}
set counts {}
foreach {group patterns} $interfaces($level) {
  set members [lsearch -exact -all -inline -index 0 $numbered $group]
  foreach side {north south west east} {
    set previous ""
    foreach pin [lsort -real -index 2 [lsearch -exact -all -inline -index 1 $members $side]] {
      lassign $pin interface side offset order name layer
      set pitch -
      if {$previous ne ""} {
        set pitch [format %.3f [expr {$offset - $previous}]]
      }
      lappend lines [format "%-18s %-5s %4d  %-22s %-3s %9.3f %8s" "\"$interface\"" $side $order $name $layer $offset $pitch]
      set previous $offset
      dict incr counts "$side $interface"
    }
  }
}
dict for {key count} $counts {
  puts "pin_order: $key, $count pins"
}

# Compare the fabric bus bit by bit across the spine
proc fabric_offsets {numbered side prefix} {
  set offsets {}
  foreach pin [lsearch -exact -all -inline -index 1 $numbered $side] {
    if {[regexp "^${prefix}_(valid|data\\\[(\\d+)\\\])$" [lindex $pin 4] -> field bit]} {
      dict set offsets [expr {$field eq "valid" ? "valid" : $bit}] [lindex $pin 2]
    }
  }
  return $offsets
}
if {$level eq "tbin_top"} {
  set west [fabric_offsets $numbered west fab_in]
  set east [fabric_offsets $numbered east fab_out]
  set west_ranks [lsort -real -stride 2 -index 1 $west]
  set east_ranks [lsort -real -stride 2 -index 1 $east]
  set same_order [expr {[dict size $west] > 0 && [dict keys $west_ranks] eq [dict keys $east_ranks]}]
  set reversed [expr {[dict keys $west_ranks] eq [lreverse [dict keys $east_ranks]]}]
  set moved 0
  foreach bit [dict keys $west] {
    set west_offset [dict get $west $bit]
    set east_offset missing
    if {[dict exists $east $bit]} {
      set east_offset [format %.3f [dict get $east $bit]]
    }
    if {$east_offset eq "missing" || abs($west_offset - $east_offset) > 0.0005} {
      incr moved
    }
    if {$mode eq "fabric"} {
      puts [format "pin_order: fabric %-5s west %9.3f east %9s" $bit $west_offset $east_offset]
    }
  }
  puts [format "pin_order: fabric bits west %d east %d, same order south to north: %s, reversed: %s, at another offset: %d" \
    [dict size $west] [dict size $east] [expr {$same_order ? "yes" : "no"}] [expr {$reversed ? "yes" : "no"}] $moved]
  if {$mode eq "fabric"} {
    if {!$same_order} {
      puts "pin_order: FAIL, fab_out leaves the east edge in another bit order than fab_in enters the west edge"
      exit 1
    }
    puts "pin_order: PASS, the fabric bus keeps its bit order from west to east"
    exit 0
  }
}
if {$failures} {
  exit 1
}

# Write the committed file
if {$mode eq "write"} {
  set channel [open $::env(PINS) w]
  puts $channel "# Pin order of $level, generated by scripts/pin_order.tcl (make pin-order); do not edit"
  puts $channel "# Source $::env(DATABASE), die [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] \
    [ord::dbu_to_microns [$die dy]]] um"
  puts $channel "# Offsets in um run from the west end of the north and south edges and from the south end of the west and"
  puts $channel "# east edges. Order counts every pin of the edge from that end. Pitch is the distance from the previous pin"
  puts $channel "# of the same interface on the edge. Supply pins are left out."
  puts $channel "# interface         side order pin                    layer offset   pitch"
  puts $channel [join $lines \n]
  close $channel
  puts "pin_order: wrote [llength $lines] pins of $level to $::env(PINS)"
  exit 0
}

# Hold the database to the committed file
set channel [open $::env(PINS)]
set committed {}
foreach line [split [read $channel] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend committed $line
  }
}
close $channel
set differences 0
foreach line $committed {
  if {$line ni $lines} {
    puts "pin_order: committed only: $line"
    incr differences
  }
}
foreach line $lines {
  if {$line ni $committed} {
    puts "pin_order: database only:  $line"
    incr differences
  }
}
if {$differences} {
  puts "pin_order: FAIL, $differences lines of [file tail $::env(DATABASE)] differ from $::env(PINS)"
  exit 1
}
puts "pin_order: PASS, [llength $lines] pins of [file tail $::env(DATABASE)] match $::env(PINS)"
