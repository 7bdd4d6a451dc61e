# Transparency binner top power grid

source [file dirname [info script]]/libraries.tcl
open_top_stage 2_floorplan

set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slice straps
# The offsets of each row's M8 straps come from the first slice of the row as placed, so the straps lie
# exactly over that row's M6 straps whatever its orientation.
proc slice_straps {inst net} {
  set centers {}
  set box [$inst getBBox]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $net} {
      foreach geometry [$term getGeometries] {
        lassign $geometry layer rect
        if {[$layer getName] eq "M6"} {
          lappend centers [expr {([$rect yMin] + [$rect yMax]) / 2 - [$box yMin]}]
        }
      }
    }
  }
  return [lsort -integer -unique $centers]
}

set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbin_slice"} {
    if {[$inst getOrient] eq "R0"} {
      lappend north $inst
    } else {
      lappend south $inst
    }
  }
}
set row_power [slice_straps [lindex $north 0] VDD]
set slice_pitch [expr {[lindex $row_power 1] - [lindex $row_power 0]}]
puts "pdn: slice M6 straps every [ord::dbu_to_microns $slice_pitch] um"

# Find each row's strap offsets
# An M8 ground strap lies over the first slice ground strap that leaves room for two M8 straps of 1.6 um.
proc row_offsets {inst slice_pitch} {
  set first_power [ord::dbu_to_microns [lindex [slice_straps $inst VDD] 0]]
  set first_ground [ord::dbu_to_microns [lindex [slice_straps $inst VSS] 0]]
  set pitch [ord::dbu_to_microns $slice_pitch]
  while {$first_ground < $first_power + 2.0} {
    set first_ground [expr {$first_ground + $pitch}]
  }
  return [list $first_power [expr {$first_ground - $first_power}]]
}
set widest_gap 0
foreach inst [list [lindex $north 0] [lindex $south 0]] {
  set widest_gap [expr {max($widest_gap, [lindex [row_offsets $inst $slice_pitch] 1])}]
}

# Space the M8 pairs by whole slice pitches
set m8_pitch [ord::dbu_to_microns $slice_pitch]
while {$m8_pitch < 2 * $widest_gap} {
  set m8_pitch [expr {$m8_pitch + [ord::dbu_to_microns $slice_pitch]}]
}
puts "pdn: M8 pairs every $m8_pitch um"

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Add rails and spine straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
source [file dirname [info script]]/spine_straps.tcl
add_pdn_stripe -grid top -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
  -offset $m6_strap_offset

# Add M7 straps between reserved tracks
# Each strap is one track wide on the middle one of the three kept tracks. A wider M7 shape needs 0.072 um of
# spacing and would close the reserved tracks beside it. Both pitches are multiples of the four-track period.
# The straps run to the die edge. Ended at the lower edge of the south M8 strap, they left the first V7 cut 4 nm of
# M7 enclosure (V7.M7.EN.1 at 10 places in top-route-6).
add_pdn_stripe -grid top -layer M7 -width 0.032 -pitch 5.12 -spacing [expr {2.56 - 0.032}] -offset 0.080 -extend_to_boundary

# Add the mesh
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch $m8_pitch -spacing [expr {$m8_pitch / 2 - 1.6}] -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.0 -spacing 3.4 -offset 1.0

# Connect layers
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slice grids
# Each row has its own M8 straps over its slices' M6 straps. The via stack
# from M6 to M8 lands on the M7 straps, which avoid the reserved tracks.
foreach row {north south} {
  set insts [set $row]
  lassign [row_offsets [lindex $insts 0] $slice_pitch] first_power ground_gap
  set orient [[lindex $insts 0] getOrient]
  define_pdn_grid -name slices_$row -voltage_domains CORE -macro -cells tbin_slice -orient $orient -grid_over_boundary \
    -halo {0.5 0 0.5 0}
  add_pdn_stripe -grid slices_$row -layer M8 -width 1.6 -pitch $m8_pitch -offset $first_power \
    -spacing [expr {$ground_gap - 1.6}] -starts_with POWER
  add_pdn_connect -grid slices_$row -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid slices_$row -layers {M7 M8}
  add_pdn_connect -grid slices_$row -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

write_db $::env(TOP_BUILD)/3_pdn.odb
