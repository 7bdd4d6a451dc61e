# Libraries of the top

set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Time through the asynchronous set and clear arcs
# The timer leaves them off by default, and the resets reach the ready and valid outputs only through them.
sta::set_preset_clr_arcs_enabled 1

# Read physical views
proc read_top_lefs {} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $::env(SLICE_LEF)
}

# Read the slow and fast corners
# The slice's own Liberty joins its corner once the slice has views; until then its pins stay untimed.
proc read_top_liberty {} {
  global platform_dir
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
    }
    foreach lib $::env(SLICE_LIBS) {
      if {[string match "*_$corner.lib" $lib]} {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Set wire parasitics
proc set_top_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Open the previous stage
proc open_top_stage {name} {
  read_db $::env(TOP_BUILD)/$name.odb
  read_top_liberty
  set_top_rc
}

# Remove the global router's M8 guides
# M8 is in the global router's range only for its capacity model, and detailed routing stops on a guide outside
# M2 to M7 (DRT-0155). A net whose pin on M7 and buffer share one routing cell at the north edge gets an M8 guide
# over its pin beside the M7 one.
proc drop_power_layer_guides {} {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "M8"} {
        odb::dbGuide_destroy $guide
        incr dropped
      }
    }
  }
  puts "route: $dropped M8 guides removed"
}
