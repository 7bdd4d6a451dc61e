# SLVT share of a level

# Take the database from DATABASE, because openroad passes no arguments to a script
if {![info exists ::env(DATABASE)]} {
  puts "slvt_share: FAIL, set DATABASE to the database to check"
  exit 1
}
set database $::env(DATABASE)
set limit 25.0
puts "slvt_share: reading $database"
if {![file exists $database]} {
  puts "slvt_share: FAIL, $database is missing"
  exit 1
}
read_db $database
set level [[ord::get_db_block] getName]

# Count cells by threshold voltage, taps, fill and macros aside
set counts {L 0 R 0 SL 0}
set other 0
foreach instance [[ord::get_db_block] getInsts] {
  set master [$instance getMaster]
  if {[$master getType] ne "CORE"} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
if {!$total} {
  puts "slvt_share: FAIL, no standard cells in $database"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share: %s, %d cells: LVT %d, RVT %d, SLVT %d, other %d" $level $total \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
puts [format "FIGURE slvt_pct_%s %.2f" $level $share]
if {$other} {
  puts "slvt_share: FAIL, $other cells have no Vt suffix"
  exit 1
}
if {$share > $limit} {
  puts [format "slvt_share: FAIL, %.2f%% of the cells of %s are SLVT, over %.1f%%" $share $level $limit]
  exit 1
}
puts "slvt_share: PASS, $level"
