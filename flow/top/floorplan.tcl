# Transparency binner top floorplan

source [file dirname [info script]]/libraries.tcl
read_top_lefs
read_top_liberty
read_verilog $::env(TOP_BUILD)/synth.v
link_design tbin_top

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbin_slice"} {
    regexp {g_slice\D*(\d+)} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != 8} {
  error "expected 8 slices, found [dict size $slices]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
puts "floorplan: slice $slice_width x $slice_height um"

# Size the die from the slice
# The die is twice as wide as high. The edge channels above and below the rows stay narrow, and the column
# channels take what the 2:1 outline leaves, so they must come out between 4 and 12 um.
set edge_channel 4.32
set spine_target 50.0
set die_height [expr {ceil((2 * $slice_height + $spine_target + 2 * $edge_channel) / $row_height) * $row_height}]
set die_width [expr {ceil(2 * $die_height / $site_width) * $site_width}]
set column_channel [expr {floor(($die_width - 4 * $slice_width) / 5 / $site_width) * $site_width}]
# A slice wider than the plan leaves too little for the channels; the die then grows past 2:1. Channels under
# 7 um leave the grid's M8 straps too short to be joined (PDN-0179).
if {$column_channel < 7.02} {
  set column_channel 7.02
  set die_width [expr {ceil((4 * $slice_width + 5 * $column_channel) / $site_width) * $site_width}]
}
if {$column_channel > 12.0} {
  error "column channel of $column_channel um is wider than 12 um"
}
set outer_channel [expr {($die_width - 4 * $slice_width - 3 * $column_channel) / 2}]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), column channels %.3f um, outer %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $column_channel $outer_channel]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t

# Make tracks
source $platform_dir/openRoad/make_tracks.tcl

# Leave every fourth M7 track out
# The reserved tracks belong to chip-level routes across the GPU, so the top's own M7 grid holds only three of
# every four tracks over the whole outline.
set m7 [[ord::get_db_tech] findLayer M7]
set m7_grid [$block findTrackGrid $m7]
set m7_pitch [ord::microns_to_dbu 0.064]
set m7_offset [ord::microns_to_dbu 0.016]
odb::dbTrackGrid_destroy $m7_grid
set m7_grid [odb::dbTrackGrid_create $block $m7]
set m7_count [expr {([ord::microns_to_dbu $die_width] - $m7_offset) / (4 * $m7_pitch) + 1}]
foreach lane {0 1 2} {
  $m7_grid addGridPatternX [expr {$m7_offset + $lane * $m7_pitch}] $m7_count [expr {4 * $m7_pitch}]
}
$m7_grid addGridPatternY $m7_offset [expr {[ord::microns_to_dbu $die_height] / $m7_pitch}] $m7_pitch
puts "floorplan: M7 reserved tracks at x = [expr {0.016 + 3 * 0.064}] + k * [expr {4 * 0.064}] um"

