patience = 3

# partition budgets: the top drives most inputs from registers across the spine, and passes the
# DFI inputs, test controls and scan inputs on from its own ports
[[timing.port]]
name = ["dfi*", "test_mode", "scan_en", "scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[power]
# The priced load is the heavier of the two that the specification names: four channels
# commanding every cycle draw more than MBIST on all 19 SRAMs (make checks, power/heavier), so
# sign-off prices the sustained traffic of test=workload, over the window in which the bench
# counts accepts, as the bench prints it.
workload = "test=workload"
mode = "func"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/dmc_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_channel/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmc_channel/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dmc_channel/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/dmc_macro_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops, chains and lockup latches are added after placement"
