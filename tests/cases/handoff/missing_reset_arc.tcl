# Bad input: the arcs from presetn left out of the top's slow Liberty view

set source $::env(HANDOFF_OUT)
set case $::env(CASE_OUT)

# Link every view of both levels
foreach level {tbin_slice tbin_top} {
  file mkdir $case/$level
  foreach path [glob -type f $source/$level/*] {
    file link -symbolic $case/$level/[file tail $path] [file normalize $path]
  }
}
file copy $::env(SIGNOFF_CONFIG) $case/signoff.toml

# Relate every presetn arc to pclk instead in a copy of the view
# This is what a view written with the timer's clear arcs off lacks, while the file still reads.
set lib $case/tbin_top/tbin_top_slow.lib
file delete $lib
set channel [open $source/tbin_top/tbin_top_slow.lib]
set text [read $channel]
close $channel
set count [regsub -all {(related_pin\s*:\s*"?)presetn("?\s*;)} $text {\1pclk\2} text]
if {$count == 0} {
  puts stderr "missing_reset_arc: no arc from presetn in $source/tbin_top/tbin_top_slow.lib"
  exit 1
}
set channel [open $lib w]
puts -nonewline $channel $text
close $channel
puts "missing_reset_arc: $count arcs from presetn related to pclk in $lib"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "tbin_top_slow.lib has no arc from presetn to apb_pready"
close $channel
