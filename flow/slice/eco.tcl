# Slice ECO on the routed database

set build $::env(SLICE_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $build/6_final.odb
source flow/slice/libraries.tcl
source flow/slice/settings.tcl

# Keep the padding of clock gates and wide cells through legalisation
# Without it, the legalisation after repair let 253 padded cells of the slice (slice-eco-2) and 218 of the top
# (top-route-3) lose their free site.
source flow/common/padding.tcl
padding::apply
source flow/common/port_nets.tcl
source flow/common/fill.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/tbin_slice_func.sdc
read_sdc flow/sdc/tbin_slice_scan_off.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Give port nets their own names
port_nets::rename

# Time on the extracted parasitics
# Read once without a corner, the parasitics left fast-corner hold a few ps away from sign-off's, so each corner
# reads them.
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}

# Hold slew under the sign-off's limit
# The kit's Liberty allows more than the 320 ps that sign-off holds every pin to, so repair aims 20 ps lower.
set_max_transition 300 [current_design]

# Record where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair slew, setup and hold on the routed design
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
# Hold inside the slice reads a few ps worse in flat timing across the hierarchy than alone, so repair keeps 8 ps.
repair_timing -hold -hold_margin 8

# Buffer the routed nets whose slew repair left over
# Repair judges slew on estimated wires, so a long routed net can stay over the limit on its extracted
# parasitics (slice-eco-1: 445.8 ps at one pin of a 64 um net). The unchanged nets keep their extracted
# parasitics here, so the violators are read from the timer and each gets a buffer halfway between its
# driver and the load.
proc slew_violators {} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] \n]
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
set slow_pins [slew_violators]
puts "eco: [llength $slow_pins] pins over the slew limit after repair"
set count 0
foreach pin_name $slow_pins {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set from [[$driver getInst] getBBox]
  set to [[$iterm getInst] getBBox]
  set x [ord::dbu_to_microns [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]]
  set y [ord::dbu_to_microns [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]
  incr count
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $pin_name] \
    -location [list $x $y] -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
  puts "eco: buffered $pin_name at $x $y"
}

# Legalize with only new and resized cells free to move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find every new, resized or moved cell
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend moved $inst
  }
}

# Unroute the nets of those cells
proc add_nets {inst} {
  upvar changed changed
  set added 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
      dict set changed [$net getName] $net
      incr added
    }
  }
  return $added
}
set changed {}
foreach inst $moved {
  add_nets $inst
}

# Unroute the neighbours' nets too
# A resized or new cell can take the access point of a pin beside it, and the router then stops on that pin
# (DRT-1231) although its net was not touched.
set reach [ord::microns_to_dbu 1.5]
set areas {}
foreach inst $moved {
  set box [$inst getBBox]
  lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set neighbours 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
    incr neighbours [add_nets $inst]
    break
  }
}
puts "eco: $neighbours nets of neighbouring cells unrouted as well"
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

# Route the changed nets
set_routing_layers -signal M2-M6 -clock M5-M6
# A pin that lost its access point beside a new cell stops the router (DRT-1231) although its net was not
# touched. That net is unrouted too and the route runs again.
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  if {![catch {detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} break
  # The error's text is only its code, so the pin is read from the log.
  set pin_name ""
  if {[string match *DRT-1231* $message] && [file exists $build/logs/eco.log]} {
    set channel [open $build/logs/eco.log]
    foreach line [split [read $channel] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $channel
  }
  if {$pin_name eq ""} {
    error $message
  }
  set pin_name [string map {\\ ""} $pin_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco: $pin_name has no access point, net [$net getName] unrouted, attempt $attempt"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {$attempt == 4} {
    error "eco: detailed routing still stops at $pin_name"
  }
}

# Fill again and connect supplies
fill::place

# Write the database before extraction, which drops the router's patches
write_db $build/6_eco.odb
write_def $build/6_eco.def
write_verilog $build/6_eco.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_eco.spef
