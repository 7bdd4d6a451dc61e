# Hand-off netlists, abstract and parasitics

set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(HANDOFF_DATABASE)
file mkdir $out

# Write the netlist with and without supply pins
write_verilog $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v

# Write the top's abstract with the whole outline obstructed on each obstructed layer
# The slice's abstract comes from its own views script. The top's gets one outline rectangle for each layer that
# the abstract obstructs, so that nothing at chip level routes through the block.
if {$level eq "tbin_top"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  set die [[ord::get_db_block] getDieArea]
  set outline [format "      RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns [$die xMin]] \
    [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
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
  puts "export: wrote $out/$level.lef"
}

# Extract parasitics
# ASAP7 has one rule set, so one extraction serves every timing corner. The database is not written after it,
# because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$level.spef
puts "export: wrote the netlists and parasitics of $level to $out"
