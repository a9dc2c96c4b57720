# Floorplan check of the placed database against the flow settings
source flow/settings.tcl

set failures 0
proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
proc close_to {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}
proc inside {inner outer} {
  expr {[$inner xMin] >= [$outer xMin] && [$inner yMin] >= [$outer yMin] &&
        [$inner xMax] <= [$outer xMax] && [$inner yMax] <= [$outer yMax]}
}

foreach variable {PLACED_DB FLOORPLAN_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    error "check_floorplan: set $variable to an existing database"
  }
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set width [um [$core dx]]
set height [um [$core dy]]
set core_area [expr {$width * $height}]

# Outline
verdict [close_to [expr {$width / $height}] $core_aspect 0.01] \
  [format "core aspect %.3f, target %.2f" [expr {$width / $height}] $core_aspect]
verdict [expr {[close_to $width $core_width $site_width] && [close_to $height $core_height $row_height]}] \
  [format "core %.3f x %.3f um, frozen at %.3f x %.3f" $width $height $core_width $core_height]

# Utilization as the floorplan left it: cells with scan flops and taps, plus macros
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(FLOORPLAN_DB)
set used 0.0
foreach inst [[[$floorplan getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
verdict [close_to $utilization $target_utilization 0.01] \
  [format "utilization at floorplan %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# Keep-out: one hard placement blockage and a routing obstruction on each blocked layer
lassign $keepout_center across up
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepout [$blockage getBBox]
  }
}
verdict [expr {[llength $keepout] == 1}] "one hard placement blockage, found [llength $keepout]"
if {[llength $keepout] == 1} {
  set box [lindex $keepout 0]
  set center_x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2 - $core_x0}]
  set center_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2 - $core_y0}]
  verdict [expr {[close_to [um [$box getDX]] $keepout_size 0.01] && [close_to [um [$box getDY]] $keepout_size 0.01]}] \
    [format "keep-out %.2f x %.2f um" [um [$box getDX]] [um [$box getDY]]]
  verdict [expr {[close_to $center_x [expr {$across * $width}] 0.2] && [close_to $center_y [expr {$up * $height}] 0.2]}] \
    [format "keep-out centre at %.1f%% across, %.1f%% up" [expr {100 * $center_x / $width}] [expr {100 * $center_y / $height}]]
  foreach layer $keepout_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq [$tech findLayer $layer] && [inside $box $shape]} {
        set covered 1
      }
    }
    verdict $covered "keep-out blocked on $layer"
  }
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} continue
        if {[$shape xMin] < [$box xMax] && [$box xMin] < [$shape xMax] && [$shape yMin] < [$box yMax] && [$box yMin] < [$shape yMax]} {
          incr wires
        }
      }
    }
  }
  verdict [expr {$wires == 0}] "no supply wire inside the keep-out, found $wires"
  set intruders 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "no instance inside the keep-out, found $intruders"
}

# Macros
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  verdict [expr {[$inst getOrient] in $macro_orientations}] "macro [$inst getName] is [$inst getOrient]"
}
verdict [expr {$macros == [llength $north_row] + [llength $south_row]}] "$macros macros placed"

