# Bad input for check_vt_share: every LVT inverter, NAND2 and NOR2 of a placed database swapped to its SLVT twin
read_db $::env(PLACED_DB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(INV|NAND2|NOR2|AO21|BUF)x\w+_ASAP7_75t_L$} $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(BAD_DB)
