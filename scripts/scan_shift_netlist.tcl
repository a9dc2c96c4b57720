# Verilog netlist of a layout database, for the scan shift simulation
foreach variable {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($variable)]} {
    puts "FAIL $variable is not set"
    exit 1
  }
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
