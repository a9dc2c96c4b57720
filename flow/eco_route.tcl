# Detailed routing of the ECO database from flow/eco.tcl, then the fill, in a session without timing data
source flow/load.tcl

# flow/eco.tcl found nothing to mend and wrote 8_1_eco.odb itself
if {[file exists $build/8_1_eco_unchanged]} {
  puts "eco: database unchanged, nothing to route"
  exit
}

read_db $build/8_1_eco_placed.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build/reports
file mkdir $reports

# Fill goes back before the router, as in the route stage. Routed without it, the database of
# route-2's ECO reported 1,378,303 markers at 30% of the first pass, while the unchanged routed
# database, fill in place, reported 114 there.
set fill_cells {}
foreach flavor {L SL R} {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$flavor
  }
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_cells
check_placement -verbose
global_connect

detailed_route \
  -output_drc $reports/8_1_eco_drc.rpt \
  -verbose 1
if {![design_is_routed]} {
  error "unrouted nets remain after the ECO"
}

check_placement -verbose
global_connect
check_antennas -report_file $reports/8_1_eco_antennas.rpt
report_design_area
write_db $build/8_1_eco.odb
