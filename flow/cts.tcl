# Clock trees, then setup repair at SS and hold repair at SS and FF
source flow/load_corners.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]
read_sdc $sdc_file
# The scan enable stays free, as in placement, so that the shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# The platform's clock wire estimate is 51 ohm/um, while the clock layers are M4 to M7 and M5 has 19
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $dont_use_cells]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from
# the flops. They are taken off clk here and each joins the nearest register leaf afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin
  $pin disconnect
}

# Clock trees
# SLVT cells are barred while the tree is built, because the builder takes its balancing
# dummy loads from any inverter, and the clock nets stay LVT throughout.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable
unset_dont_use $slvt_cells
set_dont_use [get_lib_cells $dont_use_cells]

# Leaf nets of the ungated clk tree, found by walking the tree's buffers from the port
set leaves {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set is_leaf 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    } elseif {[regexp {^(S?DFF|SDF|ASYNC_DFF)} $master]} {
      set is_leaf 1
    }
  }
  if {!$is_leaf} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend leaves [list $net [[$term getInst] getBBox]]
    }
  }
}
puts "cts: [llength $leaves] leaf nets on the ungated clk tree"

# Registers on branch nets
# The builder can leave a register on a net that also drives the next level of buffers. Such
# a net spans the branch, so the register sees its slow edge (106 ps at TT on
# u_filter.extract_center in route-2, against 60). Each one moves to the nearest leaf net below.
proc is_register {inst} {
  regexp {^(S?DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}
proc is_tree_buffer {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}
proc leaf_nets_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set has_register 0
    set children {}
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_tree_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend children [$out getNet]
          }
        }
      } elseif {[is_register $inst]} {
        set has_register 1
      }
    }
    if {$has_register && ![llength $children] && $current ne $net} {
      lappend found $current
    }
    lappend pending {*}$children
  }
  return $found
}
proc driver_center {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
set moved 0
foreach net [$block getNets] {
  set registers {}
  set buffers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[is_tree_buffer $inst] && [string match clkbuf_* [$inst getName]]} {
      incr buffers
    } elseif {[is_register $inst]} {
      lappend registers $term
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set branch_leaves [leaf_nets_below $net]
  if {![llength $branch_leaves]} continue
  foreach term $registers {
    lassign [[$term getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $branch_leaves {
      lassign [driver_center $leaf] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $term disconnect
    $term connect $best
    incr moved
    puts "cts: [[$term getInst] getName] from [$net getName] to [$best getName]"
  }
}
puts "cts: $moved registers moved from branch nets to leaves"

# SRAM clock pins back on the register tree
foreach pin $sram_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net driver
    set distance [expr {abs(([$driver xMin] + [$driver xMax]) / 2 - $x) + abs(([$driver yMin] + [$driver yMax]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "cts: [[$pin getInst] getName]/clk on [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its driver"
}

# Useful skew for the register-file read selects
# Each select copy loads the next row from its reader's logic, which is clocked on that reader's
# gated branch. Those branches reach their registers about 90 ps after the ungated leaves that
# clock the selects (groute-3: -62.6 ps before repair on u_engine[3] into a select), while the
# read out of the selects had 330 ps to spare at placement. Two buffers on the selects' clock
# pins, on every leaf that clocks them, move their edge later by about that much.
set skew_cell BUFx2_ASAP7_75t_L
set select_clock_pins [get_pins -quiet {u_regfile*select*/CLK}]
if {[llength $select_clock_pins] != 320} {
  error "found [llength $select_clock_pins] register-file select clock pins, expected 320"
}
set pins_by_net [dict create]
foreach pin $select_clock_pins {
  dict lappend pins_by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set dbu [$block getDbUnitsPerMicron]
set skew_index 0
dict for {net_name pins} $pins_by_net {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]]
  set net [get_nets -of_objects [lindex $pins 0]]
  foreach stage {a b} {
    insert_buffer -buffer_cell $skew_cell -net $net -load_pins $pins -location $location \
      -buffer_name select_skew_${stage}_$skew_index -net_name select_skew_${stage}_$skew_index
    set net [get_nets -of_objects [lindex $pins 0]]
  }
  incr skew_index
}
puts "cts: [expr {2 * $skew_index}] skew buffers on [llength $select_clock_pins] select clock pins of $skew_index leaves"

estimate_parasitics -placement
repair_clock_nets
legalize cts
estimate_parasitics -placement

# Constraints again with the tree built, so that the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# Setup at SS, then hold at both corners
# Setup gets 20 ps of margin on placement parasitics, where repair is quick, toward the 37 ps that
# extraction took from the worst endpoints of route-2 after global routing.
repair_timing -setup -setup_margin 20 -repair_tns 100
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "cts: $hold_buffers hold buffers"

legalize cts
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db $build/6_cts.odb

# Reports
set reports $build/reports
file mkdir $reports

# Insertion delay per clock and corner, from every register clock pin, in ps
set latencies [::clock_arrival::latencies]
set clock_report [open $reports/cts_clock.rpt w]
puts $clock_report [format "%-6s %-6s %7s %9s %9s %9s %9s" clock corner sinks min max mean spread]
foreach clock [lsort [dict keys $latencies]] {
  set times {}
  dict for {pin corners} [dict get $latencies $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [expr {$time * 1e12}]
    }
  }
  foreach corner [dict keys $times] {
    set values [dict get $times $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $clock_report [format "%-6s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] \
      $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]
  }
}
puts $clock_report "\nSRAM clock pins (ps)"
foreach pin $sram_clock_pins {
  set vertex [lindex [[get_pins [[$pin getInst] getName]/clk] vertices] 0]
  set line [format %-28s [[$pin getInst] getName]]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
    append line [format " %s %7.1f" $corner [expr {$time * 1e12}]]
  }
  puts $clock_report $line
}
close $clock_report
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner >> $reports/cts_clock.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts_clock.rpt
  report_clock_latency -scenes $corner >> $reports/cts_clock.rpt
}

# Slack by corner, in ps
set setup_ss [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
set setup_tns_ss [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene ss] max] * 1e12}]
set summary [open $reports/cts_timing.rpt w]
puts $summary [format "%-22s %9s %9s" check wns tns]
puts $summary [format "%-22s %9.2f %9.2f" "setup ss" $setup_ss $setup_tns_ss]
foreach corner {ff ss} {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-22s %9.2f %9.2f" "hold $corner" \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts $summary "\nhold buffers $hold_buffers"
close $summary
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $reports/cts_timing.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $reports/cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt

utl::redirectFileBegin $reports/cts_area.rpt
report_design_area
utl::redirectFileEnd
report_design_area
puts "wns setup ss [format %.2f $setup_ss]"
puts "tns setup ss [format %.2f $setup_tns_ss]"

