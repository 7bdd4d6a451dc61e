# Bad input: the top's abstract leaves out one M7 strip between two reserved tracks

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

# Drop the strip between the first two channels in a copy of the abstract
set lef $case/tbin_top/tbin_top.lef
file delete $lef
set channel [open $source/tbin_top/tbin_top.lef]
set text [read $channel]
close $channel
set lines {}
set in_obstruction 0
set layer ""
set strips 0
foreach line [split $text \n] {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  }
  if {$in_obstruction} {
    regexp {^\s*LAYER (\S+) ;} $line -> layer
  }
  if {$layer eq "M7" && [regexp {^\s*RECT } $line] && [incr strips] == 2} {
    puts "missing_m7_strip: left out [string trim $line]"
    continue
  }
  lappend lines $line
}
if {$strips < 2} {
  puts stderr "missing_m7_strip: fewer than two M7 strips in $source/tbin_top/tbin_top.lef"
  exit 1
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "missing_m7_strip: the second M7 strip is left out of $lef"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "M7 track at x 0.336 um is not reserved and is left open from y 0.000 um"
close $channel
