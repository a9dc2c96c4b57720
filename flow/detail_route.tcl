# Filler and decap cells, then detailed routing of the globally routed database on M2 to M7.
# Decaps go in before the router, since cells added after routing can break spacing to its wires.
source flow/load.tcl

read_db $build/7_groute.odb
if {![grt::have_routes]} {
  error "7_groute.odb holds no global routes"
}

# The RTL ties scan_out low. Stitching moved the ports onto the chain ends and left the old
# tie cells and buffers driving nets that keep the ports' names, which reads as a second
# driver in the written netlist, so they are removed before fill.
set block [ord::get_db_block]
set stale_nets {}
foreach net [$block getNets] {
  if {[string match {scan_out\[*\]} [$net getName]] && [llength [$net getBTerms]] == 0} {
    lappend stale_nets $net
  }
}
foreach net $stale_nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    error "[$net getName] has loads"
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || $input_net eq $net || ![$iterm isInputSignal]} continue
      foreach tie_iterm [$input_net getITerms] {
        set tie [$tie_iterm getInst]
        if {[string match TIELO* [[$tie getMaster] getName]] && [llength [$input_net getITerms]] == 2} {
          puts "removed [$tie getName]"
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
          break
        }
      }
    }
    puts "removed [$inst getName] on [$net getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Fill every free site: decaps first by size, then plain fillers. The placer matches each gap's
# implant to its neighbours (the taps are R, the logic L and SL), so every flavor is offered.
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

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build/reports
# route-1 reached its last three markers by the tenth pass and spent 54 more on them, all
# against the keep-out's obstruction. The router stops after pass 16, and the ECO stage routes
# the nets at any marker left again, without a pass limit.
detailed_route \
  -droute_end_iter 16 \
  -output_drc $build/reports/8_route_drc.rpt \
  -output_maze $build/8_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

# The router writes its report only when markers remain; an empty one stands for none
if {![file exists $build/reports/8_route_drc.rpt]} {
  close [open $build/reports/8_route_drc.rpt w]
}

# ASAP7's technology LEF has no antenna rules; the check runs for the record
check_antennas -report_file $build/reports/8_route_antennas.rpt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
report_design_area
write_db $build/8_route.odb
