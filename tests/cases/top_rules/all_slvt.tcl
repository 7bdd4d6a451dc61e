# Bad input: every standard cell of the placed top swapped to SLVT

read_db $::env(DATABASE)

# Swap each RVT and LVT cell for its SLVT twin
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
if {!$swapped} {
  error "all_slvt: no cell swapped"
}
puts "all_slvt: $swapped cells swapped to SLVT"
write_db $::env(OUTPUT)
