# ECO steps on a routed database

namespace eval eco {}

# Record the master and location of every cell
proc eco::snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Buffer the routed nets whose slew repair left over
# Repair judges slew on estimated wires, so a long routed net can stay over the limit on its extracted
# parasitics. Unchanged nets keep their extracted parasitics, so the violators are read from the timer and each
# gets a buffer halfway between its driver and the load.
proc eco::slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set lines [split [sta::redirect_string_end] \n]
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# List the input pins over the slew limit with their database pins and drivers
proc eco::slew_violator_loads {} {
  set loads {}
  foreach pin_name [eco::slew_violators] {
    set pin [get_pins $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend loads $pin_name $iterm $driver
  }
  return $loads
}

# Upsize the small buffers that drive slew violators
# A port buffer in an edge row drives about 120 um of M3 down a channel between slices to the spine, and a
# stronger driver serves it better than a second buffer in the narrow channel.
proc eco::upsize_slew_drivers {buffer_cell} {
  set count 0
  set done {}
  foreach {pin_name iterm driver} [eco::slew_violator_loads] {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $done $name] || ![regexp {^BUFx[234]_} [[$inst getMaster] getName]]} continue
    dict set done $name 1
    puts "eco: upsized $name ([[$inst getMaster] getName]) for $pin_name"
    replace_cell $name $buffer_cell
    incr count
  }
  puts "eco: $count slew drivers upsized"
  return $count
}

# Buffer each slew violator halfway between its driver and the load
# With a height, only loads at least that far above or below their driver pin (in um) are buffered. The buffer
# goes midway between the two cells' centres.
proc eco::buffer_slew_violators {buffer_cell prefix {min_height 0}} {
  puts "eco: [llength [eco::slew_violators]] pins over the slew limit"
  set count 0
  foreach {pin_name iterm driver} [eco::slew_violator_loads] {
    lassign [$driver getAvgXY] found from_x from_y
    lassign [$iterm getAvgXY] found to_x to_y
    set height [ord::dbu_to_microns [expr {abs($from_y - $to_y)}]]
    if {$height < $min_height} continue
    set from [[$driver getInst] getBBox]
    set to [[$iterm getInst] getBBox]
    set x [ord::dbu_to_microns [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin_name] -location [list $x $y] \
      -buffer_name ${prefix}_buf_$count -net_name ${prefix}_net_$count
    puts [format "eco: buffered %s at %.1f %.1f (%.1f um above or below its driver)" $pin_name $x $y $height]
  }
  return $count
}

# Delay the clock gates whose registers are early
# Each gate's registers are grouped by walking up their clock net through buffers and inverters. A gate whose
# earliest register lies more than the window before the latest register of the clock gets delay buffers
# beside it, in front of its clock pin, until its earliest register is inside the window.
proc eco::gate_of_register {iterm} {
  set net [$iterm getNet]
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc eco::register_latencies {clock corner} {
  set latencies {}
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $all $clock] {
    dict set latencies [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $latencies
}

# The arrival of a clock's rise at a pin at one corner, in ps
proc eco::clock_arrival {pin clock corner} {
  # Bring the timing up to date first, since arrivals are read from the timing graph
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrivals $clock $corner]]
}

# New nets have no extracted wire, and the net that loses the gate's clock pin loses its parasitics, so the
# timer is asked only for the first buffer's own delay, and the rest of the chain is counted from it.
proc eco::delay_early_gates {clock corner window buffer_cell {max_steps 8}} {
  set latencies [eco::register_latencies $clock $corner]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  set floor [expr {$latest - $window}]
  puts [format "eco: %s registers at %s from %.1f to %.1f ps, gates raised to %.1f ps" $clock $corner $earliest \
    $latest $floor]
  set gates {}
  dict for {iterm latency} $latencies {
    set gate [eco::gate_of_register $iterm]
    if {$gate ne ""} {
      dict lappend gates [$gate getName] [dict get $latencies $iterm]
    }
  }
  set count 0
  dict for {gate_name group} $gates {
    set group_earliest [tcl::mathfunc::min {*}$group]
    if {$group_earliest >= $floor} continue
    set gate [[ord::get_db_block] findInst $gate_name]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set clock_pin [get_pins $gate_name/CLK]
    set steps 1
    for {set step 1} {$step <= $steps} {incr step} {
      incr count
      insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $clock_pin] -load_pins $clock_pin \
        -location $location -buffer_name eco_gate_delay_$count -net_name eco_gate_delay_net_$count
      # The buffer and net names get a number appended, so the buffer is found from the gate's pin.
      set net [[$gate findITerm CLK] getNet]
      $net setSigType CLOCK
      set buffer [[$net getFirstOutput] getInst]
      if {$step == 1} {
        set delay [expr {[eco::clock_arrival $clock_pin $clock $corner]
          - [eco::clock_arrival [get_pins [$buffer getName]/A] $clock $corner]}]
        set steps [expr {min($max_steps, int(ceil(($floor - $group_earliest) / $delay)))}]
      }
    }
    puts [format "eco: %d delay buffers of %.1f ps before %s, whose registers started at %.1f ps" $steps $delay \
      $gate_name $group_earliest]
  }
  puts "eco: $count gate delay buffers"
  return $count
}

