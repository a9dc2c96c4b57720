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

# Routing layers
set low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
verdict [expr {[$block getMinRoutingLayer] == $low && [$block getMaxRoutingLayer] == $high}] \
  "signal routing on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], expected [join $signal_layers -]"

if {$failures} {
  error "check_floorplan: $failures check(s) failed"
}
puts "check_floorplan: all checks passed"
