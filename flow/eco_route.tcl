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
set block [ord::get_db_block]

# Pins that an earlier attempt's router named in DRT-1231 (flow/eco_route.sh): their nets lose
# their wires and are routed from their guides. Names are read as the router writes them, with
# escaped brackets, and without the escapes if no instance has the first.
set reroute_file $build/8_1_eco_reroute.txt
if {[file exists $reroute_file]} {
  set stream [open $reroute_file]
  set pins [split [string trim [read $stream]] \n]
  close $stream
  foreach pin $pins {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net at pin $pin"
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      error "eco_route: pin $pin is on [$net getSigType] net [$net getName], which keeps its wires"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco_route: [$net getName] at $pin routed afresh"
  }
}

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
