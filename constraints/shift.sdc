# mctf scan shift mode (ps, fF)
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift mode: every scan flop takes SI, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test overrides are on for the whole shift, so test_mode is held high.
set_case_analysis 1 [get_ports test_mode]

# Resets
# The tester holds the core reset inactive while the chains shift, and test_mode routes it around its synchronizer.
set_case_analysis 1 [get_ports rst_n]
# The APB reset is held inactive during shift for the same reason.
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# The one-bit tuser buses may come out of synthesis as scalar ports, so they are matched as s_axis_tuser* and m_axis_tuser*.
# Scan ports and the rest of the pins get 30% of the 10 ns shift period on each side. Chains 0 to 7 shift on clk and chain 8 on pclk.
set core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready mv_ready}]
set core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  s_axis_tready m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid mv_data[*] mv_valid}]
set apb_in [get_ports {scan_in[8] apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {scan_out[8] apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$core_clock -max 3000 $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max 3000 $core_out
set_output_delay {*}$core_clock -min 0 $core_out
set_input_delay {*}$apb_clock -max 3000 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 3000 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# Crossings between clk and pclk
# The shift clocks come from separate pins, so crossings keep the functional one-period bound of the mctf_sync pairs.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# APB to core crossings also go through mctf_sync pairs, so they get the same one-period bound.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# clk and pclk are not phase related at the tester either, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk is asynchronous to clk, so APB to core crossings have no hold relation either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
