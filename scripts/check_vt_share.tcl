# SLVT share of the placed standard cells, at most 28% by the specification
foreach variable {PLACED_DB} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}
set limit_pct 28.0

read_db $::env(PLACED_DB)

# Count logic cells by flavor, taps and fill aside
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
}
if {$total == 0} {
  puts "FAIL no standard cells in $::env(PLACED_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s SLVT share %.1f%% (%d of %d cells), limit %.0f%%" $verdict $share $slvt $total $limit_pct]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
