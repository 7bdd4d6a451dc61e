# VT swaps on a routed database

namespace eval eco {}

# Tell whether a cell drives a clock net
proc eco::drives_clock {inst} {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap cells on the paths under the margin (ps) to another flavour, in rounds
# A flavour of the same cell has the same footprint and pins, so the routed wires stay as they are and the
# extracted parasitics still hold. After many swaps the timer's worst slack goes stale, though: on clean-4's
# routed slice, 1,390 swaps left every net annotated and the worst path at +8.3 ps, while worst_slack read
# -370.5 ps. Reading the parasitics again updates the whole timing, so the stage's eco::read_parasitics runs
# after each round. The picker takes a path end and names its cells with their stems, the master names
# without the flavour. Cells that drive a clock net keep their flavour, so the clock tree does not move.
proc eco::swap_vt_in_rounds {delay margin picker flavour label} {
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set path_ends [find_timing_paths -path_delay $delay -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $margin]
    if {[llength $path_ends] == 0} break
    set round_swaps 0
    foreach path_end $path_ends {
      # A cell appears once for each of its pins on the path, and is swapped the first time only
      foreach {inst stem} [$picker $path_end] {
        if {[get_property $inst ref_name] eq "$stem$flavour"} continue
        if {[get_lib_cells -quiet */$stem$flavour] eq "" || [eco::drives_clock $inst]} continue
        puts "eco: [get_full_name $inst] [get_property $inst ref_name] to $stem$flavour at\
          [get_full_name [get_property $path_end endpoint]]"
        replace_cell [get_full_name $inst] $stem$flavour
        incr round_swaps
      }
    }
    incr swapped $round_swaps
    puts "eco: $label round $round, [llength $path_ends] endpoints under $margin ps,\
      $round_swaps cells to ${flavour}VT"
    if {$round_swaps == 0} break
    eco::read_parasitics
  }
  return $swapped
}

# Name the RVT and LVT cells between the launching and the capturing register
proc eco::setup_path_cells {path_end} {
  set insts {}
  set registers {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL"} continue
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $inst ref_name]]} {
      lappend registers [llength $insts]
    }
    lappend insts $inst
  }
  if {[llength $registers] < 2} {
    return {}
  }
  set cells {}
  foreach inst [lrange $insts [expr {[lindex $registers 0] + 1}] [expr {[lindex $registers end] - 1}]] {
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [get_property $inst ref_name] -> stem]} {
      lappend cells $inst $stem
    }
  }
  return $cells
}

# Name the LVT and SLVT cells ahead of the capturing register
# A path with no such cell, such as a scan connection from one register straight into the next, names its
# launching register instead.
proc eco::hold_path_cells {path_end} {
  set insts {}
  set launch ""
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst in $insts} continue
    if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]] && $launch eq "" && ![llength $insts]} {
      set launch $inst
      continue
    }
    lappend insts $inst
  }
  set cells {}
  foreach inst [lrange $insts 0 end-1] {
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} [get_property $inst ref_name] -> stem]} {
      lappend cells $inst $stem
    }
  }
  if {![llength $cells] && $launch ne ""
      && [regexp {^(.*_ASAP7_75t_)(L|SL)$} [get_property $launch ref_name] -> stem]} {
    lappend cells $launch $stem
  }
  return $cells
}

# Swap the data cells of paths under the setup margin to SLVT
# Flops, clock gates and macros keep their flavour, so hold does not move.
proc eco::swap_vt_on_setup_paths {margin} {
  return [eco::swap_vt_in_rounds max $margin eco::setup_path_cells SL VT]
}

# Swap the data cells of paths under the hold margin to RVT, the slowest flavour
proc eco::swap_vt_on_hold_paths {margin} {
  return [eco::swap_vt_in_rounds min $margin eco::hold_path_cells R "hold VT"]
}

# Swap the drivers of slew violators to SLVT
# The stronger flavour of the same cell has the same footprint, so no wire moves. A driver of a clock net keeps
# its flavour.
proc eco::swap_vt_on_slew {} {
  set swapped 0
  set done {}
  foreach {pin_name iterm driver} [eco::slew_violator_loads] {
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [eco::drives_clock [get_cells $name]]} {
      puts "eco: $name ($master) drives $pin_name over the slew limit and keeps its flavour"
      continue
    }
    puts "eco: $name $master to ${stem}SL for $pin_name"
    replace_cell $name ${stem}SL
    incr swapped
  }
  return $swapped
}

# Share of standard cells that are SLVT, in percent
# Taps, fill and macros are not counted, as in the specification's limit.
proc eco::slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
      incr slvt
    }
  }
  return [expr {$total ? 100.0 * $slvt / $total : 0.0}]
}

# Swap SLVT data cells with the most setup slack to LVT until the share is under the limit
# LVT has the same footprint and no limit, and a slower cell only adds hold slack. Cells go in batches, those
# with the most slack first, each over the setup margin (ps) with outputs under the slew bound (ps), so the slew
# drivers swapped to SLVT keep their flavour. Drivers of clock nets keep theirs too. The parasitics are read
# again after each batch, and a batch that takes the worst setup slack below where it started, or below the
# margin where it started above, is swapped back and tried again at half the size.
proc eco::hold_slvt_share {limit margin slew_bound} {
  set share [eco::slvt_share]
  puts [format "eco: SLVT share %.2f%% against %.2f%%" $share $limit]
  set start_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set floor [expr {min($start_wns, $margin)}]
  set batch_size 400
  set swapped 0
  while {$share > $limit && $batch_size >= 10} {
    set total 0
    set slvt 0
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      incr total
      if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> stem]} continue
      incr slvt
      set cell [sta::find_instance [$inst getName]]
      if {[eco::drives_clock $cell] || [get_lib_cells -quiet */${stem}L] eq ""} continue
      set slack [eco::cell_setup_slack $cell]
      if {$slack > $margin && [eco::cell_output_slew $cell] < $slew_bound} {
        lappend candidates [list $slack $cell $stem]
      }
    }
    set needed [expr {$slvt - int(floor($limit * $total / 100.0))}]
    set batch [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {min($needed, $batch_size) - 1}]]
    puts "eco: $slvt of $total cells SLVT, $needed to swap, [llength $candidates] with over $margin ps of setup\
      slack, a batch of [llength $batch]"
    if {![llength $batch]} break
    foreach candidate $batch {
      lassign $candidate slack cell stem
      replace_cell $cell ${stem}L
    }
    eco::read_parasitics
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$wns < $floor} {
      puts [format "eco: the batch took setup to %.1f ps, under %.1f ps; swapped back" $wns $floor]
      foreach candidate $batch {
        lassign $candidate slack cell stem
        replace_cell $cell ${stem}SL
      }
      eco::read_parasitics
      set batch_size [expr {$batch_size / 2}]
      continue
    }
    incr swapped [llength $batch]
    set share [eco::slvt_share]
  }
  puts [format "eco: %d cells to LVT, SLVT share %.2f%%" $swapped $share]
  return $swapped
}

# Worst setup slack over a cell's pins, in ps
# A pin on no timed path reads as infinite slack.
proc eco::cell_setup_slack {cell} {
  set worst Inf
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Worst slew over a cell's outputs, in ps
proc eco::cell_output_slew {cell} {
  set worst 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
