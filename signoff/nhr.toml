include = "signoff/nhr.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]

[vars]
stages = "build/nhr"
# the power workload; -D workload=test=workload -D workload_from=workload_start_ns -D workload_to=workload_end_ns
# measures the full-table change instead
workload = "test=bist"
workload_from = "bist_start_ns"
workload_to = "bist_end_ns"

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
from = ["tap_request_toggle_reg"]
to = ["u_mbist.u_tap_sync.capture*"]
reason = "a BIST request is one toggle, held until the next TAP update, far longer than two core cycles"

[[crossing]]
scheme = "qualified"
from = ["tap_request_start_reg", "tap_request_abort_reg"]
gated_by = ["u_mbist.u_tap_sync.capture*"]
reason = "the start and abort bits have no reset and change only with the request toggle at a TAP update, and the core reads both in the one cycle in which the synchronized toggle shows a change, two cycles or more after they last changed"

[[crossing]]
scheme = "synchroniser"
from = ["tap_report_taken_reg"]
to = ["u_mbist.u_report_sync.capture*"]
reason = "the TAP returns the report toggle that it has loaded, and it changes once for each word"

# clk into tck
# the report registers take the names of the nets that leave u_mbist
[[crossing]]
scheme = "synchroniser"
from = ["bist_running_reg"]
to = ["u_tap.u_status_sync.capture*"]
reason = "running is a level that stays put for a whole BIST run or until the next start"

[[crossing]]
scheme = "synchroniser"
from = ["bist_report_toggle_reg"]
to = ["u_tap.u_report_sync.capture*"]
reason = "the report toggle changes once for each word, and the next change waits until the TAP has returned it"

[[crossing]]
scheme = "qualified"
from = ["bist_report_done_reg", "bist_report_pass_reg", "bist_report_fail[*]_reg", "bist_report_first_addr[*]_reg"]
to = ["u_tap.done_copy*", "u_tap.pass_copy*", "u_tap.fail_copy*", "u_tap.first_addr_copy*"]
gated_by = ["u_tap.u_report_sync.capture*"]
reason = "the report word changes only with the report toggle and only after the TAP has returned the toggle before it, so it is settled while the synchronized toggle makes the TAP load it; a core reset clears the done bit at once and sends the word again, and a load that meets that edge takes either value of done with the same results"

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

