include = ["signoff/mctf.limits.toml", "signoff/mctf.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mctf/1_synth.v"
odb = "build/mctf/9_final.odb"
gds = "build/mctf/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in placement; chains are held off in functional checks
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL has the scan ports with scan_out tied low"

# Asynchronous resets into the two reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its own two-flop synchronizer"

# Reserved bits of the interface
[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]", "mv_data[42]", "mv_data[43]", "mv_data[44]", "mv_data[45]", "mv_data[46]", "mv_data[47]", "mv_data[48]", "mv_data[49]", "mv_data[50]", "mv_data[51]", "mv_data[52]", "mv_data[53]", "mv_data[54]", "mv_data[55]", "mv_data[56]", "mv_data[57]", "mv_data[58]", "mv_data[59]", "mv_data[60]", "mv_data[61]", "mv_data[62]", "mv_data[63]"]
reason = "no register is wider than 16 bits, so PRDATA[31:16] reads 0, and mv_data[63:42] is reserved and 0 in the motion record"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "addresses are word aligned, so PADDR[1:0] is ignored, and no register is wider than 16 bits"

# Status and commit handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["input_error", "u_apb.ack", "u_apb.request", "u_rst_sync_core.u_second_flop"]
reason = "single-bit levels through two-flop synchronizers: the input error flag and the core reset state into pclk, the commit request into clk and its acknowledge back"

# Commit data
[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_table", "u_apb.shadow_noise_floor", "u_apb.shadow_index_scale", "u_apb.shadow_center_weight"]
reason = "shadow registers are written only while no commit is pending and are copied into clk only on the cycle after the synchronized request is seen, so they are stable when sampled"


# Scan ports in func mode carry only a bound, 30% of their clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.282]
output_ns = [0.0, 0.282]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Clocks, resets and test controls in func mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every port in shift mode, 30% of the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
