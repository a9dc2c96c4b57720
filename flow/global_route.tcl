# Global routing of the clock-tree database, with timing from the routed estimate at SS
source flow/load.tcl

read_db $build/6_cts.odb
read_sdc $sdc_file
source $platform/setRC.tcl

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 belong to the SoC grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build/reports
global_route -congestion_report_file $build/reports/groute_congestion.rpt -verbose

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/groute_timing.rpt

write_db $build/7_groute.odb
