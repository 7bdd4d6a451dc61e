# Flat timing across the hierarchy

set script flat_timing
source [file join [file dirname [info script]] hierarchy_design.tcl]
set checks [dict get {slow {setup hold} fast {hold}} $corner]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]

# Check that every endpoint is constrained
# The resets are bounded by set_max_delay instead of an input delay, so that one check of check_setup is left out.
sta::with_output_to_variable text {
  check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_problems [string trim $text]
if {$setup_problems ne ""} {
  puts $setup_problems
  lappend failures "check_setup reports unconstrained or unclocked objects"
}
progress "check_setup [expr {$setup_problems eq "" ? "clean" : "not clean"}]"

# Collect the slice pins, without the clock
set boundary {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[get_property $pin lib_pin_name] eq "gpu_clk"} continue
    lappend boundary $pin
  }
}
progress "[llength $boundary] slice boundary pins"

# Report each check over the whole design and across the slice boundary
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  puts [format "FIGURE flat_%s_wns_%s_%s_ps %.1f" $check $mode $corner $worst]
  puts [format "FIGURE flat_%s_tns_%s_%s_ps %.1f" $check $mode $corner $total]
  progress [format "%s at %s: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $check $corner $worst $total $violations]
  if {$worst < 0} {
    lappend failures [format "%s missed at %s by %.1f ps" $check $corner [expr {-$worst}]]
  }

  # Worst paths across the slice boundary, one an endpoint
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    lappend failures "no $check path crosses the slice boundary"
    continue
  }
  set boundary_worst [get_property [lindex $ends 0] slack]
  puts [format "FIGURE flat_%s_boundary_wns_%s_%s_ps %.1f" $check $mode $corner $boundary_worst]
  progress [format "%s across the slice boundary: worst %.1f ps, %d paths listed" $check $boundary_worst [llength $ends]]
  puts [format "%-9s %-10s %-70s %s" slack direction startpoint endpoint]
  foreach end $ends {
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set from_slice [string match "g_slice*" $from]
    set to_slice [string match "g_slice*" $to]
    set direction [expr {$from_slice ? ($to_slice ? "slice" : "to top") : ($to_slice ? "to slice" : "top")}]
    puts [format "%9.1f %-10s %-70s %s" [get_property $end slack] $direction $from $to]
  }
  sta::set_report_path_format full_clock_expanded
  sta::report_path_ends [lrange $ends 0 0]
}

# Time the resets' paths to the ready and valid outputs at both corners
# They run through the reset synchronizers' asynchronous clear and an AND gate, so the timer finds them only with
# the clear arcs enabled. Their bound is the reset's set_max_delay less the output delay of the port.
foreach {reset output} {gpu_rst_n intake_ready gpu_rst_n resolve_ready gpu_rst_n list_valid presetn apb_pready} {
  set ends [find_timing_paths -path_delay max -from [get_ports $reset] -to [get_ports $output]]
  if {![llength $ends]} {
    lappend failures "no path from $reset to $output is timed"
    progress "$reset to $output: no path timed"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "FIGURE flat_reset_%s_%s_%s_ps %.1f" $output $mode $corner $slack]
  progress [format "%s to %s: arrival %.1f ps, required %.1f ps, slack %.1f ps" $reset $output \
    [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] $slack]
  if {$slack < 0} {
    lappend failures [format "%s to %s missed at %s by %.1f ps" $reset $output $corner [expr {-$slack}]]
  }
}

# Time scan_en to every scan-enable and clock-gate test-enable pin
# The functional mode holds scan_en at 0. In shift it is free, and each of these pins must have a timed setup and
# hold check, at the slow and the fast corner alike.
if {$mode eq "shift"} {
  set enable_pins {}
  foreach pattern {SDF* ICG*} {
    set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
    if {[llength $cells]} {
      lappend enable_pins {*}[get_pins -of_objects $cells -filter "lib_pin_name == SE"]
    }
  }
  set untimed 0
  set worst_setup Inf
  set worst_hold Inf
  foreach pin $enable_pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) == Inf
        || abs($hold) == Inf} {
      incr untimed
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  progress [format "scan_en reaches %d scan-enable pins, %d untimed; worst setup %s ps, worst hold %s ps" \
    [llength $enable_pins] $untimed $worst_setup $worst_hold]
  if {![llength $enable_pins]} {
    lappend failures "no scan-enable pin found"
  } elseif {$untimed} {
    lappend failures "$untimed of [llength $enable_pins] scan-enable pins have no timed check"
  } else {
    puts [format "FIGURE flat_scan_en_setup_%s_ps %.1f" $corner $worst_setup]
    puts [format "FIGURE flat_scan_en_hold_%s_ps %.1f" $corner $worst_hold]
    if {$worst_setup < 0 || $worst_hold < 0} {
      lappend failures [format "scan_en missed at %s, setup %.1f ps, hold %.1f ps" $corner $worst_setup $worst_hold]
    }
  }
} else {
  progress "scan_en is held at 0 in $mode, and its paths are timed in shift"
}

# Verdict
if {[llength $failures]} {
  foreach failure $failures { puts "$script: FAIL, $failure" }
  puts "$script: FAIL, mode $mode, corner $corner"
  exit 1
}
progress "PASS, mode $mode, corner $corner"
