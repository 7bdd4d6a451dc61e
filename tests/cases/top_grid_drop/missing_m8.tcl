# Bad input: no M8 straps over one slice

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Find slice 2
set slice ""
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {g_slice[2].u_slice}} {
    set slice $inst
  }
}
if {$slice eq ""} {
  puts "missing_m8: no g_slice\[2\].u_slice in $::env(DATABASE)"
  exit 1
}
set area [$slice getBBox]

# Remove the M8 straps over it and every via that lands on them
# This is the grid that the top gets when its macro grid for a row misses one slice.
set straps 0
set vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set doomed {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        lassign [$box getViaXY] x y
        if {"M8" in $layers && [$area xMin] <= $x && $x <= [$area xMax] && [$area yMin] <= $y && $y <= [$area yMax]} {
          lappend doomed $box
          incr vias
        }
      } elseif {[[$box getTechLayer] getName] eq "M8" && [$box xMin] >= [$area xMin] - 4000
                && [$box xMax] <= [$area xMax] + 4000 && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        lappend doomed $box
        incr straps
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
    }
  }
}
puts "missing_m8: removed $straps M8 straps and $vias vias over g_slice\[2\].u_slice"
if {!$straps} {
  puts "missing_m8: no M8 strap found over the slice"
  exit 1
}
write_db $::env(OUTPUT)
