# Taps and power grid
source flow/load.tcl
read_db $build/2_scan.odb

# Taps, also as end caps. The halo cuts the rows back from the SRAM edges.
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart where the rule deck asks for 45 nm, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_cut_pitch

# SRAM supply pins are M4 bars, joined by the M5 straps that cross them
define_pdn_grid -name sram -macro -cells $macro_masters -orient $macro_orientations \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
global_connect

write_db $build/3_pdn.odb
