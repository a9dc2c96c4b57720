# Extraction of the routed layout for the ECO stage, in a session whose database is not written
source flow/load.tcl

read_db $build/8_route.odb
if {![design_is_routed]} {
  error "8_route.odb has unrouted nets"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/8_1_eco_in.spef
write_spef $build/8_1_eco_in.spef
if {![file exists $build/8_1_eco_in.spef]} {
  error "extraction gave no parasitics"
}