# Register file region
set region [$block findRegion regfile]
verdict [expr {$region ne "NULL"}] "register file region exists"
if {$region ne "NULL"} {
  verdict [expr {[$region getRegionType] ne "EXCLUSIVE"}] "register file region is [$region getRegionType], not exclusive"
  set boxes [$region getBoundaries]
  set region_area 0.0
  foreach box $boxes {
    set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
  }
  verdict [expr {$region_area <= $regfile_region_fraction * $core_area}] \
    [format "register file region %.1f%% of the core, limit %.0f%%" [expr {100 * $region_area / $core_area}] [expr {100 * $regfile_region_fraction}]]
  set members 0
  set strays 0
  foreach inst [$block getInsts] {
    if {![string match u_regfile/* [$inst getName]]} continue
    incr members
    set group [$inst getGroup]
    set placed_inside 0
    foreach box $boxes {
      if {[inside [$inst getBBox] $box]} {
        set placed_inside 1
      }
    }
    if {$group eq "NULL" || [$group getRegion] ne $region || !$placed_inside} {
      incr strays
    }
  }
  verdict [expr {$members > 0 && $strays == 0}] "$members u_regfile cells, $strays outside the region or its group"
}

# Pins
dict for {side patterns} $pin_sides {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} continue
    incr count
    set box [$bterm getBBox]
    set on_side [switch $side {
      west {expr {[$box xMin] == [$die xMin]}}
      east {expr {[$box xMax] == [$die xMax]}}
      south {expr {[$box yMin] == [$die yMin]}}
      north {expr {[$box yMax] == [$die yMax]}}
    }]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set expected [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    if {!$on_side || [$layer getName] ne $expected} {
      lappend wrong $name
    }
  }
  verdict [expr {$count > 0 && ![llength $wrong]}] \
    "$count pins on the $side edge on their layer[expr {[llength $wrong] ? ", misplaced: [lrange $wrong 0 4]" : ""}]"
}

# Scan chains
# Chains are traced through buffers and inverters only, which placement and hold repair may add.
proc is_repeater {master} {
  global repeaters
  set name [$master getName]
  if {![dict exists $repeaters $name]} {
    set inputs 0
    set outputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
      if {[$mterm getName] in {CLK SI}} {
        set clocked 1
      }
    }
    dict set repeaters $name [expr {$inputs == 1 && $outputs == 1 && !$clocked && [$master getType] eq "CORE"}]
  }
  dict get $repeaters $name
}
set repeaters {}

# Scan inputs and scan outputs reached from a net
proc scan_sinks {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

# The cell that drives a net, through buffers and inverters
proc scan_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      return $inst
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return NULL
}

# Clock port that reaches a CLK pin through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL" && $net ni $visited} {
    lappend visited $net
    if {[dict exists $clock_ports $net]} {
      set port [dict get $clock_ports $net]
      foreach seen $visited {
        dict set clock_ports $seen $port
      }
      return $port
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        foreach seen $visited {
          dict set clock_ports $seen [$bterm getName]
        }
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set through NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] in {A CLK}} {
        set through $term
      }
    }
    if {$through eq "NULL"} break
    set net [$through getNet]
  }
  return ""
}
set clock_ports {}

set scan_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp $sync_first_stage [$inst getName]]} {
    lappend first_stages $inst
  }
  if {[$inst findITerm SI] ne "NULL"} {
    dict set scan_flops $inst 0
  }
}
set scanned_stages {}
foreach inst $first_stages {
  if {[dict exists $scan_flops $inst]} {
    lappend scanned_stages [$inst getName]
  }
}
verdict [expr {[llength $first_stages] > 0 && ![llength $scanned_stages]}] \
  "[llength $first_stages] synchronizer first stages, none a scan flop[expr {[llength $scanned_stages] ? ", scanned: [join [lrange $scanned_stages 0 4] {, }]" : ""}]"

set chain_clocks {clk clk clk clk clk clk clk clk pclk}
set lengths {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set expected_clock [lindex $chain_clocks $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    verdict 0 "chain $chain has ports scan_in\[$chain\] and scan_out\[$chain\]"
    continue
  }

  set problems {}
  set length 0
  set last NULL
  set wrong_clock {}
  set sinks [scan_sinks [$scan_in getNet]]
  while {1} {
    set flops [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $flops] + [llength $ports] != 1} {
      set from [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]
      if {[llength $flops] + [llength $ports] == 0} {
        lappend problems "cut after $from"
      } else {
        lappend problems "forks after $from"
      }
      break
    }
    if {[llength $ports]} {
      set port [lindex $ports 0 1]
      if {$port ne [$scan_out getName]} {
        lappend problems "ends on $port"
      }
      break
    }
    set flop [lindex $flops 0 1]
    if {[dict get $scan_flops $flop]} {
      lappend problems "meets [$flop getName] a second time"
      break
    }
    dict set scan_flops $flop [expr {$chain + 1}]
    incr length
    if {[clock_port [$flop findITerm CLK]] ne $expected_clock} {
      lappend wrong_clock [$flop getName]
    }
    set last $flop
    set sinks [scan_sinks [[$flop findITerm QN] getNet]]
  }
  if {[llength $wrong_clock]} {
    lappend problems "[llength $wrong_clock] flops not on $expected_clock, the first [lindex $wrong_clock 0]"
  }
  if {$last ne "NULL" && [lsearch -exact $first_stages $last] >= 0} {
    lappend problems "last element [$last getName] is a synchronizer first stage"
  }
  set source [scan_source [$scan_out getNet]]
  if {$source ne "NULL" && [lsearch -exact $first_stages $source] >= 0} {
    lappend problems "scan_out\[$chain\] is driven from synchronizer first stage [$source getName]"
  }
  lappend lengths $length
  verdict [expr {![llength $problems]}] \
    "chain $chain on $expected_clock, $length flops from scan_in\[$chain\] to scan_out\[$chain\][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

set orphans {}
dict for {flop chain} $scan_flops {
  if {!$chain} {
    lappend orphans [$flop getName]
  }
}
verdict [expr {![llength $orphans]}] \
  "[dict size $scan_flops] scan flops, [llength $orphans] on no chain[expr {[llength $orphans] ? ", the first [join [lrange $orphans 0 2] {, }]" : ""}]"

# The clk flops are dealt evenly to chains 0 to 7, so their lengths differ by one flop at most
set core_lengths [lrange $lengths 0 7]
verdict [expr {[llength $core_lengths] == 8 && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= 1}] \
  "clk chain lengths $core_lengths differ by at most one flop"

# Routing layers
set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
verdict [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] \
  "signal routing on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected [join $signal_layers -]"

if {$failures} {
  error "check_floorplan: $failures check(s) failed"
}
puts "check_floorplan: all checks passed"
