# Floorplan: outline, keep-out, SRAMs, register file region, pins and routing layers
source flow/load.tcl
read_verilog $build/1_synth.v
link_design $design

# Outline
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap {value pitch} {
  expr {$pitch * round($value / $pitch)}
}
proc to_dbu {microns} {
  global dbu
  expr {int(round($microns * $dbu))}
}

# Keep-out
lassign $keepout_center across up
set keepout_x0 [expr {$core_x0 + [snap [expr {$across * $core_width - $keepout_size / 2}] $site_width]}]
set keepout_y0 [expr {$core_y0 + [snap [expr {$up * $core_height - $keepout_size / 2}] $row_height]}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set keepout_box [list [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout_box

foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# Rows stop short of the keep-out by a halo on its west and east sides, so no tap or rail lands
# inside it and no cell's pins sit against its routing obstructions. Without the halo the router
# left spacing markers between those obstructions and wires at pins beside its west edge.
set keepout_row_halo 0.432
lassign $keepout_box cut_x0 cut_y0 cut_x1 cut_y1
set cut_x0 [expr {$cut_x0 - [to_dbu $keepout_row_halo]}]
set cut_x1 [expr {$cut_x1 + [to_dbu $keepout_row_halo]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $cut_y0 || [$box yMin] > $cut_y1} continue
  set row_site [$row getSite]
  set pitch [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set west_sites [expr {($cut_x0 - $row_x) / $pitch}]
  set east_start [expr {($cut_x1 - $row_x + $pitch - 1) / $pitch}]
  set east_sites [expr {[$row getSiteCount] - $east_start}]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site [expr {$row_x + $east_start * $pitch}] $row_y $orient HORIZONTAL $east_sites $pitch
  }
}

# SRAMs
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "floorplan: no instance $name"
}
proc put_macro {name orientation x y} {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set wide [[find_macro [lindex $north_row 0 0]] getMaster]
set macro_width [expr {double([$wide getWidth]) / $dbu}]
set tall_height [expr {double([$wide getHeight]) / $dbu}]

# West of the keep-out: u_stage on the edge, then two gaps around the L0/L1 pair.
# East of it: three gaps around the cb/cr pair, the L2/L3 pair and u_outbuf on the edge.
set west_gap [snap [expr {($keepout_x0 - $core_x0 - 3 * $macro_width) / 2}] $site_width]
set east_gap [snap [expr {($core_x1 - $keepout_x1 - 5 * $macro_width) / 3}] $site_width]
if {$west_gap < 2 * [lindex $macro_halo 0] || $east_gap < 2 * [lindex $macro_halo 0]} {
  error "floorplan: SRAM channels of $west_gap and $east_gap um leave no rows"
}
# The north row sits on the row grid, as low as the SRAM height needs, since place_macro snaps upward
set north_y [expr {$core_y0 + $row_height * floor(($core_y1 - $tall_height - $core_y0) / $row_height + 1e-6)}]

set x $core_x0
put_macro {*}[lindex $south_row 0] $x $core_y0
set x [expr {$x + $macro_width + $west_gap}]
put_macro {*}[lindex $north_row 0] $x $north_y
put_macro {*}[lindex $north_row 1] [expr {$x + $macro_width}] $north_y

set x [expr {$keepout_x1 + $east_gap}]
put_macro {*}[lindex $south_row 1] $x $core_y0
put_macro {*}[lindex $south_row 2] [expr {$x + $macro_width}] $core_y0
set x [expr {$x + 2 * $macro_width + $east_gap}]
put_macro {*}[lindex $north_row 2] $x $north_y
put_macro {*}[lindex $north_row 3] [expr {$x + $macro_width}] $north_y
put_macro {*}[lindex $south_row 3] [expr {$core_x1 - $macro_width}] $core_y0

# Register file region, south of the keep-out and sized for the cells at the region density.
# Inclusive, so tree, scan and repair buffers can share it. It stops short of the u_cb_win
# pins, because the detailed placer fences regions and the buffers at those pins need rows.
set db [ord::get_db]
set regfile_cells {}
set regfile_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_regfile/* [$inst getName]]} continue
  lappend regfile_cells $inst
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![regexp $sync_first_stage [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set regfile_area [expr {$regfile_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $regfile_cells]} {
  error "floorplan: no u_regfile cells found"
}
set region_height [expr {$keepout_y0 - $core_y0}]
set region_width [snap [expr {$regfile_area / $regfile_region_density / $region_height}] $site_width]
set region_width [expr {max($region_width, $keepout_size)}]
set region_x0 [expr {($keepout_x0 + $keepout_x1 - $region_width) / 2}]
set region_limit [expr {double([[[find_macro [lindex $south_row 1 0]] getBBox] xMin]) / $dbu - $sram_pin_clearance}]
if {$region_x0 + $region_width > $region_limit} {
  set region_x0 [expr {$region_limit - $region_width}]
}
set region_x0 [expr {$core_x0 + [snap [expr {$region_x0 - $core_x0}] $site_width]}]
set region_x1 [expr {$region_x0 + $region_width}]
set region_fraction [expr {$region_width * $region_height / ($core_width * $core_height)}]
if {$region_fraction > $regfile_region_fraction} {
  error "floorplan: register file region would take [format %.1f [expr {100 * $region_fraction}]]% of the core"
}
set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [to_dbu $region_x0] [to_dbu $core_y0] [to_dbu $region_x1] [to_dbu $keepout_y0]
set group [odb::dbGroup_create $region regfile]
foreach inst $regfile_cells {
  $group addInst $inst
}
puts [format "floorplan: %d u_regfile cells (%.0f um2) in a region of %.1f%% of the core" \
  [llength $regfile_cells] $regfile_area [expr {100 * $region_fraction}]]

# Pins, kept clear of the SRAMs on the west, east and south edges
set stage_box [[find_macro [lindex $south_row 0 0]] getBBox]
set outbuf_box [[find_macro [lindex $south_row 3 0]] getBBox]
set cb_box [[find_macro [lindex $south_row 1 0]] getBBox]
set clearance 2.0
set west_from [expr {double([$stage_box yMax]) / $dbu + $clearance}]
set east_from [expr {double([$outbuf_box yMax]) / $dbu + $clearance}]
set south_from [expr {double([$stage_box xMax]) / $dbu + $clearance}]
set south_to [expr {double([$cb_box xMin]) / $dbu - $clearance}]
set edge_ranges [dict create \
  west [list left $west_from $core_y1] \
  east [list right $east_from $core_y1] \
  south [list bottom $south_from $south_to]]
dict for {side patterns} $pin_sides {
  lassign [dict get $edge_ranges $side] edge from to
  set_io_pin_constraint -region $edge:$from-$to -pin_names [get_ports $patterns]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2

# Routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

write_db $build/2_floorplan.odb
