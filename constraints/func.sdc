# mctf functional mode (ps, fF)
set_units -time ps -capacitance fF

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode: scan flops capture D, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: test overrides are off, so test_mode is held low.
set_case_analysis 0 [get_ports test_mode]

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

# Stream input
# The one-bit tuser buses may come out of synthesis as scalar ports, so they are matched as s_axis_tuser* and m_axis_tuser*.
set stream_in [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_clock -max 425 $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max 425 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Filtered stream output
set stream_out [get_ports {m_axis_tdata[*] m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_clock -max 470 $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out
set_input_delay {*}$core_clock -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# Motion vector output
set vector_out [get_ports {mv_data[*] mv_valid}]
set_output_delay {*}$core_clock -max 470 $vector_out
set_output_delay {*}$core_clock -min 0 $vector_out
set_input_delay {*}$core_clock -max 470 [get_ports mv_ready]
set_input_delay {*}$core_clock -min 0 [get_ports mv_ready]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 2500 $apb_in
set_input_delay {*}$apb_clock -min 0 $apb_in
set_output_delay {*}$apb_clock -max 2500 $apb_out
set_output_delay {*}$apb_clock -min 0 $apb_out

# Scan ports
# Chains 0 to 7 shift on clk and chain 8 on pclk. Outside shift they only need a bound, so they get 30% of their clock period.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 282 $scan_core_in
set_input_delay {*}$core_clock -min 0 $scan_core_in
set_output_delay {*}$core_clock -max 282 $scan_core_out
set_output_delay {*}$core_clock -min 0 $scan_core_out
set_input_delay {*}$apb_clock -max 1500 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 1500 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[8]}]

# Asynchronous resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# Each reset clears its two-flop synchronizer directly, and the synchronizer's output is ANDed into s_axis_tready,
# m_axis_tvalid and mv_valid (rst_n) and apb_pready (presetn), so these outputs fall with the reset port between
# clock edges and no port accepts a transfer in reset. Every path from the two ports, to the synchronizers and to
# those four outputs, is bounded to one clk period from the port, because the SoC drives each reset from a
# register on its clock where a neighbour stays out of reset.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The first flop of each synchronizer takes the release and the second resolves it, so the synchronizers need no
# hold or removal check. Hold on the four outputs is left to the SoC, which launches the reset.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# Every crossing goes through an mctf_sync pair, so the data path is bounded to one clk period to keep the capture skew small.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# APB to core crossings also go through mctf_sync pairs, so they get the same one-period bound.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk is asynchronous to clk, so APB to core crossings have no hold relation either.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
