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

# Scan chains by placement order: chains 0 to 7 on clk, chain 8 on pclk
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set through $term
      }
    }
    if {$through eq "NULL" || ![regexp {^(ICG|BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
  set root [clock_root $clock]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Each domain is cut into vertical strips of equal flop count, one chain a strip,
# and each strip is walked in 5 um bands, alternating direction.
set band [expr {5 * $dbu}]
set chain 0
foreach {root count} {clk 8 pclk 1} {
  set flops [lsort -integer -index 0 [dict get $domains $root]]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set ordered {}
    foreach flop $members {
      lassign $flop x y inst
      set level [expr {$y / $band}]
      lappend ordered [list $level [expr {$level % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $ordered {
      set inst [lindex $flop 2]
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    $output disconnect
    $output connect $previous
    puts "scan: chain $chain on $root, [llength $ordered] flops"
    incr chain
  }
}

write_db $build/4_global_place.odb