# Place the slices
# The north row stands upright and the south row is mirrored about x, so every slice's pins face the spine.
# Slices 0 to 3 form the north row and 4 to 7 the south row, each from west to east.
set north_y [expr {$die_height - $edge_channel - $slice_height}]
set north_y [expr {floor($north_y / $row_height) * $row_height}]
set south_y [expr {ceil($edge_channel / $row_height) * $row_height}]
dict for {index inst} $slices {
  set column [expr {$index % 4}]
  set x [expr {round(($outer_channel + $column * ($slice_width + $column_channel)) / $site_width) * $site_width}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
set spine_low [expr {$south_y + $slice_height}]
set spine_high $north_y
puts [format "floorplan: spine from y %.3f to %.3f um (%.3f um)" $spine_low $spine_high [expr {$spine_high - $spine_low}]]

# Keep top logic in the spine, and port buffers at the port fields
# Rows stay in the spine and, in the edge channels, under the north port field and the scan ports. Cutting rows
# serves where blockages would not, because the placer charges every blockage against each fence. The column
# channels are too narrow for rows of their own once the power grid covers them. With rows only in the spine,
# each north or scan input's own driver drove 120 um of M7 to its buffer, and 19 of them missed the slew limit
# in top-route-7; a buffer at the pin drives that wire instead.
set middle [expr {$die_width / 2}]
# The rows at the die's edge are left out, since their outer rail lies on the edge and no via reaches it (the
# bottom row of top-route-8 lost VSS on 354 pins).
set north_edge [expr {$north_y + $slice_height}]
set port_rows [list [list $row_height $south_y [expr {$middle - 120}] [expr {$middle + 120}]] \
  [list $north_edge [expr {$die_height - $row_height}] [expr {$middle - 120}] [expr {$middle + 100}]]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {$low >= $spine_low && $high <= $spine_high} continue
  foreach field $port_rows {
    lassign $field field_low field_high field_west field_east
    if {$low < $field_low || $high > $field_high} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set west [expr {round([ord::microns_to_dbu $field_west] / double($site_width)) * $site_width}]
    set sites [expr {int(([ord::microns_to_dbu $field_east] - $west) / $site_width)}]
    odb::dbRow_create $block [$row getName]_port $site $west [$box yMin] [$row getOrient] HORIZONTAL $sites $site_width
  }
  odb::dbRow_destroy $row
}

# Cut rows and insert taps
# The top places the slice's tap master. Its layout check found every n-well inside the slices without a tap
# (2,904 in top-route-6) where the top placed another master, while the slice's own check on the same layout
# found none.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 0.54

# Group units into a fence
proc fence_unit {name patterns x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set member 1
      }
    }
    if {$member} {
      $group addInst $inst
      incr count
      # Take the output inverter along, since the kit's flops have only QN
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          foreach load [[$term getNet] getITerms] {
            set follower [$load getInst]
            if {[$load isInputSignal] && [string match "INV*" [[$follower getMaster] getName]]} {
              $group addInst $follower
              incr count
            }
          }
        }
      }
    }
  }
  puts "floorplan: fence $name holds $count cells"
}

# Fence the fabric stages
# Each stage sits in its own third of the spine next to its die edge, so the port wires stay short and the one
# register hop between the stages takes the length of the spine.
set fabric_width 30.0
fence_unit fabric_west "u_fabric_pipe/west_*" $outer_channel $spine_low \
  [expr {$outer_channel + $fabric_width}] $spine_high
fence_unit fabric_east {u_fabric_pipe/east_* u_fabric_pipe/out_valid*} [expr {$die_width - $outer_channel - $fabric_width}] $spine_low \
  [expr {$die_width - $outer_channel}] $spine_high

