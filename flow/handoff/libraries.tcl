# Hand-off libraries of the top

# Time through the asynchronous set and clear arcs
# The timer leaves them off by default, and the resets reach the ready and valid outputs only through them.
sta::set_preset_clr_arcs_enabled 1

# Read the cells and the slice views of the named corners
# The flow's own loader knows only the slow and fast corners, and the hand-off needs typical too.
proc read_handoff_liberty {corners slice_views} {
  set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tags {slow SS typical TT fast FF}
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $tags $corner]
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
      }
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $slice_views/tbin_slice_$corner.lib
  }
}
