# ECO on the routed database: timing and slew repair on extracted parasitics, then the router's
# leftover markers. Only new and resized cells move; the nets whose pins changed or moved, and
# the nets at the markers, lose their wires and are routed again.
source flow/load_corners.tcl

read_db $build/8_route.odb
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "8_route.odb has unrouted nets"
}

# Extracted parasitics from flow/eco_extract.tcl. Extraction runs in a session of its own because
# it rewrites the routed wires in the database: routed again after an in-session extraction,
# route-2's database reported 1,381,847 markers at 30% of the first pass, against 114 without.
if {![file exists $build/8_1_eco_in.spef]} {
  error "no extracted parasitics $build/8_1_eco_in.spef"
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/8_1_eco_in.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
# The scan enable stays free, as in the earlier repairs, so that the shift paths keep their hold
unset_case_analysis [get_ports scan_en]
set_dont_use [get_lib_cells $dont_use_cells]
# Wire estimates for the nets that repair creates or changes, as in the earlier stages
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set reports $build/reports
file mkdir $reports

proc slack_summary {label} {
  set line "eco: $label"
  foreach {corner kind} {ss max ff min} {
    set scene [sta::find_scene $corner]
    append line [format " %s %s wns %.2f tns %.2f" $corner $kind \
      [expr {[sta::worst_slack_scene $scene $kind] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]]
  }
  puts $line
  return $line
}
set before_line [slack_summary "routed"]
utl::redirectFileBegin $reports/eco_before.rpt
puts $before_line
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
utl::redirectFileEnd

# Nets at the router's markers, from its report: "srcs: net:NAME ..." lines
set marker_nets {}
set drc_report $reports/8_route_drc.rpt
if {![file exists $drc_report]} {
  error "no router report $drc_report"
}
set stream [open $drc_report]
foreach line [split [read $stream] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $marker_nets} {
      lappend marker_nets $name
    }
  }
}
close $stream
# The report escapes brackets; names are compared without the escapes. A supply net at a marker keeps
# its special wires, and the signal net beside it is routed again.
set marker_names {}
foreach name $marker_nets {
  set name [string map {\\ {}} $name]
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  lappend marker_names $name
}
puts "eco: [llength $marker_nets] nets at router markers ($marker_nets), [llength $marker_names] signal nets routed again"

# Clock pins over the slew limit
# The limit is 60 ps at TT, and on the leaf nets the SS slew reads about 1.45 times the TT
# figure, so a leaf buffer is upsized when a register's clock pin passes 75 ps at SS.
set clock_slew_limit 75.0
set stronger_buffer {
  BUFx8_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] eq "output"} {
      return $load
    }
  }
  return ""
}
set slow_leaves {}
foreach clock_pin [all_registers -clock_pins] {
  set slew [get_property $clock_pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set driver [net_driver $clock_pin]
  if {$driver eq ""} continue
  set leaf [get_full_name [$driver instance]]
  set master [get_property [$driver instance] ref_name]
  if {![dict exists $stronger_buffer $master]} {
    puts "eco: [get_full_name $clock_pin] at [format %.1f $slew] ps behind $leaf ($master), which has no stronger size here"
    continue
  }
  dict set slow_leaves $leaf [dict get $stronger_buffer $master]
  puts "eco: [get_full_name $clock_pin] at [format %.1f $slew] ps at SS, $leaf $master to [dict get $stronger_buffer $master]"
}

# Late port registers
# Registers at the ports must see the clock within 5% of the period of the mean at the others.
# A port register deep in a late gated branch is moved up that branch, onto the first buffer
# input net that sees the clock no later than the mean. The flow's own measure (late derated
# arrival on OpenRCX parasitics) read 102.5 ps at u_engine[1].word2[55] where the sign-off
# command read 66.8 ps, so registers move from 1.5 times the limit in this measure. Only
# buffers are passed, never a clock gate or an inverter, so the register keeps its own clock.
proc port_registers {} {
  set registers {}
  set clock_ports [get_ports {clk pclk rst_n presetn scan_en test_mode}]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact [lmap p $clock_ports {get_full_name $p}] [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[$pin instance] ne "NULL"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[$pin instance] ne "NULL"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  dict keys $registers
}
set arrivals {}
foreach name [port_registers] {
  set clock_pin [get_pins -quiet $name/CLK]
  if {$clock_pin eq ""} continue
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} continue
  dict lappend arrivals [get_name $clocks] [list $clock_pin [get_property $clock_pin arrival_max_rise]]
}
set moved_clock_pins {}
dict for {clock entries} $arrivals {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {0.05 * $period}]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  puts "eco: $clock [llength $entries] port registers, mean clock arrival [format %.1f $mean] ps"
  foreach entry $entries {
    lassign $entry clock_pin arrival
    if {$arrival - $mean <= 1.5 * $limit} continue
    set target ""
    set pin $clock_pin
    while {[set driver [net_driver $pin]] ne ""} {
      set master [get_property [$driver instance] ref_name]
      if {![string match BUF* $master]} break
      set input [get_pins [get_full_name [$driver instance]]/A]
      if {[get_property $input arrival_max_rise] <= $mean} {
        set target [$input net]
        break
      }
      set pin $input
    }
    if {$target eq ""} {
      puts "eco: [get_full_name $clock_pin] [format %+.1f [expr {$arrival - $mean}]] ps, no buffer input at the mean on its branch"
      continue
    }
    dict set moved_clock_pins $clock_pin $target
    puts "eco: [get_full_name $clock_pin] [format %+.1f [expr {$arrival - $mean}]] ps, moves to [get_full_name $target]"
  }
}

