# Bad input: a signal wire and a power strap on reserved M7 tracks

read_db $::env(DATABASE)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]

# Draw a signal wire on the reserved track at x = 100.048 um
set x [ord::microns_to_dbu [expr {0.208 + 390 * 0.256}]]
set net [odb::dbNet_create $block reserved_track_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint $x [ord::microns_to_dbu 100.0]
$encoder addPoint $x [ord::microns_to_dbu 140.0]
$encoder end
puts "reserved_track: signal wire on M7 at x [ord::dbu_to_microns $x] um"

# Draw a router patch on the reserved track two periods further east, beside an ordinary track
set patch_x [expr {$x + [ord::microns_to_dbu 0.512]}]
set net [odb::dbNet_create $block reserved_patch_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $m7 ROUTED
$encoder addPoint [expr {$patch_x - 64}] [ord::microns_to_dbu 100.0]
$encoder addRect 48 -16 80 16
$encoder end
puts "reserved_track: patch on M7 at x [ord::dbu_to_microns $patch_x] um"

# Add a power strap on the next reserved track
set x [expr {$x + [ord::microns_to_dbu 0.256]}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] [ord::microns_to_dbu 100.0] [expr {$x + 16}] \
  [ord::microns_to_dbu 140.0] STRIPE
puts "reserved_track: VDD strap on M7 at x [ord::dbu_to_microns $x] um"
write_db $::env(OUTPUT)
