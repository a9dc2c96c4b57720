# Bad input: the placed database with one luma window turned R90
read_db $::env(PLACED_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq "u_luma_win\[2\].u_ram"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD_DB)
