# Final database, DEF, netlists, abstract and parasitics of the routed block
source flow/load.tcl

# 8_route.odb, or 8_1_eco.odb after the ECO stage (FINAL_INPUT, set by the Makefile)
set final_input $::env(FINAL_INPUT)
if {$final_input ni {8_route.odb 8_1_eco.odb}} {
  error "FINAL_INPUT is $final_input"
}
read_db $build/$final_input
if {![design_is_routed]} {
  error "$final_input has unrouted nets"
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/9_final.odb
write_def $build/9_final.def
write_abstract_lef -bloat_occupied_layers $build/9_final_bloated.lef

# Keep-out in the abstract
# The abstract obstructs every occupied layer over the whole block. The keep-out is cut out of M1 to M7 and the
# cuts between them, so that the SoC can place its monitor there and route to it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "[llength $blockages] placement blockages, the keep-out alone expected"
}
set keepout [[lindex $blockages 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_box [lmap value [list [expr {[$keepout xMin] - [$die xMin]}] [expr {[$keepout yMin] - [$die yMin]}] \
  [expr {[$keepout xMax] - [$die xMin]}] [expr {[$keepout yMax] - [$die yMin]}]] {
  expr {double($value) / $dbu}
}]
set open_layers $keepout_layers
foreach name $keepout_layers {
  set cut [[$tech findLayer $name] getUpperLayer]
  if {$cut ne "NULL" && [$cut getUpperLayer] ne "NULL" && [[$cut getUpperLayer] getName] in $keepout_layers} {
    lappend open_layers [$cut getName]
  }
}

proc lef_number {value} {
  regsub {\.?0+$} [format %.4f $value] {}
}

proc cut_out {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box bx0 by0 bx1 by1
  if {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1} {
    return [list $rect]
  }
  set pieces {}
  if {$x0 < $bx0} {
    lappend pieces [list $x0 $y0 $bx0 $y1]
  }
  if {$x1 > $bx1} {
    lappend pieces [list $bx1 $y0 $x1 $y1]
  }
  set middle_x0 [expr {max($x0, $bx0)}]
  set middle_x1 [expr {min($x1, $bx1)}]
  if {$y0 < $by0} {
    lappend pieces [list $middle_x0 $y0 $middle_x1 $by0]
  }
  if {$y1 > $by1} {
    lappend pieces [list $middle_x0 $by1 $middle_x1 $y1]
  }
  return $pieces
}

set source [open $build/9_final_bloated.lef]
set lines [split [read -nonewline $source] \n]
close $source
set abstract {}
set in_obstruction 0
set layer ""
set carved {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
  } elseif {$in_obstruction && $layer in $open_layers} {
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      error "9_final_bloated.lef: unparsed obstruction on $layer: $line"
    }
    foreach piece [cut_out [list $x0 $y0 $x1 $y1] $keepout_box] {
      lappend abstract "${indent}RECT [join [lmap value $piece {lef_number $value}]] ;"
    }
    dict set carved $layer 1
    continue
  }
  lappend abstract $line
}
foreach name $keepout_layers {
  if {![dict exists $carved $name]} {
    error "9_final_bloated.lef has no obstruction on $name"
  }
}
set target [open $build/9_final.lef w]
puts $target [join $abstract \n]
close $target
puts "final: keep-out [join [lmap value $keepout_box {lef_number $value}]] open in the abstract on [join [dict keys $carved]]"

# Netlists
# 9_final.v holds every instance of the layout. Taps, fillers and decaps have no signal pins and
# no Liberty, so the hand-off netlist leaves them out.
write_verilog $build/9_final.v
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/9_final_logic.v

# Via cuts by layer, signal and supply nets, for the check of the GDS
set block [ord::get_db_block]
set via_uses {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        dict incr via_uses [$decoder getTechVia]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        dict incr via_uses [$decoder getVia]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      dict incr via_uses $via
    }
  }
}
set cuts {}
dict for {via uses} $via_uses {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      dict incr cuts [$layer getName] $uses
    }
  }
}
file mkdir $build/reports
set cut_report [open $build/reports/9_final_cuts.rpt w]
foreach layer [lsort -dictionary [dict keys $cuts]] {
  puts $cut_report "$layer [dict get $cuts $layer]"
}
close $cut_report

# Parasitics
# The kit's rules hold one process corner, which serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# write_spef only notes it when there is nothing to write
file delete $build/9_final.spef
write_spef $build/9_final.spef
if {![file exists $build/9_final.spef]} {
  error "extraction gave no parasitics"
}
