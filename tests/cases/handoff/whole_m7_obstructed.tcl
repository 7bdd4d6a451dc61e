# Bad input: the top's abstract obstructs the whole outline on M7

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

# Replace the M7 strips by one outline rectangle in a copy of the abstract
set lef $case/tbin_top/tbin_top.lef
file delete $lef
set channel [open $source/tbin_top/tbin_top.lef]
set text [read $channel]
close $channel
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
  puts stderr "whole_m7_obstructed: no SIZE in $source/tbin_top/tbin_top.lef"
  exit 1
}
set outline [format "      RECT  0.000 0.000 %.3f %.3f ;" $width $height]
set lines {}
set in_obstruction 0
set layer ""
set count 0
foreach line [split $text \n] {
  if {[string trim $line] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer eq "M7"} {
      lappend lines $line $outline
      incr count
      continue
    }
  } elseif {$in_obstruction && $layer eq "M7" && [regexp {^\s*RECT } $line]} {
    continue
  }
  lappend lines $line
}
if {$count != 1} {
  puts stderr "whole_m7_obstructed: no M7 obstruction in $source/tbin_top/tbin_top.lef"
  exit 1
}
set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "whole_m7_obstructed: M7 is obstructed over the whole outline in $lef"

# Name the mismatch that the check must report
set channel [open $case/expected w]
puts $channel "reserved M7 track at x 0.208 um is covered by an obstruction"
close $channel
