patience = 3

[[mode]]
name = "func"
sdc = ["constraints/cahow_dmc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cahow_dmc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cahow_dmc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cahow_dmc/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/dmc_macro_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/dmc_macro_fault_pkg.sv", "macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/dmc_macro_fault_pkg.sv", "macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_ch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan flops, chains and lockup latches are added after placement; each partition's scan inputs are taken from its chain's top segment in place of the top's scan ports, and are read only with scan_en high"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the port bypasses each reset synchroniser, and the tester holds the resets steady through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_apb.u_core_reset_sync.meta", "u_control.u_apb.u_core_reset_sync.released", "u_core_reset_sync.meta", "u_core_reset_sync.released"]
reason = "the core reset, asserted at once and released through two-stage synchronisers in the core and APB domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_control.u_preset_sync.meta", "u_control.u_preset_sync.released"]
reason = "the APB reset, asserted at once and released through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_control.u_tap.u_reset_sync.meta", "u_control.u_tap.u_reset_sync.released"]
reason = "the TAP reset, asserted at once and released on tck through a two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_control.u_tap.state*", "u_control.u_tap.instruction*", "u_control.u_tap.data_shift*", "u_control.u_tap.mbist_start", "u_control.u_tap.mbist_abort", "u_control.u_tap.tdo", "u_control.u_tap.tdo_en", "u_control.u_tap.u_done_sync.meta", "u_control.u_tap.u_done_sync.q"]
reason = "the TAP's registers take the TAP reset synchroniser's output as an asynchronous reset, so that trst_n clears them at once without tck, as IEEE 1149.1 asks, and the MBIST done synchroniser takes it as a synchronous clear; that output is released on the second rising tck edge, so every release is synchronous to tck, and the done synchroniser is clear before any register that reads it leaves reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["reset_stage*", "u_ch*.rst_n"]
reason = "the core reset synchroniser asserts its output at once, into the top's first reset stage and each partition's rst_n pin, behind which the partition's own reset stages follow as in the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.request", "u_control.u_registers.acknowledge", "u_control.u_mbist.done", "u_control.u_tap.mbist_start", "u_control.u_tap.mbist_abort"]
reason = "one-bit handshake flags (APB request and acknowledge, MBIST start, abort and done), each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.request_write", "u_control.u_apb.request_address", "u_control.u_apb.request_write_data"]
to = ["u_control.u_registers.access_write", "u_control.u_registers.access_address", "u_control.u_registers.access_write_data"]
gated_by = ["u_control.u_apb.request"]
reason = "the request fields are loaded only while no request is up and held until it is acknowledged; the core takes them on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_registers.response_data", "u_control.u_registers.response_error"]
to = ["u_control.u_apb.apb_prdata", "u_control.u_apb.apb_pslverr"]
gated_by = ["u_control.u_registers.acknowledge"]
reason = "the response is held while acknowledge is up; the APB side takes it on its synchronised acknowledge"

[[crossing]]
scheme = "other"
from = ["u_control.u_mbist.pass", "u_control.u_mbist.fail"]
to = ["u_control.u_tap.data_shift"]
reason = "pass and fail are held from the end of a run until the next start; the status shift carries done through its own synchroniser, and a status is taken only with done set (the TAP-driven MBIST runs read it so)"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_ch*.scan_in"]
reason = "scan path: a lockup latch on pclk feeds a partition chain, which takes it only with scan_en high, in shift, where the tester runs clk and pclk in phase"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each change of clock and at each partition edge"

