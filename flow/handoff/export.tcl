# Hand-off netlists, abstract and parasitics

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(HANDOFF_DATABASE)
file mkdir $out

# Write the netlist with and without supply pins
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v

# Write the top's abstract
# The slice's abstract comes from its own views script. The top's gets one outline rectangle for each layer that
# the abstract obstructs, so that nothing at chip level routes through the block, except over the reserved M7
# tracks.
if {$level eq "tbin_top"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set die_x1 [$die xMin]
  set die_x2 [$die xMax]
  set die_y1 [ord::dbu_to_microns [$die yMin]]
  set die_y2 [ord::dbu_to_microns [$die yMax]]
  set outline [format "      RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $die_x1] $die_y1 \
    [ord::dbu_to_microns $die_x2] $die_y2]

  # Cut a channel over each reserved M7 track
  # The tech LEF gives M7 wires a width of 0.032 um and a spacing of 0.072 um beside any shape wider than 0.032 um.
  # Every obstruction strip left between channels is 0.080 um wide, so each channel is 0.176 um wide, centred on
  # its track, and a chip wire of minimum width on the track keeps its spacing to both strips.
  set first [ord::microns_to_dbu [expr {0.016 + 3 * 0.064}]]
  set period [ord::microns_to_dbu [expr {4 * 0.064}]]
  set half_channel [ord::microns_to_dbu [expr {0.032 / 2 + 0.072}]]
  set m7_strips {}
  set left $die_x1
  set channels 0
  for {set track [expr {$die_x1 + $first}]} {$track < $die_x2} {incr track $period} {
    if {$track - $half_channel > $left} {
      lappend m7_strips [format "      RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $left] $die_y1 \
        [ord::dbu_to_microns [expr {$track - $half_channel}]] $die_y2]
    }
    set left [expr {$track + $half_channel}]
    incr channels
  }
  if {$left < $die_x2} {
    lappend m7_strips [format "      RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $left] $die_y1 \
      [ord::dbu_to_microns $die_x2] $die_y2]
  }

  # Replace the obstructions
  set channel [open $out/$level.lef]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstruction 0
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER M7\s} $line]} {
      lappend rewritten $line {*}$m7_strips
      continue
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s} $line]} {
      lappend rewritten $line $outline
      continue
    } elseif {$in_obstruction} {
      continue
    }
    lappend rewritten $line
  }
  set channel [open $out/$level.lef w]
  puts -nonewline $channel [join $rewritten \n]
  close $channel
  puts "export: wrote $out/$level.lef, M7 obstructed outside $channels channels over the reserved tracks"
}

# Extract parasitics
# ASAP7 has one rule set, so one extraction serves every timing corner. The database is not written after it,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef
puts "export: wrote the netlists and parasitics of $level to $out"
