# Global placement, after the checks that stop a flow run early
source flow/load.tcl
read_db $build/3_pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints: any STA warning while reading them, such as a name that matches nothing, is fatal
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {WARNING STA-[0-9]+} $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint constrained, every input and output budgeted
utl::teeStringBegin
check_setup -verbose
set messages [string trim [utl::teeStringEnd]]
if {$messages ne ""} {
  lappend failures "check_setup: [lindex [split $messages \n] 0]"
}

# SRAM placement: fixed, inside the core, on the grid, R0 or MY, clear of each other and the keep-out
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
foreach blockage [$block getBlockages] {
  lappend placed [list keep-out [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name is not inside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro $name is [$inst getOrient]"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend placed [list $name $box]
}

# Every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 5} {
  lappend failures "$open_supplies supply pins in all are not on their nets"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] flow check(s) failed before global placement"
}

# Placement. The scan enable is freed from its case analysis, so that the timing-driven
# repair sees it as the large net it is.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]
# Routability mode is left off. It cost six minutes here, and the placement without it
# routed globally with no overflow (21% of the tracks used, 37% on M3).
global_placement -timing_driven -density $place_density

# Scan chains: chains 0 to 7 on clk, chain 8 on pclk. Neighbors on a chain share a clock
# gate where they can, because a shift path between differently gated branches of the tree
# needs hold buffers (cts-1 put 8,859 on the chains when they were stitched by position alone).
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gate ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set through NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set through $term
      }
    }
    if {$through eq "NULL" || ![regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
      return {}
    }
    if {$gate eq "" && [string match ICG* $master]} {
      set gate [$inst getName]
    }
    set net [$through getNet]
  }
  return {}
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
  lassign [clock_source $clock] root gate
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst $gate]
}

# Flops are grouped by their clock gate. Ungated flops are grouped by vertical strip instead,
# one strip a chain. The groups are taken strip by strip from west to east, alternately south
# to north and back, and each group is walked in 5 um bands. The sequence is then cut into
# chains of equal length.
set band [expr {5 * $dbu}]
set core [$block getCoreArea]
set strip_width [expr {double([$core dx]) / 8}]
proc band_walk {flops band} {
  set ordered {}
  foreach flop $flops {
    lassign $flop x y inst
    set level [expr {$y / $band}]
    lappend ordered [list $level [expr {$level % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  lmap flop $ordered {lindex $flop 2}
}

set chain 0
foreach {root count} {clk 8 pclk 1} {
  set groups [dict create]
  foreach flop [dict get $domains $root] {
    lassign $flop x y inst gate
    set strip [expr {min(7, max(0, int(($x - [$core xMin]) / $strip_width)))}]
    set key [expr {$gate eq "" ? "free $strip" : $gate}]
    dict lappend groups $key $flop
  }
  set units {}
  dict for {key flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set center_x [expr {$sum_x / [llength $flops]}]
    set center_y [expr {$sum_y / [llength $flops]}]
    set strip [expr {min(7, max(0, int(($center_x - [$core xMin]) / $strip_width)))}]
    lappend units [list $strip [expr {$strip % 2 ? -$center_y : $center_y}] $key]
  }
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set sequence {}
  foreach unit $units {
    lappend sequence {*}[band_walk [dict get $groups [lindex $unit 2]] $band]
  }
  puts "scan: $root has [llength $sequence] flops in [llength $units] groups"

  set total [llength $sequence]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $sequence [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain on $root, [llength $members] flops"
    incr chain
  }
}

write_db $build/4_global_place.odb
