include = "signoff/mctf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives each reset directly"

[power]
mode = "func"
workload = "test=workload"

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
