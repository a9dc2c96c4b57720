# Core outline from a synthesized netlist: scan flops, taps and macros at the target utilization
source flow/load.tcl
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell and macro area, flops counted as their scan twins
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    continue
  }
  set scan [scan_twin [$master getName]]
  if {$scan ne "" && ![regexp $sync_first_stage [$inst getName]]} {
    set master [$db findMaster $scan]
  }
  set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
}

# Taps: one per row end and one every tap distance, so the outline is found by iteration
set tap [$db findMaster $tap_cell]
set tap_area [area_um2 $tap $dbu]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 5} {incr pass} {
  set height [expr {sqrt($core_area / $core_aspect)}]
  set width [expr {$height * $core_aspect}]
  set rows [expr {int($height / $row_height)}]
  set taps [expr {$rows * (2 + int($width / $tap_distance))}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}
set height [expr {$row_height * round(sqrt($core_area / $core_aspect) / $row_height)}]
set width [expr {$site_width * round($height * $core_aspect / $site_width)}]

puts [format "cells %.1f um2, macros %.1f um2, about %d taps (%.1f um2)" $cell_area $macro_area $taps [expr {$taps * $tap_area}]]
puts [format "core %.3f x %.3f um (%.1f um2), utilization %.2f%%" $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
