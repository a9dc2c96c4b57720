# Global routing of the clock-tree database, then repair on global-route parasitics:
# slew and capacitance, setup at SS and hold at FF, each with a margin for what extraction adds.
source flow/load_corners.tcl

read_db $build/6_cts.odb
set block [ord::get_db_block]
# The tree is built, so the clocks are propagated and the port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
# The scan enable stays free, as in the clock-tree stage, so that the shift paths keep their hold repair
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $dont_use_cells]

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 belong to the SoC grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set reports $build/reports
file mkdir $reports
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

proc slack_summary {label} {
  set line "groute: $label"
  foreach {corner kind} {ss max ff min} {
    set scene [sta::find_scene $corner]
    append line [format " %s %s wns %.2f tns %.2f" $corner $kind \
      [expr {[sta::worst_slack_scene $scene $kind] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]]
  }
  puts $line
}

estimate_parasitics -global_routing
slack_summary "before repair"

# Margins, from the shift between this stage's estimate and the extraction of route-2 over the
# 500 endpoints with the least extracted slack: setup median -3.0 ps, 5th percentile -36.9 ps;
# hold median -1.3 ps, 5th percentile -10.1 ps. Repair here runs on one thread and reroutes each
# change (a setup margin of 25 ps had not finished after 30 minutes), so it takes the setup
# shift only in part, the clock-tree stage repairs setup with 20 ps more, and the ECO stage
# mends what extraction still shows. Slew came out of route-2 up to 20 ps (6%) over the 320 ps
# limit with a 10% margin here, so the margin is 20%.
set setup_margin 15
set hold_margin 5
set slew_margin 20

set cells_before [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
legalize groute
global_route -end_incremental -congestion_report_file $reports/groute_congestion_drv.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize groute
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
puts "groute: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

optimize_mirroring
check_placement -verbose
estimate_parasitics -global_routing
slack_summary "after repair"

# Reports
utl::redirectFileBegin $reports/groute_timing.rpt
slack_summary "after repair"
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
utl::redirectFileEnd
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_drv.rpt
utl::redirectFileBegin $reports/groute_area.rpt
report_design_area
utl::redirectFileEnd
report_design_area

write_db $build/7_groute.odb
