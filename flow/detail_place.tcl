# Repair at the slow corner, detailed placement and the placement reports
source flow/load.tcl
read_db $build/4_global_place.odb
set block [ord::get_db_block]
read_sdc $sdc_file
# The scan enable is freed from its case analysis here, so that repair buffers it like any
# other net. Otherwise it stays one net to every flop. test_mode stays held, because it
# opens the reset bypass.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# Synthesis leaves one tie cell for each constant, so each load gets its own beside it
foreach tie [list $tie_low $tie_high] {
  set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout $library/[join $tie /]
}

# Ports get their own buffers, then slew, capacitance and fanout, then setup
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -repair_tns 100

# The detailed placer treats every region as a fence. Cells that global placement or
# repair left inside the register file region join its group, so they stay where they
# are, and every cell under u_regfile joins it too.
set region [$block findRegion regfile]
set group [lindex [$region getGroups] 0]
set region_box [lindex [$region getBoundaries] 0]
set core [$block getCoreArea]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  # Port buffers start on the pins, outside the core, so they are judged by the nearest core point
  lassign [$inst getLocation] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
  if {[string match u_regfile/* [$inst getName]] ||
      ($x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax])} {
    $group addInst $inst
    incr joined
  }
}
puts "place: $joined cells joined the register file group"

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_wns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
utl::redirectFileBegin $reports/place_area.rpt
report_design_area
utl::redirectFileEnd
report_design_area
report_tns
report_wns

write_db $build/5_place.odb
write_def $build/5_place.def

# Picture
file mkdir runs
exec -ignorestderr klayout -zz -rd def_file=$build/5_place.def -rd png_file=runs/mctf_place.png -rd width=1800 \
  -rd lefs=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] -r flow/layout_image.py
