# Bad input: sign-off names the early slice views while the top reads the final ones

set source $::env(HANDOFF_OUT)
set case $::env(CASE_OUT)

# Link every view of both levels
foreach level {tbin_slice tbin_top} {
  file mkdir $case/$level
  foreach path [glob -type f $source/$level/*] {
    file link -symbolic $case/$level/[file tail $path] [file normalize $path]
  }
}

# Point the configuration's slice views at the early ones
set channel [open $::env(SIGNOFF_CONFIG)]
set text [read $channel]
close $channel
set count [regsub {(slice_views = ")([^"]*)/views"} $text {\1\2/views-early"} text]
if {$count != 1} {
  puts stderr "renamed_slice_views: no slice_views entry in $::env(SIGNOFF_CONFIG)"
  exit 1
}
set channel [open $case/signoff.toml w]
puts -nonewline $channel $text
close $channel
puts "renamed_slice_views: $case/signoff.toml names the early slice views"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "sign-off reads [file normalize build/tbin_slice/views-early/tbin_slice.lef]"
close $channel