# Fence the central units under the north port field
# The gpu_clk and pclk reset synchronizers go with them. Left free, top-route-8 placed them in the north port
# row beside their reset pins, 120 um from the registers that they reset.
set central_half 180.0
fence_unit central {u_front/* u_expand/* u_distribute/* u_collect/* u_events/* u_registers/* u_apb/* \
  u_gpu_reset/* u_apb_reset/*} \
  [expr {$die_width / 2 - $central_half}] $spine_low [expr {$die_width / 2 + $central_half}] $spine_high

# Place the pins
proc bus {name width} {
  set pins {}
  for {set i 0} {$i < $width} {incr i} {
    lappend pins "$name\[$i\]"
  }
  return $pins
}
proc edge_span {edge low high} {
  return "$edge:[format %.3f $low]-[format %.3f $high]"
}
set intake [concat intake_valid intake_ready [bus intake_data 128] resolve_valid resolve_ready [bus resolve_data 16]]
set apb [concat gpu_clk gpu_rst_n pclk presetn apb_psel apb_penable apb_pwrite [bus apb_paddr 12] \
  [bus apb_pwdata 32] [bus apb_prdata 32] apb_pready apb_pslverr]
set list [concat list_valid list_ready [bus list_data 80]]
set fabric_in [concat fab_in_valid [bus fab_in_data 512]]
set fabric_out [concat fab_out_valid [bus fab_out_data 512]]
set scan [concat scan_en [bus scan_in 176] [bus scan_out 176]]

set_io_pin_constraint -group -order -pin_names $intake -region [edge_span top [expr {$middle - 120}] [expr {$middle - 30}]]
set_io_pin_constraint -group -order -pin_names $apb -region [edge_span top [expr {$middle - 30}] [expr {$middle + 30}]]
set_io_pin_constraint -group -order -pin_names $list -region [edge_span top [expr {$middle + 30}] [expr {$middle + 100}]]
set_io_pin_constraint -pin_names fab_rst_n -region [edge_span left $spine_low $spine_high]
set_io_pin_constraint -group -order -pin_names $scan -region [edge_span bottom [expr {$middle - 120}] [expr {$middle + 120}]]

# Keep the fabric pins off the M6 power straps
# The pins are placed before the power grid exists, so the pin placer does not see the spine's M6 straps. Each
# strap of the power grid stage is left out of both side edges, with two M6 pitches to spare, since the limit
# applies to a pin's centre and wide M6 needs 0.072 um of spacing.
source [file dirname [info script]]/spine_straps.tcl
set band [expr {$m6_strap_width / 2 + 0.128}]
set excluded {}
for {set centre $m6_strap_offset} {$centre < $die_height} {set centre [expr {$centre + $m6_strap_pitch}]} {
  foreach strap [list $centre [expr {$centre + $m6_strap_width + $m6_strap_spacing}]] {
    if {$strap + $band < $spine_low || $strap - $band > $spine_high} continue
    foreach edge {left right} {
      lappend excluded -exclude [edge_span $edge [expr {$strap - $band}] [expr {$strap + $band}]]
    }
  }
}
puts "floorplan: [expr {[llength $excluded] / 4}] M6 strap bands left out of the side edges"

# Place the fabric bus in bit order
# Both edges carry the bus in the same order at the same heights, valid first from the south end of the spine, so
# each bit leaves the east edge where it entered the west edge. Slots are every other M6 track off the strap
# bands and every third M4 track, 0.128 and 0.144 um apart on each layer, merged by height.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set slots {}
foreach {layer step} {M4 3 M6 2} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    set y_um [ord::dbu_to_microns $y]
    if {$y_um < $spine_low + 0.2 || $y_um > $spine_high - 0.2} continue
    if {[incr count] % $step} continue
    if {$layer eq "M6"} {
      set clear 1
      for {set centre $m6_strap_offset} {$centre < $die_height} {set centre [expr {$centre + $m6_strap_pitch}]} {
        foreach strap [list $centre [expr {$centre + $m6_strap_width + $m6_strap_spacing}]] {
          if {abs($y_um - $strap) < $band} { set clear 0 }
        }
      }
      if {!$clear} continue
    }
    lappend slots [list $y_um $layer]
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $fabric_in]} {
  error "floorplan: [llength $slots] fabric pin slots for [llength $fabric_in] bits"
}
set pin_sizes {M4 {0.084 0.024} M6 {0.070 0.032}}
foreach west $fabric_in east $fabric_out slot [lrange $slots 0 [expr {[llength $fabric_in] - 1}]] {
  lassign $slot y layer
  lassign [dict get $pin_sizes $layer] length width
  place_pin -pin_name $west -layer $layer -location [list [expr {$length / 2}] $y] -pin_size [list $length $width]
  place_pin -pin_name $east -layer $layer -location [list [expr {$die_width - $length / 2}] $y] \
    -pin_size [list $length $width]
}
puts "floorplan: fabric bus on [llength $fabric_in] of [llength $slots] slots from y [lindex $slots 0 0] um"

# Put fab_clk on the first M6 slot after the bus
# The clock trunk must run on M6 and M7 from its port on, and a port on M4 among the bus pins left no room for its
# via stack under the trunk route's blockages.
set clock_slot ""
foreach slot [lrange $slots [llength $fabric_in] end] {
  if {[lindex $slot 1] eq "M6"} {
    set clock_slot $slot
    break
  }
}
if {$clock_slot eq ""} {
  error "floorplan: no M6 slot left for fab_clk after the fabric bus"
}
lassign [dict get $pin_sizes M6] length width
place_pin -pin_name fab_clk -layer M6 -location [list [expr {$length / 2}] [lindex $clock_slot 0]] \
  -pin_size [list $length $width]
puts "floorplan: fab_clk on M6 at y [lindex $clock_slot 0] um"
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 0.128 -corner_avoidance 2.0 {*}$excluded

write_db $::env(TOP_BUILD)/2_floorplan.odb
