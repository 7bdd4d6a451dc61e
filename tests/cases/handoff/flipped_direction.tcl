# Bad input: intake_valid turned into an output in the top's abstract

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

# Flip the pin's direction in a copy of the abstract
set lef $case/tbin_top/tbin_top.lef
file delete $lef
set channel [open $source/tbin_top/tbin_top.lef]
set text [read $channel]
close $channel
set count [regsub {(PIN intake_valid\n\s+DIRECTION )INPUT} $text {\1OUTPUT} text]
if {$count != 1} {
  puts stderr "flipped_direction: intake_valid not found in $source/tbin_top/tbin_top.lef"
  exit 1
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "flipped_direction: intake_valid is an output in $lef"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "intake_valid is output in tbin_top.lef"
close $channel
