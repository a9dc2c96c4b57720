# Flow settings shared by the synthesis, layout and check scripts

set design mctf
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Libraries, slow corner
set vt_flavors {LVT SLVT}
set slow_libs {}
foreach vt $vt_flavors {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libs {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]
set macro_masters {fakeram_256x128 fakeram_256x64}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# Synthesis
set clock_period_ps 941
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}

# Scan
# Plain flops and their scan twins, by drive strength
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive flavor]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavor
  }
  return ""
}
# First stage of an mctf_sync pair, which never joins a chain
set sync_first_stage {(^|\.)meta(\\?\[[0-9]+\\?\])*(\$|$)}

# Floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set target_utilization 0.54
set core_aspect 1.2
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# Core outline, frozen. Derived with flow/size_core.tcl from the first synthesis of the RTL:
# cells with scan flops, taps and the eight SRAMs at 54% of a 1.2:1 core (228.096 x 190.080).
# The register-file read select that followed took 2% of the cell area away and left 52.9% at
# the floorplan, so the core lost six sites and three rows. That is the smallest die that the
# frozen outline allows (at least 44,900 um2, width over height 1.194 to 1.206) and gives 53.2%.
set core_width 227.772
set core_height 189.270
set core_margin 2.16

# Keep-out, centred 40% across and 55% up the core, blocked for placement and M1 to M7
set keepout_size 20.0
set keepout_center {0.40 0.55}
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# Register file region, south of the keep-out and no more than 20% of the core
set regfile_region_fraction 0.20
set regfile_region_density 0.50
set sram_pin_clearance 5.4

# SRAMs: north row the luma windows, south row the rest. MY puts the pins on the east edge.
set macro_halo {1.08 0.54}
set macro_orientations {R0 MY}
set north_row {{u_luma_win[0].u_ram R0} {u_luma_win[1].u_ram MY} {u_luma_win[2].u_ram R0} {u_luma_win[3].u_ram MY}}
set south_row {{u_stage.u_ram MY} {u_cb_win.u_ram R0} {u_cr_win.u_ram MY} {u_outbuf.u_ram R0}}

# Pins
set pin_sides {
  west  {s_axis_*}
  east  {m_axis_* mv_*}
  south {apb_* clk rst_n pclk presetn scan_* test_mode}
}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Power grid: M1/M2 rails, M5 and M6 straps, M7 straps as the block's supply pins
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.544 pitch 10.8 offset 2.0}
set via_m6_m7_cut_pitch {0.08 0.08}

# Placement
set place_density 0.60
set sdc_file constraints/func.sdc
