# Slice libraries

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Time through the asynchronous set and clear arcs
# The timer leaves them off by default, and the resets reach the ready and valid outputs only through them.
sta::set_preset_clr_arcs_enabled 1

# Read timing views for the slow corner, and the fast one where hold is repaired
# The releases are named, because the kit ships a second, later fast-corner SIMPLE RVT file beside the first.
# The SRAM has a single typical Liberty view, which serves every corner under the SDC's extra derate.
set corners [expr {[info exists ::env(SLICE_CORNERS)] ? $::env(SLICE_CORNERS) : "slow"}]
set corner_tags {slow SS fast FF typical TT}
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
    }
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $liberty_dir/fakeram_256x64.lib
}
