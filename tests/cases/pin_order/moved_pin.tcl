# Bad input: intake_valid moved 2 um west along the north edge

read_db $::env(DATABASE)
set block [ord::get_db_block]
set bterm [$block findBTerm intake_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set shift [ord::microns_to_dbu 2.0]
set x1 [expr {[$box xMin] - $shift}]
set x2 [expr {[$box xMax] - $shift}]
set y1 [$box yMin]
set y2 [$box yMax]

# Replace the pin's shape
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
$bpin setPlacementStatus PLACED
puts "moved_pin: intake_valid now at x [ord::dbu_to_microns $x1] to [ord::dbu_to_microns $x2] um on [$layer getName]"
write_db $::env(OUTPUT)
