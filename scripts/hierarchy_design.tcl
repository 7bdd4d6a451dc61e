# Flat design of the top and its slices

set started [clock seconds]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set mode $::env(MODE)
set netlists $::env(NETLISTS)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
set slice_count [expr {[info exists ::env(SLICE_COUNT)] ? $::env(SLICE_COUNT) : 8}]
set failures {}

proc progress {text} {
  puts [format "%s: %4d s  %s" $::script [expr {[clock seconds] - $::started}] $text]
}

# Check the inputs
# Sign-off reads extracted parasitics. Placement estimates are written under their own name, so a development run
# can never stand in for one.
if {$parasitics ni {extracted placement}} {
  error "$script: PARASITICS is '$parasitics', not extracted or placement"
}
set spef_suffix [expr {$parasitics eq "extracted" ? "spef" : "placement.spef"}]
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "$script: CORNER is '$corner', not slow or fast"
}
if {[info exists ::env(SDC_FILES)]} {
  set sdc_files $::env(SDC_FILES)
} elseif {$mode eq "func"} {
  set sdc_files {flow/sdc/tbin_top_func.sdc flow/sdc/tbin_top_scan.sdc}
} elseif {$mode eq "shift"} {
  set sdc_files {flow/sdc/tbin_top_shift.sdc flow/sdc/tbin_top_scan.sdc}
} else {
  error "$script: MODE is '$mode', not func or shift"
}
foreach file [list $netlists/tbin_top.v $netlists/tbin_slice.v $netlists/tbin_top.$spef_suffix \
    $netlists/tbin_slice.$spef_suffix {*}$sdc_files] {
  if {![file exists $file]} {
    error "$script: FAIL, missing input $file"
  }
}
progress "mode $mode, corner $corner, $parasitics parasitics from $netlists"
if {$parasitics eq "placement"} {
  progress "development run on placement estimates: no figure of this run is a sign-off figure"
}

# Time through the asynchronous set and clear arcs
# The timer leaves them off by default, and the resets reach the ready and valid outputs only through them.
# PRESET_CLR_ARCS=0 keeps the default, so that the reset-path check is seen to fail without them.
sta::set_preset_clr_arcs_enabled [expr {[info exists ::env(PRESET_CLR_ARCS)] ? $::env(PRESET_CLR_ARCS) : 1}]

# Read the corner's libraries
# The SRAM has a single typical view, which serves both corners under the derate set below.
# The clock gates' CLK to GCLK arc under "when ENA + !ENA * SE" has a fall edge only. Where that condition holds (SE
# at 1 in shift), sta turns off the unconditional arc beside it, which carries the rise, and the registers behind
# every gate go unclocked. The sequential libraries are therefore read from a copy without that condition.
suppress_msg 1212
set tag [dict get $corner_tags $corner]
file mkdir $netlists/liberty
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }

  # Drop the fall-only condition of each clock gate
  set kit_file $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set channel [open $kit_file]
  set text [read $channel]
  close $channel
  set gates [regexp -all {\n\s*cell \(ICGx} $text]
  set dropped [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$gates == 0 || $dropped != $gates} {
    error "$script: FAIL, [file tail $kit_file] has $gates clock gates but $dropped fall-only conditions"
  }
  set gate_file $netlists/liberty/[file tail $kit_file]
  set channel [open $gate_file.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $gate_file.[pid] $gate_file
  read_liberty $gate_file
}
progress "dropped the fall-only condition of the clock gates in the sequential libraries"
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
progress "read the $corner libraries"

# Link both netlists
read_verilog $netlists/tbin_slice.v
read_verilog $netlists/tbin_top.v
link_design tbin_top
set slices [get_cells -filter "ref_name == tbin_slice" *]
if {[llength $slices] != $slice_count} {
  error "$script: FAIL, tbin_top holds [llength $slices] instances of tbin_slice, not $slice_count"
}
set leaves 0
set black_boxes {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} { lappend black_boxes [get_full_name $instance] }
}
$iterator finish
if {[llength $black_boxes]} {
  error "$script: FAIL, [llength $black_boxes] instances have no Liberty cell, first [lrange $black_boxes 0 4]"
}
progress "linked tbin_top with [llength $slices] slices, $leaves cells"

# Read parasitics, the slice's once for each instance
read_spef $netlists/tbin_top.$spef_suffix
foreach slice $slices {
  read_spef -path [get_full_name $slice] $netlists/tbin_slice.$spef_suffix
}
progress "read parasitics of the top and [llength $slices] slices"

# Check annotation
# Every driver with a load must have its net's parasitics. A tie cell on an unused net has none in either source.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set unloaded 0
foreach line [split [string trim $text] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} continue
  if {[regexp {^  \S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    error "$script: FAIL, unparsed annotation line '$line'"
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
progress "[llength $unannotated] loaded drivers without full parasitics, $unloaded drivers without a load"
if {[llength $unannotated]} {
  set message "[llength $unannotated] drivers lack parasitics, first [lrange $unannotated 0 4]"
  if {$parasitics eq "extracted"} {
    error "$script: FAIL, $message"
  }
  progress "development run continues although $message"
}

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
  progress "read $file"
}
set_propagated_clock [all_clocks]

# Derate the SRAM by 10%, because its Liberty is a single typical view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
