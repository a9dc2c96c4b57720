rtl/mctf_sync.sv
rtl/mctf_reset_sync.sv
rtl/mctf_clock_gate.sv
rtl/mctf_sram_256x128.sv
rtl/mctf_sram_256x64.sv
rtl/mctf_regfile.sv
rtl/mctf_sad_engine.sv
rtl/mctf_noise_est.sv
rtl/mctf_divider.sv
rtl/mctf_weight_unit.sv
rtl/mctf_filter_lane.sv
rtl/mctf_filter.sv
rtl/mctf_axis_in.sv
rtl/mctf_sequencer.sv
rtl/mctf_axis_out.sv
rtl/mctf_mv_out.sv
rtl/mctf_apb.sv
rtl/mctf.sv