[power]
# The priced load is the heavier of the two that the specification names: four channels
# commanding every cycle draw more than MBIST on all 19 SRAMs (make checks, power/heavier), so
# sign-off prices the sustained traffic of test=workload, over the window in which the bench
# counts accepts, as the bench prints it.
workload = "test=workload"
mode = "func"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
# generated by flow/bumps.py: points on the M9 straps under each 16 um bump
sources.VDD = [["M9", 15.272, 56.005], ["M9", 15.272, 58.034], ["M9", 15.272, 60.062], ["M9", 15.272, 62.091], ["M9", 15.272, 64.119], ["M9", 15.272, 66.148], ["M9", 15.272, 68.176], ["M9", 15.272, 70.205], ["M9", 21.272, 56.005], ["M9", 21.272, 58.034], ["M9", 21.272, 60.062], ["M9", 21.272, 62.091], ["M9", 21.272, 64.119], ["M9", 21.272, 66.148], ["M9", 21.272, 68.176], ["M9", 21.272, 70.205], ["M9", 15.272, 156.005], ["M9", 15.272, 158.034], ["M9", 15.272, 160.062], ["M9", 15.272, 162.091], ["M9", 15.272, 164.119], ["M9", 15.272, 166.148], ["M9", 15.272, 168.176], ["M9", 15.272, 170.205], ["M9", 21.272, 156.005], ["M9", 21.272, 158.034], ["M9", 21.272, 160.062], ["M9", 21.272, 162.091], ["M9", 21.272, 164.119], ["M9", 21.272, 166.148], ["M9", 21.272, 168.176], ["M9", 21.272, 170.205], ["M9", 15.272, 256.005], ["M9", 15.272, 258.034], ["M9", 15.272, 260.062], ["M9", 15.272, 262.091], ["M9", 15.272, 264.119], ["M9", 15.272, 266.148], ["M9", 15.272, 268.176], ["M9", 15.272, 270.205], ["M9", 21.272, 256.005], ["M9", 21.272, 258.034], ["M9", 21.272, 260.062], ["M9", 21.272, 262.091], ["M9", 21.272, 264.119], ["M9", 21.272, 266.148], ["M9", 21.272, 268.176], ["M9", 21.272, 270.205], ["M9", 63.272, 10.062], ["M9", 63.272, 12.091], ["M9", 63.272, 14.119], ["M9", 63.272, 16.148], ["M9", 63.272, 18.176], ["M9", 63.272, 20.205], ["M9", 69.272, 10.062], ["M9", 69.272, 12.091], ["M9", 69.272, 14.119], ["M9", 69.272, 16.148], ["M9", 69.272, 18.176], ["M9", 69.272, 20.205], ["M9", 75.272, 10.062], ["M9", 75.272, 12.091], ["M9", 75.272, 14.119], ["M9", 75.272, 16.148], ["M9", 75.272, 18.176], ["M9", 75.272, 20.205], ["M9", 63.272, 106.005], ["M9", 63.272, 108.034], ["M9", 63.272, 110.062], ["M9", 63.272, 112.091], ["M9", 63.272, 114.119], ["M9", 63.272, 116.148], ["M9", 63.272, 118.176], ["M9", 63.272, 120.205], ["M9", 69.272, 106.005], ["M9", 69.272, 108.034], ["M9", 69.272, 110.062], ["M9", 69.272, 112.091], ["M9", 69.272, 114.119], ["M9", 69.272, 116.148], ["M9", 69.272, 118.176], ["M9", 69.272, 120.205], ["M9", 75.272, 106.005], ["M9", 75.272, 108.034], ["M9", 75.272, 110.062], ["M9", 75.272, 112.091], ["M9", 75.272, 114.119], ["M9", 75.272, 116.148], ["M9", 75.272, 118.176], ["M9", 75.272, 120.205], ["M9", 63.272, 206.005], ["M9", 63.272, 208.034], ["M9", 63.272, 210.062], ["M9", 63.272, 212.091], ["M9", 63.272, 214.119], ["M9", 63.272, 216.148], ["M9", 63.272, 218.176], ["M9", 63.272, 220.205], ["M9", 69.272, 206.005], ["M9", 69.272, 208.034], ["M9", 69.272, 210.062], ["M9", 69.272, 212.091], ["M9", 69.272, 214.119], ["M9", 69.272, 216.148], ["M9", 69.272, 218.176], ["M9", 69.272, 220.205], ["M9", 75.272, 206.005], ["M9", 75.272, 208.034], ["M9", 75.272, 210.062], ["M9", 75.272, 212.091], ["M9", 75.272, 214.119], ["M9", 75.272, 216.148], ["M9", 75.272, 218.176], ["M9", 75.272, 220.205], ["M9", 117.272, 56.005], ["M9", 117.272, 58.034], ["M9", 117.272, 60.062], ["M9", 117.272, 62.091], ["M9", 117.272, 64.119], ["M9", 117.272, 66.148], ["M9", 117.272, 68.176], ["M9", 117.272, 70.205], ["M9", 123.272, 56.005], ["M9", 123.272, 58.034], ["M9", 123.272, 60.062], ["M9", 123.272, 62.091], ["M9", 123.272, 64.119], ["M9", 123.272, 66.148], ["M9", 123.272, 68.176], ["M9", 123.272, 70.205], ["M9", 117.272, 156.005], ["M9", 117.272, 158.034], ["M9", 117.272, 160.062], ["M9", 117.272, 162.091], ["M9", 117.272, 164.119], ["M9", 117.272, 166.148], ["M9", 117.272, 168.176], ["M9", 117.272, 170.205], ["M9", 123.272, 156.005], ["M9", 123.272, 158.034], ["M9", 123.272, 160.062], ["M9", 123.272, 162.091], ["M9", 123.272, 164.119], ["M9", 123.272, 166.148], ["M9", 123.272, 168.176], ["M9", 123.272, 170.205], ["M9", 117.272, 256.005], ["M9", 117.272, 258.034], ["M9", 117.272, 260.062], ["M9", 117.272, 262.091], ["M9", 117.272, 264.119], ["M9", 117.272, 266.148], ["M9", 117.272, 268.176], ["M9", 117.272, 270.205], ["M9", 123.272, 256.005], ["M9", 123.272, 258.034], ["M9", 123.272, 260.062], ["M9", 123.272, 262.091], ["M9", 123.272, 264.119], ["M9", 123.272, 266.148], ["M9", 123.272, 268.176], ["M9", 123.272, 270.205], ["M9", 165.272, 10.062], ["M9", 165.272, 12.091], ["M9", 165.272, 14.119], ["M9", 165.272, 16.148], ["M9", 165.272, 18.176], ["M9", 165.272, 20.205], ["M9", 171.272, 10.062], ["M9", 171.272, 12.091], ["M9", 171.272, 14.119], ["M9", 171.272, 16.148], ["M9", 171.272, 18.176], ["M9", 171.272, 20.205], ["M9", 165.272, 106.005], ["M9", 165.272, 108.034], ["M9", 165.272, 110.062], ["M9", 165.272, 112.091], ["M9", 165.272, 114.119], ["M9", 165.272, 116.148], ["M9", 165.272, 118.176], ["M9", 165.272, 120.205], ["M9", 171.272, 106.005], ["M9", 171.272, 108.034], ["M9", 171.272, 110.062], ["M9", 171.272, 112.091], ["M9", 171.272, 114.119], ["M9", 171.272, 116.148], ["M9", 171.272, 118.176], ["M9", 171.272, 120.205], ["M9", 165.272, 206.005], ["M9", 165.272, 208.034], ["M9", 165.272, 210.062], ["M9", 165.272, 212.091], ["M9", 165.272, 214.119], ["M9", 165.272, 216.148], ["M9", 165.272, 218.176], ["M9", 165.272, 220.205], ["M9", 171.272, 206.005], ["M9", 171.272, 208.034], ["M9", 171.272, 210.062], ["M9", 171.272, 212.091], ["M9", 171.272, 214.119], ["M9", 171.272, 216.148], ["M9", 171.272, 218.176], ["M9", 171.272, 220.205], ["M9", 213.272, 56.005], ["M9", 213.272, 58.034], ["M9", 213.272, 60.062], ["M9", 213.272, 62.091], ["M9", 213.272, 64.119], ["M9", 213.272, 66.148], ["M9", 213.272, 68.176], ["M9", 213.272, 70.205], ["M9", 219.272, 56.005], ["M9", 219.272, 58.034], ["M9", 219.272, 60.062], ["M9", 219.272, 62.091], ["M9", 219.272, 64.119], ["M9", 219.272, 66.148], ["M9", 219.272, 68.176], ["M9", 219.272, 70.205], ["M9", 225.272, 56.005], ["M9", 225.272, 58.034], ["M9", 225.272, 60.062], ["M9", 225.272, 62.091], ["M9", 225.272, 64.119], ["M9", 225.272, 66.148], ["M9", 225.272, 68.176], ["M9", 225.272, 70.205], ["M9", 213.272, 156.005], ["M9", 213.272, 158.034], ["M9", 213.272, 160.062], ["M9", 213.272, 162.091], ["M9", 213.272, 164.119], ["M9", 213.272, 166.148], ["M9", 213.272, 168.176], ["M9", 213.272, 170.205], ["M9", 219.272, 156.005], ["M9", 219.272, 158.034], ["M9", 219.272, 160.062], ["M9", 219.272, 162.091], ["M9", 219.272, 164.119], ["M9", 219.272, 166.148], ["M9", 219.272, 168.176], ["M9", 219.272, 170.205], ["M9", 225.272, 156.005], ["M9", 225.272, 158.034], ["M9", 225.272, 160.062], ["M9", 225.272, 162.091], ["M9", 225.272, 164.119], ["M9", 225.272, 166.148], ["M9", 225.272, 168.176], ["M9", 225.272, 170.205], ["M9", 213.272, 256.005], ["M9", 213.272, 258.034], ["M9", 213.272, 260.062], ["M9", 213.272, 262.091], ["M9", 213.272, 264.119], ["M9", 213.272, 266.148], ["M9", 213.272, 268.176], ["M9", 213.272, 270.205], ["M9", 219.272, 256.005], ["M9", 219.272, 258.034], ["M9", 219.272, 260.062], ["M9", 219.272, 262.091], ["M9", 219.272, 264.119], ["M9", 219.272, 266.148], ["M9", 219.272, 268.176], ["M9", 219.272, 270.205], ["M9", 225.272, 256.005], ["M9", 225.272, 258.034], ["M9", 225.272, 260.062], ["M9", 225.272, 262.091], ["M9", 225.272, 264.119], ["M9", 225.272, 266.148], ["M9", 225.272, 268.176], ["M9", 225.272, 270.205]]
sources.VSS = [["M9", 18.272, 6.005], ["M9", 18.272, 8.034], ["M9", 18.272, 10.062], ["M9", 18.272, 12.091], ["M9", 18.272, 14.119], ["M9", 18.272, 16.148], ["M9", 18.272, 18.176], ["M9", 18.272, 20.205], ["M9", 24.272, 6.005], ["M9", 24.272, 8.034], ["M9", 24.272, 10.062], ["M9", 24.272, 12.091], ["M9", 24.272, 14.119], ["M9", 24.272, 16.148], ["M9", 24.272, 18.176], ["M9", 24.272, 20.205], ["M9", 18.272, 106.005], ["M9", 18.272, 108.034], ["M9", 18.272, 110.062], ["M9", 18.272, 112.091], ["M9", 18.272, 114.119], ["M9", 18.272, 116.148], ["M9", 18.272, 118.176], ["M9", 18.272, 120.205], ["M9", 24.272, 106.005], ["M9", 24.272, 108.034], ["M9", 24.272, 110.062], ["M9", 24.272, 112.091], ["M9", 24.272, 114.119], ["M9", 24.272, 116.148], ["M9", 24.272, 118.176], ["M9", 24.272, 120.205], ["M9", 18.272, 206.005], ["M9", 18.272, 208.034], ["M9", 18.272, 210.062], ["M9", 18.272, 212.091], ["M9", 18.272, 214.119], ["M9", 18.272, 216.148], ["M9", 18.272, 218.176], ["M9", 18.272, 220.205], ["M9", 24.272, 206.005], ["M9", 24.272, 208.034], ["M9", 24.272, 210.062], ["M9", 24.272, 212.091], ["M9", 24.272, 214.119], ["M9", 24.272, 216.148], ["M9", 24.272, 218.176], ["M9", 24.272, 220.205], ["M9", 66.272, 56.005], ["M9", 66.272, 58.034], ["M9", 66.272, 60.062], ["M9", 66.272, 62.091], ["M9", 66.272, 64.119], ["M9", 66.272, 66.148], ["M9", 66.272, 68.176], ["M9", 66.272, 70.205], ["M9", 72.272, 56.005], ["M9", 72.272, 58.034], ["M9", 72.272, 60.062], ["M9", 72.272, 62.091], ["M9", 72.272, 64.119], ["M9", 72.272, 66.148], ["M9", 72.272, 68.176], ["M9", 72.272, 70.205], ["M9", 66.272, 156.005], ["M9", 66.272, 158.034], ["M9", 66.272, 160.062], ["M9", 66.272, 162.091], ["M9", 66.272, 164.119], ["M9", 66.272, 166.148], ["M9", 66.272, 168.176], ["M9", 66.272, 170.205], ["M9", 72.272, 156.005], ["M9", 72.272, 158.034], ["M9", 72.272, 160.062], ["M9", 72.272, 162.091], ["M9", 72.272, 164.119], ["M9", 72.272, 166.148], ["M9", 72.272, 168.176], ["M9", 72.272, 170.205], ["M9", 66.272, 256.005], ["M9", 66.272, 258.034], ["M9", 66.272, 260.062], ["M9", 66.272, 262.091], ["M9", 66.272, 264.119], ["M9", 66.272, 266.148], ["M9", 66.272, 268.176], ["M9", 72.272, 256.005], ["M9", 72.272, 258.034], ["M9", 72.272, 260.062], ["M9", 72.272, 262.091], ["M9", 72.272, 264.119], ["M9", 72.272, 266.148], ["M9", 72.272, 268.176], ["M9", 114.272, 6.005], ["M9", 114.272, 8.034], ["M9", 114.272, 10.062], ["M9", 114.272, 12.091], ["M9", 114.272, 14.119], ["M9", 114.272, 16.148], ["M9", 114.272, 18.176], ["M9", 114.272, 20.205], ["M9", 120.272, 6.005], ["M9", 120.272, 8.034], ["M9", 120.272, 10.062], ["M9", 120.272, 12.091], ["M9", 120.272, 14.119], ["M9", 120.272, 16.148], ["M9", 120.272, 18.176], ["M9", 120.272, 20.205], ["M9", 126.272, 6.005], ["M9", 126.272, 8.034], ["M9", 126.272, 10.062], ["M9", 126.272, 12.091], ["M9", 126.272, 14.119], ["M9", 126.272, 16.148], ["M9", 126.272, 18.176], ["M9", 126.272, 20.205], ["M9", 114.272, 106.005], ["M9", 114.272, 108.034], ["M9", 114.272, 110.062], ["M9", 114.272, 112.091], ["M9", 114.272, 114.119], ["M9", 114.272, 116.148], ["M9", 114.272, 118.176], ["M9", 114.272, 120.205], ["M9", 120.272, 106.005], ["M9", 120.272, 108.034], ["M9", 120.272, 110.062], ["M9", 120.272, 112.091], ["M9", 120.272, 114.119], ["M9", 120.272, 116.148], ["M9", 120.272, 118.176], ["M9", 120.272, 120.205], ["M9", 126.272, 106.005], ["M9", 126.272, 108.034], ["M9", 126.272, 110.062], ["M9", 126.272, 112.091], ["M9", 126.272, 114.119], ["M9", 126.272, 116.148], ["M9", 126.272, 118.176], ["M9", 126.272, 120.205], ["M9", 114.272, 206.005], ["M9", 114.272, 208.034], ["M9", 114.272, 210.062], ["M9", 114.272, 212.091], ["M9", 114.272, 214.119], ["M9", 114.272, 216.148], ["M9", 114.272, 218.176], ["M9", 114.272, 220.205], ["M9", 120.272, 206.005], ["M9", 120.272, 208.034], ["M9", 120.272, 210.062], ["M9", 120.272, 212.091], ["M9", 120.272, 214.119], ["M9", 120.272, 216.148], ["M9", 120.272, 218.176], ["M9", 120.272, 220.205], ["M9", 126.272, 206.005], ["M9", 126.272, 208.034], ["M9", 126.272, 210.062], ["M9", 126.272, 212.091], ["M9", 126.272, 214.119], ["M9", 126.272, 216.148], ["M9", 126.272, 218.176], ["M9", 126.272, 220.205], ["M9", 168.272, 56.005], ["M9", 168.272, 58.034], ["M9", 168.272, 60.062], ["M9", 168.272, 62.091], ["M9", 168.272, 64.119], ["M9", 168.272, 66.148], ["M9", 168.272, 68.176], ["M9", 168.272, 70.205], ["M9", 174.272, 56.005], ["M9", 174.272, 58.034], ["M9", 174.272, 60.062], ["M9", 174.272, 62.091], ["M9", 174.272, 64.119], ["M9", 174.272, 66.148], ["M9", 174.272, 68.176], ["M9", 174.272, 70.205], ["M9", 168.272, 156.005], ["M9", 168.272, 158.034], ["M9", 168.272, 160.062], ["M9", 168.272, 162.091], ["M9", 168.272, 164.119], ["M9", 168.272, 166.148], ["M9", 168.272, 168.176], ["M9", 168.272, 170.205], ["M9", 174.272, 156.005], ["M9", 174.272, 158.034], ["M9", 174.272, 160.062], ["M9", 174.272, 162.091], ["M9", 174.272, 164.119], ["M9", 174.272, 166.148], ["M9", 174.272, 168.176], ["M9", 174.272, 170.205], ["M9", 168.272, 256.005], ["M9", 168.272, 258.034], ["M9", 168.272, 260.062], ["M9", 168.272, 262.091], ["M9", 168.272, 264.119], ["M9", 168.272, 266.148], ["M9", 168.272, 268.176], ["M9", 174.272, 256.005], ["M9", 174.272, 258.034], ["M9", 174.272, 260.062], ["M9", 174.272, 262.091], ["M9", 174.272, 264.119], ["M9", 174.272, 266.148], ["M9", 174.272, 268.176], ["M9", 216.272, 6.005], ["M9", 216.272, 8.034], ["M9", 216.272, 10.062], ["M9", 216.272, 12.091], ["M9", 216.272, 14.119], ["M9", 216.272, 16.148], ["M9", 216.272, 18.176], ["M9", 216.272, 20.205], ["M9", 222.272, 6.005], ["M9", 222.272, 8.034], ["M9", 222.272, 10.062], ["M9", 222.272, 12.091], ["M9", 222.272, 14.119], ["M9", 222.272, 16.148], ["M9", 222.272, 18.176], ["M9", 222.272, 20.205], ["M9", 216.272, 106.005], ["M9", 216.272, 108.034], ["M9", 216.272, 110.062], ["M9", 216.272, 112.091], ["M9", 216.272, 114.119], ["M9", 216.272, 116.148], ["M9", 216.272, 118.176], ["M9", 216.272, 120.205], ["M9", 222.272, 106.005], ["M9", 222.272, 108.034], ["M9", 222.272, 110.062], ["M9", 222.272, 112.091], ["M9", 222.272, 114.119], ["M9", 222.272, 116.148], ["M9", 222.272, 118.176], ["M9", 222.272, 120.205], ["M9", 216.272, 206.005], ["M9", 216.272, 208.034], ["M9", 216.272, 210.062], ["M9", 216.272, 212.091], ["M9", 216.272, 214.119], ["M9", 216.272, 216.148], ["M9", 216.272, 218.176], ["M9", 216.272, 220.205], ["M9", 222.272, 206.005], ["M9", 222.272, 208.034], ["M9", 222.272, 210.062], ["M9", 222.272, 212.091], ["M9", 222.272, 214.119], ["M9", 222.272, 216.148], ["M9", 222.272, 218.176], ["M9", 222.272, 220.205]]

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer is taken on psel in its setup phase and pready rises no earlier than the access phase, so penable carries nothing that the slave needs"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies in bits 31 and 30"
