include = "signoff/nhr.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
stages = "build/nhr"

[files]
synth = "$stages/synth.v"
odb = "$stages/final.odb"
gds = "$stages/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from the aclk tree to the clk tree"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is one 32-bit word, so the byte offset within the word selects nothing and axi_wstrb gives the bytes written"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "outside pins, each taken through its three-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses both reset synchronizers, and the tester drives the resets like scan inputs"

[[crossing]]
scheme = "synchroniser"
from = ["trst_n"]
to = ["u_mbist.u_tap_sync.capture*"]
reason = "the TAP reset aborts a TAP-started BIST run through the core's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asks for an asynchronous TAP reset, so trst_n clears the TAP controller and instruction register directly and acts with tck stopped"

# tck into clk
[[crossing]]
scheme = "synchroniser"
from = ["tap_start_toggle_reg", "tap_abort_toggle_reg"]
to = ["u_mbist.u_tap_sync.capture*"]
reason = "start and abort requests are toggles held until the next TAP update, far longer than two core cycles"

# clk into tck
# the BIST result registers take the names of the nets that leave u_mbist
[[crossing]]
scheme = "synchroniser"
from = ["bist_done_reg", "bist_pass_reg", "bist_running_reg"]
to = ["u_tap.u_status_sync.capture*"]
reason = "running, done and pass are levels that stay put for a whole BIST run or until the next start"

[[crossing]]
scheme = "qualified"
from = ["bist_fail[*]_reg", "bist_first_addr[*]_reg"]
to = ["u_tap.data_shift*"]
gated_by = ["u_tap.u_status_sync.capture*"]
reason = "fail and first_addr are stable while done is set, and the TAP captures them only behind the synchronized done"

# tester ports, at 100 MHz in every mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan_mode bypasses the reset synchronizers, so the tester drives the resets in scan test
[[timing.port]]
name = "rst_n"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "aresetn"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]

# a neighbour's buffer drives each input, and each output sees about 50 um of wire and a register
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# bumps on a 50 um pitch, VDD and VSS in a checkerboard, each on its own net's M9 strap
# Each bump feeds its strap over the 16 um of its pad, so it gets four points 4 um apart around the bump centre
# that flow/nhr/pdn.tcl writes to build/nhr/bumps.csv. With one point at the centre alone, the VSS bumps, whose
# M8 crossing lies 1.8 um below the centre, fed the grid 48 um away (runs/2026-12-23-full-pass).
[power]
# The all-macro BIST run draws more than the full-table change (86.8 against 82.1 mW, run 2026-12-23-full-pass),
# so it is the workload, from the run's start to its done flag.
workload = "test=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
sources.VDD = [["M9", 43.660, 27.430], ["M9", 43.660, 31.430], ["M9", 43.660, 35.430], ["M9", 43.660, 39.430], ["M9", 43.660, 127.430], ["M9", 43.660, 131.430], ["M9", 43.660, 135.430], ["M9", 43.660, 139.430], ["M9", 93.660, 77.430], ["M9", 93.660, 81.430], ["M9", 93.660, 85.430], ["M9", 93.660, 89.430], ["M9", 143.660, 27.430], ["M9", 143.660, 31.430], ["M9", 143.660, 35.430], ["M9", 143.660, 39.430], ["M9", 143.660, 127.430], ["M9", 143.660, 131.430], ["M9", 143.660, 135.430], ["M9", 143.660, 139.430], ["M9", 193.660, 77.430], ["M9", 193.660, 81.430], ["M9", 193.660, 85.430], ["M9", 193.660, 89.430], ["M9", 243.660, 27.430], ["M9", 243.660, 31.430], ["M9", 243.660, 35.430], ["M9", 243.660, 39.430], ["M9", 243.660, 127.430], ["M9", 243.660, 131.430], ["M9", 243.660, 135.430], ["M9", 243.660, 139.430], ["M9", 293.660, 77.430], ["M9", 293.660, 81.430], ["M9", 293.660, 85.430], ["M9", 293.660, 89.430]]
sources.VSS = [["M9", 40.060, 77.430], ["M9", 40.060, 81.430], ["M9", 40.060, 85.430], ["M9", 40.060, 89.430], ["M9", 90.060, 27.430], ["M9", 90.060, 31.430], ["M9", 90.060, 35.430], ["M9", 90.060, 39.430], ["M9", 90.060, 127.430], ["M9", 90.060, 131.430], ["M9", 90.060, 135.430], ["M9", 90.060, 139.430], ["M9", 140.060, 77.430], ["M9", 140.060, 81.430], ["M9", 140.060, 85.430], ["M9", 140.060, 89.430], ["M9", 190.060, 27.430], ["M9", 190.060, 31.430], ["M9", 190.060, 35.430], ["M9", 190.060, 39.430], ["M9", 190.060, 127.430], ["M9", 190.060, 131.430], ["M9", 190.060, 135.430], ["M9", 190.060, 139.430], ["M9", 240.060, 77.430], ["M9", 240.060, 81.430], ["M9", 240.060, 85.430], ["M9", 240.060, 89.430], ["M9", 290.060, 27.430], ["M9", 290.060, 31.430], ["M9", 290.060, 35.430], ["M9", 290.060, 39.430], ["M9", 290.060, 127.430], ["M9", 290.060, 131.430], ["M9", 290.060, 135.430], ["M9", 290.060, 139.430]]