# Legalize with only new and resized cells free to move
proc eco::legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

# List every new, resized or moved cell
proc eco::moved {before} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend moved $inst
    }
  }
  return $moved
}

# Hold a routed trunk fixed through an ECO
# Every cell on a trunk net must be where it was routed, or its wire would no longer reach the pins. With changed
# set to route, a net that the ECO made or whose cells it changed or moved is routed again with the other nets.
proc eco::keep_trunk {nets moved {changed error}} {
  set touched {}
  foreach inst $moved { dict set touched [$inst getName] 1 }
  set kept 0
  set again {}
  foreach net $nets {
    set reason ""
    if {[$net getWire] eq "NULL"} {
      set reason "has no routed wire to keep"
    }
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set reason "has [[$iterm getInst] getName], which the ECO changed or moved"
      }
    }
    if {$reason eq ""} {
      trunk::set_wire_type $net FIXED
      incr kept
    } elseif {$changed eq "route"} {
      lappend again [$net getName]
    } else {
      error "eco: trunk net [$net getName] $reason"
    }
  }
  puts "eco: $kept trunk nets kept as fixed wire, [llength $again] routed again: $again"
}

# Unroute every signal net whose wire is not fixed
proc eco::unroute_all {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWireType] ne "FIXED"} {
      lappend nets $net
    }
  }
  eco::destroy_wires $nets
  puts "eco: [llength $nets] nets to route again"
  return [llength $nets]
}

# Remove the routed wire of each net
proc eco::destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Route the unrouted nets
# A pin that lost its access point beside a new cell stops the router (DRT-1231) although its net was not
# touched. That net is unrouted too and the route runs again. The error's text is only its code, and the session
# log is written in blocks, so the router's output is copied into a string to find the pin.
proc eco::route {drc_report {end_iter 64}} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      eco::check_route $drc_report
      return
    }
    set pin_name ""
    if {[string match *DRT-1231* $message]} {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name
    }
    if {$pin_name eq ""} {
      error $message
    }
    # The router prints the cell name with its brackets escaped, as the database may also hold it.
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: $pin_name stops the router, and its cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "eco: $pin_name has no access point, net [$net getName] unrouted, attempt $attempt"
    eco::destroy_wires [list $net]
  }
  error "eco: detailed routing still stops after four attempts"
}

# Stop unless the router left no violation
# The router ends at its iteration limit with violations still listed in its report, and a database written then
# would only be caught at sign-off.
proc eco::check_route {drc_report} {
  if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report ($drc_report)"
  }
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$violations > 0} {
    error "eco: the router left $violations violations (see $drc_report)"
  }
  puts "eco: the router left no violation"
}
