# Routing congestion map of the register file region, from a fresh global route of the clock-tree database
source flow/load.tcl

read_db $::env(CTS_DB)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route

set block [ord::get_db_block]
set region_box [lindex [[$block findRegion regfile] getBoundaries] 0]
set margin [ord::microns_to_dbu 10]
set area [list \
  [ord::dbu_to_microns [expr {[$region_box xMin] - $margin}]] \
  [ord::dbu_to_microns [expr {[$region_box yMin] - $margin}]] \
  [ord::dbu_to_microns [expr {[$region_box xMax] + $margin}]] \
  [ord::dbu_to_microns [expr {[$region_box yMax] + $margin}]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -resolution 0.15 $::env(IMAGE)
puts "congestion map of [join $area { }] um written to $::env(IMAGE)"