# Nothing to mend: the routed database passes through unchanged
set ss_setup [sta::worst_slack_scene [sta::find_scene ss] max]
set ff_hold [sta::worst_slack_scene [sta::find_scene ff] min]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses slew misses"
if {$ss_setup >= 0 && $ff_hold >= 0 && $slew_misses == 0 && ![llength $marker_nets] &&
    ![dict size $slow_leaves] && ![dict size $moved_clock_pins]} {
  puts "eco: timing met and no markers, database unchanged"
  write_db $build/8_1_eco.odb
  close [open $build/8_1_eco_unchanged w]
  exit
}

# A net's pins, with each cell's master and place, so that a change to any of them shows
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [net_signature $net]
  }
  return $nets
}

file delete $build/8_1_eco_unchanged $build/8_1_eco_placed.odb

# Free sites for repair: the decaps and fillers come out and go back after routing
remove_fillers
set nets_before [signal_nets $block]
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Clock fixes, ahead of repair so that it sees the new arrivals
dict for {leaf master} $slow_leaves {
  replace_cell [get_cells $leaf] $master
}
dict for {clock_pin target} $moved_clock_pins {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [sta::sta_to_db_net $target]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "clock fix: [get_full_name $clock_pin] or [get_full_name $target] is not in the database"
  }
  $iterm disconnect
  $iterm connect $net
}
# Small margins: the flow's extraction equalled the sign-off command's on an earlier block, and each
# repaired endpoint costs routing
set setup_margin 5
set hold_margin 3
set slew_margin 10
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# Unchanged cells are locked while the new and resized ones are legalized
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
    continue
  }
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $added cells added, $resized resized, [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}] removed"
legalize eco
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed, and of the nets at the markers, are routed again
set nets_after [signal_nets $block]
set rerouted 0
set markers_found 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[string map {\\ {}} $name] in $marker_names} {
    incr markers_found
  }
  set changed [expr {![dict exists $nets_before $name] ||
                     [dict get $nets_before $name] ne [dict get $nets_after $name] ||
                     [string map {\\ {}} $name] in $marker_names}]
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets destroyed"
if {$markers_found != [llength $marker_names]} {
  error "$markers_found of the [llength $marker_names] marker nets found in the database"
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Routing runs in a session of its own (flow/eco_route.tcl): with the extraction and both corners'
# parasitics still loaded, the router's first pass went past 46 GB on this 48 GB machine.
write_db $build/8_1_eco_placed.odb
