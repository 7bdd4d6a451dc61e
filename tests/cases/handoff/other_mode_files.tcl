# Bad input: sign-off reads another file set for the top's functional mode than the hand-off wrote

set source $::env(HANDOFF_OUT)
set case $::env(CASE_OUT)

# Link every view of both levels
foreach level {tbin_slice tbin_top} {
  file mkdir $case/$level
  foreach path [glob -type f $source/$level/*] {
    file link -symbolic $case/$level/[file tail $path] [file normalize $path]
  }
}

# Drop the scan ports' file from the functional mode
set channel [open $::env(SIGNOFF_CONFIG)]
set text [read $channel]
close $channel
set count [regsub {sdc = \["flow/sdc/tbin_top_func.sdc", "flow/sdc/tbin_top_scan.sdc"\]} $text \
  {sdc = ["flow/sdc/tbin_top_func.sdc"]} text]
if {$count != 1} {
  puts stderr "other_mode_files: no functional mode files in $::env(SIGNOFF_CONFIG)"
  exit 1
}
set channel [open $case/signoff.toml w]
puts -nonewline $channel $text
close $channel
puts "other_mode_files: $case/signoff.toml reads flow/sdc/tbin_top_func.sdc alone in the functional mode"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "sign-off reads 'flow/sdc/tbin_top_func.sdc'"
close $channel