# bumps on a 50 um pitch, VDD and VSS in a checkerboard
# Each bump feeds every M9 strap of its own net under its 16 um pad, at four points 4 um apart along the pad.
# With one point at the centre alone, the VSS bumps of the earlier grid, whose M8 crossing lay 1.8 um below the
# centre, fed it 48 um away in the first full pass.
[power]
# The all-macro BIST run draws more than the full-table change (87.7 against 83.0 mW, run 2026-12-25-signed-off-database),
# so it is the workload, from the run's start to its done flag.
workload = "$workload"
from_ns = "$workload_from"
to_ns = "$workload_to"
# written by scripts/bump_sources.py from the bumps.csv of flow/nhr/pdn.tcl
sources.VDD = [["M9", 37.693, 27.430], ["M9", 37.693, 31.430], ["M9", 37.693, 35.430], ["M9", 37.693, 39.430], ["M9", 43.249, 27.430], ["M9", 43.249, 31.430], ["M9", 43.249, 35.430], ["M9", 43.249, 39.430], ["M9", 48.805, 27.430], ["M9", 48.805, 31.430], ["M9", 48.805, 35.430], ["M9", 48.805, 39.430], ["M9", 37.693, 127.430], ["M9", 37.693, 131.430], ["M9", 37.693, 135.430], ["M9", 37.693, 139.430], ["M9", 43.249, 127.430], ["M9", 43.249, 131.430], ["M9", 43.249, 135.430], ["M9", 43.249, 139.430], ["M9", 48.805, 127.430], ["M9", 48.805, 131.430], ["M9", 48.805, 135.430], ["M9", 48.805, 139.430], ["M9", 87.697, 77.430], ["M9", 87.697, 81.430], ["M9", 87.697, 85.430], ["M9", 87.697, 89.430], ["M9", 93.253, 77.430], ["M9", 93.253, 81.430], ["M9", 93.253, 85.430], ["M9", 93.253, 89.430], ["M9", 98.809, 77.430], ["M9", 98.809, 81.430], ["M9", 98.809, 85.430], ["M9", 98.809, 89.430], ["M9", 137.701, 27.430], ["M9", 137.701, 31.430], ["M9", 137.701, 35.430], ["M9", 137.701, 39.430], ["M9", 143.257, 27.430], ["M9", 143.257, 31.430], ["M9", 143.257, 35.430], ["M9", 143.257, 39.430], ["M9", 148.813, 27.430], ["M9", 148.813, 31.430], ["M9", 148.813, 35.430], ["M9", 148.813, 39.430], ["M9", 137.701, 127.430], ["M9", 137.701, 131.430], ["M9", 137.701, 135.430], ["M9", 137.701, 139.430], ["M9", 143.257, 127.430], ["M9", 143.257, 131.430], ["M9", 143.257, 135.430], ["M9", 143.257, 139.430], ["M9", 148.813, 127.430], ["M9", 148.813, 131.430], ["M9", 148.813, 135.430], ["M9", 148.813, 139.430], ["M9", 187.705, 77.430], ["M9", 187.705, 81.430], ["M9", 187.705, 85.430], ["M9", 187.705, 89.430], ["M9", 193.261, 77.430], ["M9", 193.261, 81.430], ["M9", 193.261, 85.430], ["M9", 193.261, 89.430], ["M9", 198.817, 77.430], ["M9", 198.817, 81.430], ["M9", 198.817, 85.430], ["M9", 198.817, 89.430], ["M9", 237.709, 27.430], ["M9", 237.709, 31.430], ["M9", 237.709, 35.430], ["M9", 237.709, 39.430], ["M9", 243.265, 27.430], ["M9", 243.265, 31.430], ["M9", 243.265, 35.430], ["M9", 243.265, 39.430], ["M9", 248.821, 27.430], ["M9", 248.821, 31.430], ["M9", 248.821, 35.430], ["M9", 248.821, 39.430], ["M9", 237.709, 127.430], ["M9", 237.709, 131.430], ["M9", 237.709, 135.430], ["M9", 237.709, 139.430], ["M9", 243.265, 127.430], ["M9", 243.265, 131.430], ["M9", 243.265, 135.430], ["M9", 243.265, 139.430], ["M9", 248.821, 127.430], ["M9", 248.821, 131.430], ["M9", 248.821, 135.430], ["M9", 248.821, 139.430], ["M9", 287.713, 77.430], ["M9", 287.713, 81.430], ["M9", 287.713, 85.430], ["M9", 287.713, 89.430], ["M9", 293.269, 77.430], ["M9", 293.269, 81.430], ["M9", 293.269, 85.430], ["M9", 293.269, 89.430], ["M9", 298.825, 77.430], ["M9", 298.825, 81.430], ["M9", 298.825, 85.430], ["M9", 298.825, 89.430]]
sources.VSS = [["M9", 34.915, 77.430], ["M9", 34.915, 81.430], ["M9", 34.915, 85.430], ["M9", 34.915, 89.430], ["M9", 40.471, 77.430], ["M9", 40.471, 81.430], ["M9", 40.471, 85.430], ["M9", 40.471, 89.430], ["M9", 46.027, 77.430], ["M9", 46.027, 81.430], ["M9", 46.027, 85.430], ["M9", 46.027, 89.430], ["M9", 84.919, 27.430], ["M9", 84.919, 31.430], ["M9", 84.919, 35.430], ["M9", 84.919, 39.430], ["M9", 90.475, 27.430], ["M9", 90.475, 31.430], ["M9", 90.475, 35.430], ["M9", 90.475, 39.430], ["M9", 96.031, 27.430], ["M9", 96.031, 31.430], ["M9", 96.031, 35.430], ["M9", 96.031, 39.430], ["M9", 84.919, 127.430], ["M9", 84.919, 131.430], ["M9", 84.919, 135.430], ["M9", 84.919, 139.430], ["M9", 90.475, 127.430], ["M9", 90.475, 131.430], ["M9", 90.475, 135.430], ["M9", 90.475, 139.430], ["M9", 96.031, 127.430], ["M9", 96.031, 131.430], ["M9", 96.031, 135.430], ["M9", 96.031, 139.430], ["M9", 134.923, 77.430], ["M9", 134.923, 81.430], ["M9", 134.923, 85.430], ["M9", 134.923, 89.430], ["M9", 140.479, 77.430], ["M9", 140.479, 81.430], ["M9", 140.479, 85.430], ["M9", 140.479, 89.430], ["M9", 146.035, 77.430], ["M9", 146.035, 81.430], ["M9", 146.035, 85.430], ["M9", 146.035, 89.430], ["M9", 184.927, 27.430], ["M9", 184.927, 31.430], ["M9", 184.927, 35.430], ["M9", 184.927, 39.430], ["M9", 190.483, 27.430], ["M9", 190.483, 31.430], ["M9", 190.483, 35.430], ["M9", 190.483, 39.430], ["M9", 196.039, 27.430], ["M9", 196.039, 31.430], ["M9", 196.039, 35.430], ["M9", 196.039, 39.430], ["M9", 184.927, 127.430], ["M9", 184.927, 131.430], ["M9", 184.927, 135.430], ["M9", 184.927, 139.430], ["M9", 190.483, 127.430], ["M9", 190.483, 131.430], ["M9", 190.483, 135.430], ["M9", 190.483, 139.430], ["M9", 196.039, 127.430], ["M9", 196.039, 131.430], ["M9", 196.039, 135.430], ["M9", 196.039, 139.430], ["M9", 234.931, 77.430], ["M9", 234.931, 81.430], ["M9", 234.931, 85.430], ["M9", 234.931, 89.430], ["M9", 240.487, 77.430], ["M9", 240.487, 81.430], ["M9", 240.487, 85.430], ["M9", 240.487, 89.430], ["M9", 246.043, 77.430], ["M9", 246.043, 81.430], ["M9", 246.043, 85.430], ["M9", 246.043, 89.430], ["M9", 284.935, 27.430], ["M9", 284.935, 31.430], ["M9", 284.935, 35.430], ["M9", 284.935, 39.430], ["M9", 290.491, 27.430], ["M9", 290.491, 31.430], ["M9", 290.491, 35.430], ["M9", 290.491, 39.430], ["M9", 296.047, 27.430], ["M9", 296.047, 31.430], ["M9", 296.047, 35.430], ["M9", 296.047, 39.430], ["M9", 284.935, 127.430], ["M9", 284.935, 131.430], ["M9", 284.935, 135.430], ["M9", 284.935, 139.430], ["M9", 290.491, 127.430], ["M9", 290.491, 131.430], ["M9", 290.491, 135.430], ["M9", 290.491, 139.430], ["M9", 296.047, 127.430], ["M9", 296.047, 131.430], ["M9", 296.047, 135.430], ["M9", 296.047, 139.430]]
