# Bad input: the placed database with scan_out[5] moved onto the output of a synchronizer's first stage
source flow/settings.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

set stage NULL
foreach inst [$block getInsts] {
  if {[regexp $sync_first_stage [$inst getName]]} {
    set stage $inst
    break
  }
}
if {$stage eq "NULL"} {
  error "no synchronizer first stage in $::env(PLACED_DB)"
}
set port [$block findBTerm "scan_out\[5\]"]
$port disconnect
$port connect [[$stage findITerm QN] getNet]
puts "scan_out\[5\] moved onto [$stage getName]"
write_db $::env(BAD_DB)
