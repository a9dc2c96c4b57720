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
write_abstract_lef -bloat_occupied_layers $build/9_final.lef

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
